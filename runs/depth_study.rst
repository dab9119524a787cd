Bank queue depth study
======================

The bank write queue depth was chosen as the specification's section Depth
study requires. ``scripts/depth_study.sh`` copies the RTL with each default of
``BANK_QUEUE_DEPTH`` from 1 to 4, runs the testbench's ``workload`` and
``banks8`` runs on it, and synthesizes it with the project's synthesis script
at the slow corner and 1111 ps. The RTL was commit ``d0aee17``.

=====  =======================  ================================  ==================
Depth  Cells after synthesis    Workload (cells a cycle, >= 7.0)  banks8 (cells a
                                                                  cycle, 8.0)
=====  =======================  ================================  ==================
1      79,169                   7.409                             8.000
2      88,025                   7.885                             8.000
3      96,458                   7.980                             8.000
4      105,445                  7.993                             8.000
=====  =======================  ================================  ==================

Every depth meets both throughput targets, so the rule picks the depth whose
cell count lies nearest the planned 50,000, which is depth 1. Three more seeds
of the workload at depth 1 (21, 22, 23) gave 7.423, 7.420 and 7.411 cells a
cycle. The default is therefore 1, and each depth step costs about 8,700
cells, most of it the 80-bit 8-to-1 selection in front of each of the 16
entries.

Every count is far above the planned 50,000. The largest parts are the tail
state with its write-back buffer (about 24,000 cells, of which 2,208 are
write-back data flops), the bank router (about 23,600 at depth 1) and the lane
intake with the queue enable table (about 14,300, of which 9,800 are the table
with its eight write and eight lookup ports). No logic was added or removed to
move the count.
