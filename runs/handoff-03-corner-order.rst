Hand-off: each timing model at its own corner
=============================================

The hand-off step writes each corner's timing model in a session with that
corner's libraries alone. A model written with both corners loaded takes the
slow clock-to-output at the fast corner too, which hides hold misses at the
top. The read-back now fails unless the fast model's clock tree latency and
every output's late clock-to-output (0 ps clock transition, 4 fF load) lie
below the slow model's.

Run on the views of the clean run (handoff-02), with
``python3 scripts/read_views.py build/handoff/REVISION --def LAYOUT/final.def``::

  base  PASS  fast model faster than slow  1866 outputs, fast/slow clock-to-output 0.51 to 0.56 (scan_out[15] 202.7/359.9 ps); trees clk_core 218.1/392.1 ps, clk_dq 154.4/273.9 ps
  base  read_views: passed, 0 failed
  eco   PASS  fast model faster than slow  1866 outputs, fast/slow clock-to-output 0.51 to 0.56 (scan_out[15] 202.7/359.9 ps); trees clk_core 217.8/391.5 ps, clk_dq 154.4/273.9 ps
  eco   read_views: passed, 0 failed

The check on a bad input: a copy of the base views whose fast model is the
slow model under the fast library's name. Every port budget check of that
copy still passed, the fast hold margins being larger with slow delays, and
only the new check failed::

  FAIL  fast model faster than slow        1866 outputs, fast/slow clock-to-output 1.00 to 1.00 (scan_out[9] 486.6/486.6 ps); trees clk_core 392.1/392.1 ps, clk_dq 273.9/273.9 ps; not faster: arr_ready[0], arr_ready[1], arr_ready[2], arr_ready[3], arr_ready[4]
  read_views: FAILED, 1 failed
