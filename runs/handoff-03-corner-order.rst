Hand-off: each timing model at its own corner
=============================================

The hand-off step writes each corner's timing model in a session with that
corner's libraries alone. A model written with both corners loaded takes the
slow clock-to-output at the fast corner too, which hides hold misses at the
top. The read-back now fails unless the fast model's clock tree latency and
every output's late clock-to-output (0 ps clock transition, 4 fF load) lie
below the slow model's.

The hand-off step of the release run (run record Release 1.0) read back the
views of both revisions with this check, from the layouts signed off there::

  base  PASS  fast model faster than slow  1866 outputs, fast/slow clock-to-output 0.51 to 0.56 (scan_out[15] 202.3/359.7 ps); trees clk_core 214.0/391.7 ps, clk_dq 154.5/273.9 ps
  base  read_views: passed, 0 failed
  eco   PASS  fast model faster than slow  1866 outputs, fast/slow clock-to-output 0.51 to 0.56 (scan_out[15] 202.3/359.7 ps); trees clk_core 214.0/391.7 ps, clk_dq 154.5/273.9 ps
  eco   read_views: passed, 0 failed

The check on a bad input: a copy of those base views whose fast model is the
slow model under the fast library's name, read with
``python3 scripts/read_views.py COPY --def LAYOUT/final.def``. Every port
budget check of the copy still passed, the fast hold margins being larger
with slow delays, and only the new check failed (exit 1)::

  FAIL  fast model faster than slow        1866 outputs, fast/slow clock-to-output 1.00 to 1.00 (scan_out[9] 497.5/497.5 ps); trees clk_core 391.7/391.7 ps, clk_dq 273.9/273.9 ps; not faster: arr_ready[0], arr_ready[1], arr_ready[2], arr_ready[3], arr_ready[4]
  read_views: FAILED, 1 failed
