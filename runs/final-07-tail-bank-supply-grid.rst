Final: supply grid over the tail banks and a full M7 reservation
================================================================

Run signoff-01 failed ``ir`` with 6.34% on VDD (44.4 mV) and 5.59% on VSS at
the tail banks' supply pins, while the standard cells saw 1.7%. The files that
sign-off leaves in ``ir/`` show why. Each tail bank carries 6.48 mW and each
prefetch macro 6.22 mW, the views' workload power plus the specification's
1.5 mW, so about 9 mA a macro. That current enters each macro's M4 supply
stripes near their middle, and the M4-to-M5 vias next to it carried up to
0.58 mA each::

  M4,97.5600,143.8080,M5,97.5600,143.8080,5.790e-04
  M4,99.7200,143.8080,M5,99.7200,143.8080,5.520e-04

From there it climbed M5 straps 0.12 um wide for up to 5 um to the nearest
core M6 strap. The drop sat in those few microns of M4, V4 and M5, since the
cells around the bank read under 5 mV.

Study
-----

Variants of the grid over the macros were compared in a scratch session with
the router's drop analysis, the resistances that sign-off's script gives each
layer, the macros alone at the powers above and the other cells at zero, on
the floorplan of final-06. The figure is the worst drop at any macro on VDD.

================================================================= ========
Grid over the macros                                              drop (mV)
================================================================= ========
as built in final-06: M5 0.12 um every 2.16 um                    46.8
M5 every 1.08 um                                                  38.9
M5 0.216 um every 1.08 um, M7 pairs over the tail banks           20.9
and M6 0.288 um every 2.16 um over the tail banks                 9.1
M6 every 1.536 um instead                                         8.5
as committed, M7 pairs placed in the reservation's gaps           7.7
================================================================= ========

M6 straps over a bank without M7 above them were joined to nothing and the
analysis stopped (PSM-0069). With M6 straps of their own, the prefetch macros
left a channel on M6 that the grid generator could not repair (PDN-0179), so
those two keep the dense M5 straps alone. The grid generator
drops any M7 strap that would cross a reserved stripe, so the committed script
places the tail banks' M7 pairs in the gaps, with one grid for each column's
orientation.

M7 reservation
--------------

The reservation's stripes started at track 16 and 48 of them fitted, 768 of
2,322 tracks (33.07%). They now start at track 1, and 49 fit, centred:
784 tracks (33.8%). The core M7 straps are placed from the new gaps.

Results
-------

Run final-07 rebuilt the layout from the floorplan with both changes.

=============================================== =========== ===========
Figure                                          final-06    final-07
=============================================== =========== ===========
setup worst slack at SS, flow report (ps)       +6.5        +19.7
hold worst slack at FF, flow report (ps)        +5.9        +8.9
global route edges over derated capacity        34          178
detailed route violations                       0           0
design area (um2), utilization                  16,670, 52% 16,733, 52%
SLVT share of cells (check_targets.py)          6.0%        2.7%
M7 reservation (check_targets.py)               33.07%      33.8%
clk_core spread with macros, tree stage (ps)    44.2        57.7
registers' spread after routing, SS (ps)        25.0        28.6
=============================================== =========== ===========

The extra edges over capacity are mostly on M6 (91), where the tail banks'
straps take tracks. None is short of tracks, and detailed routing ended
clean. The clock figures moved with the new placement: the branch of
``g_bank[4]``'s read clock came 17 ps after the latest register at the tree
stage, so the skew aim of 40 ps is missed by more than before. The branch
design of run final-06 was kept.

Not checked here: the drop itself, which sign-off run signoff-02 judges on
this layout.
