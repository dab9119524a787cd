Detailed route: pin access at the east prefetch macro
=====================================================

The first detailed route (run route-01, RTL ``c32ca438947c``) stopped after
five rounds with 313 violations, and the router gave up on them::

  [WARNING DRT-9910] 313 violations are left after 5 rounds; this layout does not close.

Every marker lay on the west edge of ``u_prefetch_queue.u_ram_odd.u_macro``
(x = 86.0 um, y = 3 to 37 um): 174 M4 spacing, 78 M4 shorts to VDD or VSS
and 53 end-of-line faults. The shorts repeat every 0.384 um, with the
macro's own M4 supply stripes.

The 128x64 view starts its M4 supply stripes 0.048 um inside the macro,
0.024 um behind its 0.024 um square pins, where the 32x46 view leaves
0.072 um. The mirrored west macro and the four tail banks in R0 routed
clean. In R0 at x = 85.968 um the east macro's pin column lay exactly under
an M5 track, so the router reached the pins with vias from M5 whose M4
landing touched the stripes. The mirrored macro's pins lie 0.032 um off the
M5 grid.

A trial moved the macro 0.032 um east on the routed guides and ran the
detailed route again: 0 violations. The floorplan now places that macro four
sites (0.216 um, half an M5 pitch) east of its snapped origin, which keeps
it on the site and M4 track grids.

========================= ========== ==========
Figure                    before     after
========================= ========== ==========
violations after routing  313        0
========================= ========== ==========

The after column is run final-01, on RTL ``dd8a8f8cab15``.
