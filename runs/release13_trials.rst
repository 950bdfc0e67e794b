..
   ==========================================================================
   release13_trials.rst : reserve, repair, recovery and hold, release 1.3
   ==========================================================================

=======================================
Release 1.3 trials before the release
=======================================

Release 1.2 left the bank with 9.8% SLVT and 463 hold buffers, the top with
1,258 hold buffers, and the repair after the bank's clock tree resizing
3,067 cells. This record covers the flow builds that set release 1.3's
layout settings (runs 76 to 88 of the run table). Each is a build of every
stage from placement to GDS with the flow's own timing report at SS and FF.
The sign-off figures of the chosen settings are those of the release 1.3
run, in the README.

1. Extra reserve behind the revisions' spares
=============================================

Both revisions of release 1.2 were rebuilt from commit c5c94be in an empty
build folder and timed at SS without the reserve
(``bank_spare_cones.txt``, from ``make -f flow/flow.mk
record-spare-cones``). The spares that either revision brings into use
reach 61 endpoints, 52 of them timed in the base (the others are the D
pins of revision 2's spare flops, tied in the base). Scan inputs reached
through the chains are left out. The losses from the base to each revision
are listed below, revision 2 taken from the base.

=============================== ======== ============== ==============
Endpoints                       Count    Loss, rev. 1   Loss, rev. 2
=============================== ======== ============== ==============
pending rows (way, valid)       40       195.3 to 216.6 205.2 to 225.3
responses and allocation        3        176.8 to 216.2 188.3 to 225.3
status read                     9        -0.1 to 8.1    12.2 to 102.5
=============================== ======== ============== ==============

The reserve is the largest loss, 225.3 ps at ``u_pending.entry_valid[0]``,
plus 30 ps (specification, section 9.9): 255 ps, a limit of 745 ps at SS
on those 52 endpoints (``flow/l4lb_bank/spare_reserve.sdc``, written by
the same target). Every other endpoint of the compare stage is held to
900 ps, the 100 ps of section 9.4. In release 1.2 the reserve was 200 ps
on every path into the pending rows, the responses and the status read,
79 endpoints below it at the start of the repair after the tree.

2. Repair after the clock tree
==============================

The router's setup repair before detailed routing sizes every cell on the
way for slack and area, whichever endpoints fail, as its own log says. Its
option that holds it to the cells of failing paths was tried three times.

=== ============================================== ========= ========= ======= =====
Run Setup repair                                   WNS (ps)  TNS (ps)  Hold    SLVT
=== ============================================== ========= ========= ======= =====
76  failing paths alone, after the tree            -114.6    -3,754.0  292     3.3%
77  full repair after placement, then failing      -83.9     -2,653.0  98      1.2%
    paths alone after the tree
78  the same, placement repair aimed 150 ps further -29.3     -745.9    166     1.0%
=== ============================================== ========= ========= ======= =====

Right after the tree the spare-cone endpoints miss their 745 ps by 180 to
191 ps (``stat_data[31]``, launched 49 ps later than it is captured), and
a change of a few cells at a time does not make that up. The full repair
stays. It takes no SLVT cell, and recovery returns what it did not need
(section 3). The miss is listed in ``signoff/pending``.

3. Recovery and the revisions' nets
===================================

Recovery runs between the setup and hold repairs of global routing, so
that hold is mended on the cells as they stay. It keeps spares, the clock
tree and every cell on a net that either revision loads or routes again,
from the release 1.2 revisions' ECO reports
(``flow/l4lb_bank/revision_nets.txt``, from ``make -f flow/flow.mk
record-revision-nets``). The first builds showed three faults, each
mended in the flow:

- The setup reserve led timing-driven placement to buffer the read data of
  each way's valid bit, and revision 1's hand edit found no allocation
  gate on that net (FLW-0082). Placement now keeps none of its own
  buffers, the listed nets get no buffer in any repair, and the nets that
  the hand edit reads are listed too.
- Nets that the repairs named (``net60`` in release 1.2) can't be found
  again. Revision 2 then missed setup by 44.5 ps at the ``rsp_refused``
  output, whose driver was an RVT x1 inverter where release 1.2 had an
  SLVT one. Each
  listed driver is now found by its own name, takes back the cell that
  release 1.2 gave it, and keeps the loads of its net.
- Recovery changes nothing while any endpoint is below its margin. At
  40 ps the bank's recovery did nothing. The bank runs it at 10 ps, the
  repair's own margin, and the pool at 15 ps. At 5 ps the bank's recovery
  changed 965 and 672 cells but left 1,222.61 um2, against 1,219.88 um2
  at 10 ps.

The chosen bank build (run 80) logged::

    [INFO FLW-0160] 184 of 205 listed revision nets found and kept from buffering
    [INFO FLW-0164] 88 drivers of the revisions' nets restored to their listed cells
    [INFO FLW-0162] Recovery: 810 cells to another threshold voltage, 607 to another size, 0 kept cells changed

=== ================================================= ======== ======= ============ =========
Run Bank settings                                     WNS (ps) Hold    SLVT outside Area
                                                                       the groups   (um2)
=== ================================================= ======== ======= ============ =========
-   release 1.2 (rebuilt)                             +54.2    463     7.5%         1,217.74
79  full repair, no SLVT, recovery before hold        +26.6    226     1.1%         1,213.83
80  as 79, placement keeps no buffer, revision nets   +16.0    240     1.1%         1,219.88
    kept, drivers restored, recovery margin 10 ps
=== ================================================= ======== ======= ============ =========

Run 79 failed revision 1's hand edit (FLW-0082), so run 80 is the release
setting. Revision 1 then meets setup at SS by 22.8 ps and revision 2 by
11.2 ps on the flow's own timing of the routed ECO, without the reserve.

Run 80's own cells draw more than release 1.2's (1.6652 against 1.6410 mW
in the release run, ``own_power.rst``) and cover 2.14 um2 more. Repair
without SLVT takes larger LVT cells, and placement without its own
buffers leaves more for the repair after the tree (8,081 cells resized
there in one build, against 3,067 in release 1.2). Two other settings
were measured with the power check alone.

=== ================================================= ========= ========== ==========================
Run Bank settings                                     Own power Own area   Revisions
                                                      (mW)      (um2)
=== ================================================= ========= ========== ==========================
79  as above                                          1.6864    1,250.22   hand edit fails
87  full setup repair at placement, recovery before   1.6215    1,244.72   hand edit fails
    hold, no SLVT
88  as 87, with the revisions' nets kept and no       -         1,214.57   revision 1 -34.2 ps at SS,
    buffer kept from placement                                             revision 2's ECO fails
=== ================================================= ========= ========== ==========================

Both misses stand in ``signoff/pending``.

4. Hold buffers by cause
========================

The bank's hold buffers were traced from each to the endpoints that it
feeds. Its memory-input class went from 180 in release 1.1 to 387 in
release 1.2. The full setup repair before detailed routing swapped 2,509
cells to another threshold voltage after the tree and 1,535 more at global
routing in release 1.2 (353 in release 1.1), most on paths that met. Those
swaps sped up the short paths from the registers into the memories' inputs,
which need 50 ps of hold. With recovery ahead of hold repair and no SLVT in
repair, the class came back to 175 (run 79), and the bank's hold buffers
to 226 and 240.

The top's data inputs need 20 to 30 ps each. With all four of the
library's hold cells allowed the top took 843 hold cells and buffers, with
the two slowest alone 793 (766 on earlier partition views of this release), and with
ordinary buffers barred from hold repair as well 767. The hold cells left the count near one per endpoint
that misses, so the aim of 629 was not reached this way.

5. The top's setup fall and skew
================================

The path from ``res_ready`` into the result FIFO's count was timed in the
release 1.1 and 1.2 layouts, both rebuilt from their commits.

=========================================== ============ ============ ============
Item (SS, ps)                               Release 1.1  Release 1.2  Release 1.3
=========================================== ============ ============ ============
reference clock of the input delay          373.6        339.5        327.3
FIFO flop's capture clock                   312.8        298.4        285.2
capture clock against the reference         -60.8        -41.1        -42.1
data path from the port to D                297.2        385.7        394.7
of it a hold cell on ``res_ready``          -            38.4         40.0
slack                                       +141.6       +73.1        +47.2
=========================================== ============ ============ ============

The release 1.3 column is the release 1.3 run's top, on the flow's own
extraction; sign-off reads the top's setup as +48.7 ps. The clock moved
the other way, 19.7 ps in favour. The fall is in the data path: a hold cell on the input (38.4 ps) and cells that release 1.1's full
repair had sized up (an SLVT OA22, LVT AO331 and AO32) left at RVT in
release 1.2, where the path met. The top's spare flops do not pull the
mean arrival: their 93 clock pins average 321.0 ps against 316.8 ps for
all 4,455, which moves the mean by 0.1 ps, and their arrivals, 312.7 to
329.9 ps, lie inside the range of the top's registers. With the spare
flops on the tree, the tree builder's own skew rose from 11.1 to 16.7 ps.

Release 1.3 does not mend this path. The hold cell stays, since the
input's minimum delay and the ingress leaves stay, and the top's recovery
returned the path's cells to RVT where it met with its 40 ps margin.

Three builds took the spare flops off the tree and joined them after it.

=== ====================================== ====== ================ ==============
Run Spare flops                            Hold   Spare arrivals   Top registers
                                                  (ps, SS)         (ps, SS)
=== ====================================== ====== ================ ==============
81  each on its nearest leaf               1,088  312.6 to 421.7   305.6 to 392.8
82  a buffer an island, 1 ps per um        665    253.1 to 348.5   307.2 to 345.6
83  a buffer an island, 1 ps per 3 um      579    278.4 to 400.4   306.6 to 340.2
=== ====================================== ====== ================ ==============

The hold count fell with the spare flops off the tree, but the islands
farthest from the logic then arrived up to 60 ps early or late, since the
placement estimate of their long clock wires was up to 75 ps off the routed
wire. Each would widen the skew past the 50 ps target, so the spare flops
stay on the tree, and the top's hold aim stands in ``signoff/pending``.

6. The top's global route
=========================

In every build the router reports no gcell edge short of real tracks. The
edges over adjusted capacity were 164 in release 1.1, 551 in release 1.2
(both rebuilt), 725 in a flow build with all four hold cells allowed at
the top, and 279 in the release 1.3 run, where the top takes the two
slowest alone. Of the 174 gcells in that run's congestion report, 173 lie
40 to 60 um from the west edge and all within 16 um of the south edge,
where the spine meets the west strip, as in release 1.2
(``l4lb_top_congestion_release13.png``). Scan links and ports were 5% of
the nets through those gcells in the flow builds. Spare islands 2, 18 and
30 stand in that corner. Why the dispatch's nets crowd it more than in
release 1.1 was not traced further.

.. figure:: l4lb_top_congestion_release13.png

   Global-route use of the top in the release 1.3 run, from the router's
   guides: red is full or over, the partitions are outlined in white.

7. Not checked
==============

Figures in this record are the flow's own timing on its own extraction,
which read the bank's setup 16 ps lower than sign-off in release 1.2 and
15 ps lower in release 1.3. No trial was signed off. Power was measured
only on runs 79 and 87, with the sign-off's power check alone. The top's
spare-flop trials (runs 81 to 83) used release 1.2's partition views, and
run 86 earlier partition views of this release.
