..
   ==========================================================================
   bank_status_slack.rst : bank setup slack, release build against 1.0
   ==========================================================================

====================================
Bank setup slack after the re-stitch
====================================

The bank's sign-off setup slack at SS was +66.6 ps in the release build
(run 25, ``make signoff`` of 8021f48) and +47.2 ps in release 1.0 (run 41,
``make signoff`` of 24d6296). The bank's RTL, constraints and placement
scripts are the same in both commits. Its layout differs in two settings:
the scan chains are stitched again by clock leaf once the tree is built,
and the hold margin is 8 ps instead of 15 ps.

1. Runs
=======

The release build's folder no longer exists, so the bank was built again
at 8021f48 in an empty folder, from synthesis to routing, and the
sign-off's slack check was run on it. It gives +66.6 ps setup and +13.1 ps
hold, as run 25 did. Two trials separate the two changes. Each gives the
other margin on the make command line (``HOLD_SLACK_MARGIN``) in a build
folder of its own, with no script changed. A rebuild of 24d6296 gives the
release 1.0 figures exactly. The runs are compared below, with setup at SS
and hold at FF from the sign-off's slack check.

============================= ========== ====== ====== ========================== ====== =======
Run                           Re-stitch  Margin Setup  Worst setup path           Status Hold
                                         (ps)   (ps)                              read   buffers
============================= ========== ====== ====== ========================== ====== =======
rebuild of 8021f48            no         15     +66.6  ``scan_in[2]`` to the SI   +72.6  727
                                                       of ``u_aged.value[31]``
trial of 8021f48              no         8      +60.7  ``req_set[7]`` to          +63.5  641
                                                       ``request_set[7]``
trial of 24d6296              yes        15     +51.2  ``rsp_hit`` to             +51.2  402
                                                       ``stat_data[27]``
rebuild of 24d6296            yes        8      +47.2  ``req_set[7]`` to          +50.1  287
                                                       ``request_set[7]``
release 1.0 run of 24d6296    yes        8      +47.2  ``req_set[7]`` to          +50.1  287
                                                       ``request_set[7]``
============================= ========== ====== ====== ========================== ====== =======

The status read column is the worst slack into ``stat_data``. Hold at FF is
+13.1, +9.1, +14.1, +12.8 and +12.8 ps in the order of the table. The path
figures below come from static timing on each sign-off run's own layout
and SS parasitics with the functional constraints. These give the
sign-off's slacks to 0.01 ps.

2. Worst paths
==============

In the sign-off reports the status read is the worst path of neither run.
The rebuild of 8021f48 is limited by ``scan_in[2]`` into the SI pin of
``u_status.u_aged.value[31]``, through five hold buffers (203.5 ps). The
re-stitch makes that flop no longer the first of a chain, and in release
1.0 the same pin has +816.6 ps. Release 1.0 is limited by ``req_set[7]``
into ``request_set[7]`` (+47.2 ps), and the status read from
``u_maintenance.insert_update`` into ``stat_data[30]`` comes second
(+50.1 ps). The flow's own final report of release 1.0 lists that status
read first, at +39.4 ps, because its constraints leave ``scan_en`` free
and its parasitics are the flow's own.

The two paths lost 73.6 ps (status read) and 39.5 ps (request) between the
runs. The status read is traced first, since it carries the cause.

3. Status read, stage by stage
==============================

The path runs from ``u_maintenance.insert_update`` through ``rebuffer317``
and a chain of 14 OR gates (``_12328_`` to ``_12798_``) into five cells
that select bit 30 of ``stat_data``. Its stages are compared below. The
slack estimates at placement and after each repair are timed on that
stage's database with placement parasitics and the functional
constraints, at placement with ideal clocks.

=============================================== ================== ==================
Stage and figure                                Rebuild of 8021f48 Release 1.0 run
=============================================== ================== ==================
placement: cells and places                     identical          identical
placement: wire of the path's nets (HPWL)       99.8 um            99.8 um
placement: OR chain, SLVT / LVT cells           13 / 1             13 / 1
placement: slack estimate                       +152.2 ps          +152.2 ps
clock tree: buffers, launch and capture leaves  identical          identical
repair after the tree: setup violations         0                  28
repair after the tree: cells resized            839                2,574
repair after the tree: OR chain, SLVT / LVT     14 / 0             6 / 8
repair after the tree: slack estimate           +144.8 ps          +59.7 ps
global-route repair: OR chain, SLVT / LVT       14 / 0             2 / 12
global-route repair: slack estimate             +125.0 ps          +33.7 ps
routed: wire of the path's nets                 103.1 um           97.1 um
routed: path cells moved since placement (max)  0.1 um             2.6 um
hold buffers on the path, any stage             none               none
sign-off: launch clock at ``insert_update``     235.9 ps           236.6 ps
sign-off: clock to QN                           94.4 ps            98.3 ps
sign-off: ``rebuffer317``                       46.4 ps            44.1 ps
sign-off: OR chain, 14 cells                    514.4 ps           587.0 ps
sign-off: last five cells                       156.4 ps           161.8 ps
sign-off: data arrival                          1,047.5 ps         1,127.7 ps
sign-off: capture clock at ``stat_data[30]``    1,204.7 ps         1,210.3 ps
sign-off: clock pessimism removed               12.4 ps            12.6 ps
sign-off: setup time                            15.8 ps            15.1 ps
sign-off: slack                                 +123.7 ps          +50.1 ps
=============================================== ================== ==================

The placed databases of the two runs are identical byte for byte, and the
clock tree is built the same way (117 buffers, mean register arrival 232.5
ps, memory clock buffers on the same nets). Both flops stay on the same
leaves (``clkbuf_leaf_21_clk`` and ``clkbuf_leaf_24_clk``), and in release
1.0 the capture clock comes 5.6 ps later, which helps. Wire is 6.0 um
shorter. The loss is in the OR chain, whose SLVT cells were taken to LVT:
7 of its 13 by the repair after the tree and 4 more by the repair at
global routing. In release 1.0 ``rebuffer317`` also went from BUFx2 SLVT
to BUFx6f RVT. The chain is 72.6 ps slower, and with the last five cells
and the flop's output 80.2 ps are added to the data arrival.

4. Request path
===============

``req_set[7]`` reaches ``request_set[7]`` through two inverters, an AND
gate and hold buffers. The rebuild of 8021f48 has one hold buffer there
(34.7 ps at SS), and release 1.0 has two (81.3 ps), both added by the
repair at global routing. On the routed layout of release 1.0 that
register holds +47.9 ps of hold at FF, 39.9 ps above the margin. The
rebuild of 8021f48 holds +33.8 ps with one buffer. With the second buffer
and the first inverter at RVT instead of LVT, the path has +47.2 ps
against +86.7 ps, although its capture clock comes 8.0 ps later. Both
trials also end with two hold buffers on this path (+60.7 and +64.5 ps),
so the second buffer follows neither change alone.

5. Cause
========

The status read lost its slack to the re-stitch, through timing repair
and not through placement, the clock tree or hold buffers. The re-stitch
deals whole leaves to the chains and hooks each chain's last flop to its
scan output wherever that leaf lies. In release 1.0 the four last flops
stand 18.6 to 108.3 um from the south edge, where the scan outputs are
(rebuild of 8021f48: 1.1 to 5.1 um). The layout constraints time the scan
outputs against 650 ps outside the bank, so the repair after the tree
starts from 28 setup violations, the worst -95.1 ps at ``scan_out[2]``
(total -713.6 ps). The rebuild of 8021f48 starts that repair with none
(+34.8 ps). The repair then sizes the whole design. It resized 2,574
cells, 1,995 of them to another threshold voltage, against 839 and 630 in
the rebuild. 226 of the 323 SLVT cells of placement went to LVT or RVT,
against 110 in the rebuild, which also took 61 cells onto SLVT. The
status read's OR chain was among them.

The trial of 24d6296 with a 15 ps margin makes the same repair after the
tree (28 violations, 2,574 cells resized) as release 1.0, and leaves the
OR chain as release 1.0 has it after the tree, so the hold margin plays no
part there. The re-stitch alone costs the bank 15.4 ps of setup (+66.6 to
+51.2 ps) and the 8 ps margin alone 5.9 ps (+60.7 ps). Together they give
+47.2 ps. The re-stitch also removes the rebuild's worst path, so release
1.0 is limited by the two paths above.

Open item (flow). Chains stitched by leaf end up to 108 um from their scan
outputs, and the repair after the tree spends the status read's slack
(73.6 ps) to mend them. Ending each chain on a leaf near the south edge
would keep those violations out of the repair, but was not tried. The
flow is left as it is, because the revisions' starts and their 2% limits
rest on its scripts.

6. Report lines
===============

The heads of the sign-off setup reports at SS in functional mode are
shown below. These lines are from the rebuild of 8021f48::

    Startpoint: scan_in[2] (input port clocked by clk)
    Endpoint: u_status.u_aged.value[31]$_SDFFE_PP0P_
                                            0.0666   slack (MET)
    Startpoint: scan_in[1] (input port clocked by clk)
    Endpoint: u_status.u_inserts.value[31]$_SDFFE_PP0P_
                                            0.0673   slack (MET)

These lines are from the release 1.0 run of 24d6296::

    Startpoint: req_set[7] (input port clocked by clk)
    Endpoint: request_set[7]$_SDFF_PP0_
                                            0.0472   slack (MET)
    Startpoint: u_maintenance.insert_update$_SDFF_PP0_
    Endpoint: stat_data[30]$_SDFF_PP0_
                                            0.0501   slack (MET)

The start of the OR chain in the trace of the status read on the rebuild
of 8021f48 is shown below (delay and arrival in ps)::

     4   16.4   73.4   46.4  376.7 v rebuffer317/Y (BUFx2_ASAP7_75t_SL)
     4    2.8   31.2   62.8  439.5 v _12328_/Y (OR3x1_ASAP7_75t_SL)
     3    1.8   23.3   34.7  474.2 v _12355_/Y (OR3x1_ASAP7_75t_SL)
     3    1.9   23.9   34.4  508.6 v _12394_/Y (OR3x1_ASAP7_75t_SL)

The same lines of the release 1.0 run of 24d6296 follow::

     4   12.5   33.8   44.1  378.9 v rebuffer317/Y (BUFx6f_ASAP7_75t_R)
     4    2.7   33.3   60.8  439.7 v _12328_/Y (OR3x1_ASAP7_75t_L)
     3    1.8   25.8   43.6  483.3 v _12355_/Y (OR3x1_ASAP7_75t_L)
     3    1.9   26.0   42.0  525.3 v _12394_/Y (OR3x1_ASAP7_75t_L)

7. Not checked
==============

Only the slack check of the sign-off was run on the rebuilds and trials,
and no full sign-off. Setup at TT and FF, the shift mode and flat timing
with the top were not compared. Of the 28 violations that the repair after
the tree started from, only the worst is named in its log. The others were
not listed, and why the repair chose slower cells on paths that met was not
traced inside the tool. The global-route estimate that asked for a second
hold buffer on ``request_set[7]`` was not reproduced. The stage estimates
use placement parasitics, not the router's.

8. Mended in release 1.2
========================

The bank's base layout changes in release 1.2 for its spare cells, so the
fault was mended at its cause in the same release. The re-stitch now ends
each chain on the leaf that holds the flop nearest the chain's scan output,
and walks that leaf so that the chain ends on that flop. Ending the chains
near their ports alone removed the three misses at the scan outputs, but
the repair after the tree still started from 25 misses (worst -89.1 ps at
``u_maintenance.aged_count[3]``): links of up to 144 um between leaves hung
on flop outputs and slowed the flops' own paths. A link longer than 10 um
is therefore driven by a BUFx2 beside its flop. The figures below come from
the bank built from an empty folder with this change and no spares
(sign-off ``--only slack``), against the release 1.1 run.

======================================================= ============ ==========
Figure                                                  Release 1.1  Mended
======================================================= ============ ==========
sign-off setup at SS                                    +47.2 ps     +79.0 ps
sign-off hold at FF                                     +12.8 ps     +12.0 ps
repair after the tree: setup misses at its start        28           0
repair after the tree: cells resized                    2,574        3,735
last flop to its port, chains 0 to 3 (um)               23.7 / 79.1  4.8 / 15.4
                                                        / 114.1 /    / 31.5 /
                                                        87.7         1.7
hold buffers                                            287          284, and 93
                                                                     link buffers
worst slack into ``stat_data`` (status read)            +50.1 ps     +79.0 ps
======================================================= ============ ==========

The repair now starts from no miss, and the status read gets back its
slack. It still resizes many cells on paths that meet timing: 3,735 with
the 10 um link limit, 2,590 without link buffers, 2,726 at 5 um and 757 at
20 um, with setup of +62.4, +53.2, +79.0 and +57.2 ps in that order. Part
of the spread is the run-to-run noise of the repair, and the count was not
traced further inside the tool. Each chain crosses into a later leaf once,
at its last leaf, and the four crossings carry three hold buffers. The pool
takes the same script: setup +44.0 ps (release 1.1 +46.0 ps), hold +9.7 ps.
In the release 1.2 run (``make signoff`` of commit 1094b8e), with the
spares and the 200 ps setup reserve of the specification's section 9.9,
the four chains end 5.6, 2.6, 3.9 and 1.8 um from their scan outputs, 85
links are driven by a buffer, and the sign-off gives setup +70.0 ps at SS
and hold +10.6 ps at FF. The repair after the tree starts from 79
endpoints below the reserve (worst -169.7 ps at ``stat_data[13]`` against
the reserve's 800 ps, so about +30 ps against the period; the other 78
endpoints were not listed) and ends at +46.0 ps against the reserve. It resizes
3,067 cells, 2,509 of them to another threshold voltage, and the bank's
SLVT share is 9.8% (release 1.1: 0.9%), of which the spares' two groups
are 2.3 points. The repair's log notes that it sizes all cells together
before detailed routing and that an option limits it to the cells of
failing paths; that option was not tried in this release.
