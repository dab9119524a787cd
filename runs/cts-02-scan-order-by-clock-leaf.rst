Clock tree: scan order by clock leaf
====================================

With setup met behind the tree (run cts-02, RTL ``c32ca438947c``), hold
repair still added 16,433 buffers, 7.4% of the cell area, and took
utilization from 50.7% to 54.3%. A hold histogram of the database before
repair, at the fast corner, showed where they went:

=========== ============================= ===============
Pin         endpoints under the 10 ps     of them failing
            margin
=========== ============================= ===============
SI          10,929                        3,519
D           1,153                         782
wdata_in    496                           496
=========== ============================= ===============

The scan chains had been stitched by location after global placement, so
neighbours in a chain often sat on different leaves of the tree, up to
70 ps apart at the fast corner. A scan link is a bare QN to SI wire, so
nearly all of them needed a buffer.

The fix orders each chain again after the tree is built
(``flow/scan_reorder.tcl``): the registers of one leaf net stay together,
and the leaves follow the serpentine of the placement stitch. The chains
keep their members and lengths, and ``scan_chains.tsv`` is written again
from this order. The SRAM clock buffers became BUFx12f, and the macros
dropped from 453 ps to 411 ps.

=============================== ========= =========
Figure                          before    after
=============================== ========= =========
SI endpoints under the margin   10,929    1,259
hold buffers                    16,433    4,747
area added by hold repair       +7.4%     +2.2%
utilization after repair        54.3%     51.9%
setup WNS, slow corner (ps)     +24.4     +8.8
hold WNS, fast corner (ps)      +10.0     +7.4
=============================== ========= =========

The after figures come from the flow's own report of run cts-03 on
placement estimates. Each chain now has 93 to 196 leaves, so about one link
in eight still crosses leaves. The macros were still clocked about 30 ps
after the latest register; run final-01 takes their buffer's input two
levels above the leaf.
