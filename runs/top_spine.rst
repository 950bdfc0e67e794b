..
   ==========================================================================
   top_spine.rst : spine demand and the smaller top outline
   ==========================================================================

=========================
Top spine demand
=========================

At 2:1 the top's height is the spine, the row of partitions (170.64 um) and
the north margin (2.16 um), so the spine sets the die. Every partition has
its pins on its south edge, the partitions use M1 to M6, and the top's M7
runs north-south over them. Every net between the strips, the banks and the
pool therefore runs east-west in the spine, on M2, M4 and M6. The spine was
measured on the routed top of release 1.0 before anything was laid out
again, and sized from that measure.

The figures below come from ``scripts/spine_demand.py`` on each top's
routed DEF, the partitions' LEF views and the router's congestion report:
``python3 scripts/spine_demand.py build/l4lb_top/final.def
build/l4lb_bank/l4lb_bank.lef build/l4lb_pool/l4lb_pool.lef
build/flow/l4lb_top/reports/asap7/l4lb_top/base/congestion.rpt``. A net
counts at a cut when its pins lie on both sides of it. A net between two
registers through logic is named after the registers that it joins, and a
net that meets a partition after that partition's pins. Free tracks are
the horizontal tracks below the row that no supply strap covers.

1. Release 1.0
==============

The release 1.0 top (``make signoff`` of 24d6296) has a spine of 21.6 um,
80 rows. Each cut across it has 1,235 free tracks: 491 on M2, 450 on M4
and 294 on M6, or 22.7, 20.8 and 13.6 tracks per um of spine. The nets and
wires at each cut are listed below.

========================= ====== ======== ========== ======= ======= ======= ======
Cut                       x (um) Crossing of them    Bank    Pool    Routed  Share
                                 nets     dispatch   request config  tracks  used
========================= ====== ======== ========== ======= ======= ======= ======
west edge of bank 0       64.4   835      689        28      43      828     67%
middle of bank 0          87.5   386      212        73      43      384     31%
bank 0 to bank 1          112.8  428      199        64      45      429     35%
middle of bank 1          138.0  435      201        57      45      431     35%
bank 1 to pool            163.3  459      160        56      52      449     36%
middle of the pool        194.4  246      7          42      29      241     20%
pool to bank 2            225.5  318      0          40      0       315     26%
middle of bank 2          250.8  308      0          36      0       312     25%
bank 2 to bank 3          276.0  285      0          38      0       281     23%
middle of bank 3          301.3  339      0          0       0       340     28%
east edge of bank 3       324.4  316      0          0       0       332     27%
========================= ====== ======== ========== ======= ======= ======= ======

East of the pool the pool's results cross every cut (143 nets, 113 at the
east edge), and bank status adds 32 a bank. West of the pool the dispatch
crosses the most cuts. Its nets join registers of the dispatch with each
other, because its registers lie spread along the spine from the west
strip to the pool: 689 of the 835 nets at the west edge and 160 to 212
under banks 0 and 1. The spine under the row holds 3,337 buffers and
inverters, 2,034 other logic cells, 618 registers of the result FIFO, 447
of the context pipeline, 223 of the dispatch and 105 clock buffers. The
router's final global route went over the adjusted capacity by 1,138
tracks on 1,060 gcell edges, with no edge short of its real tracks. 532 of
the 593 gcells in its report lie at x = 50 to 75 um, where the spine meets
the west strip.

2. Size of the spine
====================

A spine must carry the largest cut under the row, 459 nets between bank 1
and the pool. M2 also carries the spine's own cells' pins and local wires,
so it is counted at half, and every layer at 75%, the share that the
router's layer adjustment of 0.25 leaves. That gives (11.4 + 20.8 + 13.6)
x 0.75 = 34.4 tracks per um of spine, and 459 nets need 13.3 um.

The die goal of 70,000 um2 at 2:1 allows at most 52 rows. With the spine of
52 rows (14.04 um) the die is 374.112 x 186.840 um, 69,899 um2. A spine of
53 rows would give 374.976 x 187.110 um, 70,162 um2. The 52 rows give 802
free tracks at each cut, 483 by the count above, 5% over the largest cut.

The west edge's 835 nets of release 1.0 exceed those 802 tracks, but they
are the dispatch's own spread and no demand of the spine: the dispatch
talks to the ingress and hash in the west strip and sends requests and
configuration east, and its registers need not lie along the spine. The
placer takes the shallower spine as less room and keeps the dispatch at
the corner, as the result below shows.

3. Release 1.1
==============

The release 1.1 top has a spine of 52 rows. The figures below are of the
layout that the release 1.1 run builds, measured on a trial build of the
same scripts in another folder, whose top's routed DEF matches the release
1.1 run's line for line.

========================= ====== ======== ========== ======= ======= ======= ======
Cut                       x (um) Crossing of them    Bank    Pool    Routed  Share
                                 nets     dispatch   request config  tracks  used
========================= ====== ======== ========== ======= ======= ======= ======
west edge of bank 0       57.0   514      395        40      7       510     64%
middle of bank 0          80.1   385      250        69      9       382     48%
bank 0 to bank 1          105.4  431      236        70      14      422     53%
middle of bank 1          130.7  431      201        59      44      426     53%
bank 1 to pool            156.0  455      141        58      60      445     55%
middle of the pool        187.1  243      7          47      26      238     30%
pool to bank 2            218.2  318      0          40      0       318     40%
middle of bank 2          243.4  318      0          37      0       314     39%
bank 2 to bank 3          268.7  287      0          38      0       281     35%
middle of bank 3          294.0  232      0          0       0       231     29%
east edge of bank 3       317.1  181      0          0       0       178     22%
========================= ====== ======== ========== ======= ======= ======= ======

Each cut has 802 free tracks (323 on M2, 293 on M4, 186 on M6). The largest
cut under the row is 455 nets, against 459 in release 1.0, and takes 445 of
the 802 tracks. The result FIFO left the spine for the east strip, which
holds it whole, and the spine under the row holds the context pipeline
(447 registers), 295 registers of the dispatch, 2,888 buffers and
inverters, 645 other logic cells and 83 clock buffers. The router's global
route went over the adjusted capacity by 176 tracks on 167 gcell edges,
with no edge short of its real tracks. 101 of the 103 gcells in its report
lie at x = 50 to 75 um, and 3 under the row. Its tightest area is 109% of
what detailed routing can fill, against 117% in release 1.0.
Detailed routing ended with no violation, and the routed top's setup slack
in the flow's final report is +125.5 ps.

The pictures below show where the global routes crowd, in release 1.0 and
in release 1.1, drawn by ``scripts/congestion_map.py`` from the route
guides that the flow keeps (``results/asap7/l4lb_top/base/route.guide``):
``python3 scripts/congestion_map.py build/l4lb_top/final.def
build/flow/l4lb_top/results/asap7/l4lb_top/base/route.guide
runs/l4lb_top_congestion.png build/l4lb_bank/l4lb_bank.lef
build/l4lb_pool/l4lb_pool.lef``, scaled to 800 pixels. In both, the rows
of the spine just under the partitions' pins and the corner where the
spine meets the west strip are the fullest. The share of gcells over 80%
is 1.94% in release 1.0 and 1.92% in release 1.1.

.. figure:: l4lb_top_congestion_release10.png

   Release 1.0, spine of 80 rows.

.. figure:: l4lb_top_congestion.png

   Release 1.1, spine of 52 rows.

4. Release 1.2
==============

Release 1.2 keeps the spine of 52 rows and adds spare cells to the top:
16 islands in the strips, 9 in a line along the spine's south rows and 6
below the south ends of the channels, 403 cells in all (record Spare
cells). The figures below come from the same script on the top of the
release 1.2 run (``make signoff`` of commit 1094b8e).

========================= ====== ======== ========== ======= ======= ======= ======
Cut                       x (um) Crossing of them    Bank    Pool    Routed  Share
                                 nets     dispatch   request config  tracks  used
========================= ====== ======== ========== ======= ======= ======= ======
west edge of bank 0       57.0   569      446        37      7       571     71%
middle of bank 0          80.1   388      254        70      7       388     48%
bank 0 to bank 1          105.4  441      243        69      16      429     53%
middle of bank 1          130.7  434      201        57      43      432     54%
bank 1 to pool            156.0  456      144        54      54      448     56%
middle of the pool        187.1  236      9          42      25      227     28%
pool to bank 2            218.2  331      0          39      0       331     41%
middle of bank 2          243.4  322      0          38      0       314     39%
bank 2 to bank 3          268.7  291      0          38      0       290     36%
middle of bank 3          294.0  238      0          0       0       238     30%
east edge of bank 3       317.1  188      0          0       0       183     23%
========================= ====== ======== ========== ======= ======= ======= ======

Under the row the largest cut is 456 nets and takes 448 of the 802
tracks (release 1.1: 455 and 445), so the spine's islands, whose spares
are unused and carry only their tie nets, leave the spine's budget as it
was. The west edge of bank 0, where the spine meets the west strip, now
carries 569 nets on 571 tracks (release 1.1: 514 on 510), 51 more of them
from the dispatch. The router's global route went over the adjusted
capacity by 609 tracks on 531 gcell edges, 3 of them short of their real
tracks (release 1.1: 176 tracks on 167 edges, none short). 277 of the 280
gcells in its report lie at x = 50 to 75 um, 44 of them under the row.
Detailed routing ended with no violation and the sign-off's routing check
passed. Why the dispatch's nets crowd that corner more than in release
1.1 was not traced; the island below the west channel (x = 52.3 um) and
a spine island (x = 57.8 um) stand in that corner. In the picture below, 2.09% of
the gcells are over 80% (release 1.1: 1.92%).

.. figure:: l4lb_top_congestion_release12.png

   Release 1.2, spine of 52 rows with spare islands.

5. Release 1.3
==============

Release 1.3 keeps the spine and its islands. The figures below come from
the same script on the top of the release 1.3 run (``make signoff`` of
commit 35432e1).

========================= ====== ======== ========== ======= ======= ======= ======
Cut                       x (um) Crossing of them    Bank    Pool    Routed  Share
                                 nets     dispatch   request config  tracks  used
========================= ====== ======== ========== ======= ======= ======= ======
west edge of bank 0       57.0   550      428        35      7       547     68%
middle of bank 0          80.1   388      258        69      9       388     48%
bank 0 to bank 1          105.4  430      231        70      18      422     53%
middle of bank 1          130.7  434      205        63      42      433     54%
bank 1 to pool            156.0  460      150        62      54      448     56%
middle of the pool        187.1  242      10         42      23      240     30%
pool to bank 2            218.2  332      0          40      0       337     42%
middle of bank 2          243.4  321      0          38      0       322     40%
bank 2 to bank 3          268.7  288      0          38      0       282     35%
middle of bank 3          294.0  236      0          0       0       234     29%
east edge of bank 3       317.1  186      0          0       0       184     23%
========================= ====== ======== ========== ======= ======= ======= ======

Under the row the largest cut is 460 nets on 448 of the 802 tracks, as in
release 1.2, and the west edge of bank 0 carries 550 nets on 547 tracks
(release 1.2: 569 on 571). The router's global route went over the
adjusted capacity by 332 tracks on 279 gcell edges, none short of its real
tracks (release 1.2 rebuilt: 551 edges). 171 of the 174 gcells in its
report lie at x = 50 to 75 um, 27 of them under the row, and detailed
routing ended with no violation (record Release 1.3 trials, section 6).

6. Not checked
==============

The cut count is a lower bound: a net with its pins on both sides takes at
least one track, and detours are seen only in the routed column. Vertical
use (M3, M5, M7) across the spine was not counted by cut; it shows only in
the pictures. The pictures count a net in every gcell that its guide
covers along a layer's direction, and a guide marks the gcells that a net
may use rather than its track, so a gcell shown over 100% is crowded but
not short of tracks. The router's own
figures are those of section 3. The viewer's heat map of global routing
was tried and left out, because it routes the design again with its own
router, which had not finished after 25 minutes.
