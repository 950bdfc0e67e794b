..
   ==========================================================================
   scan_hold.rst : hold buffers on scan paths, cause and fix
   ==========================================================================

==============================
Hold buffers on the scan paths
==============================

The release build of 8021f48 held 727 hold buffers in the bank, 1,209 in
the pool and 4,107 in the top, a third of the top's 8,944 buffers. This
record classifies them, gives the cause of the largest class and the fix,
and compares every level before and after.

1. Classification
=================

``make hold-classes`` (``flow/common/hold_classes.tcl``) reads each
level's signed-off netlist and its FF parasitics, follows every hold buffer
to the endpoints that it serves and sorts it by the kind of its worst
endpoint. For every scan link it also gives whether launch and capture
flop share a clock leaf net, and the skew that the hold check sees: the late
capture less the early launch arrival and the common path pessimism. Run on
the release build's sign-off runs
(``make hold-classes HOLD_RUNS=...``, pointed at that build's sign-off
folder), it gave the figures below.

========= ======= ======= ======== ======= ===== =========
Level     SI      SE      D        Macro   Port  Total
========= ======= ======= ======== ======= ===== =========
bank      404     2       66       255     0     727
pool      770     3       436      0       0     1,209
top       2,437   4       1,653    0       13    4,107
========= ======= ======= ======== ======= ===== =========

The scan links that hold buffers served are split by clock leaf below.

========= ============ ============ ========================================
Level     Same leaf    Cross leaf   Check skew, cross leaf (min/median/max)
========= ============ ============ ========================================
bank      22           309          1.2 / 14.0 / 33.4 ps
pool      50           700          2.7 / 11.2 / 23.3 ps
top       1            2,229        1.7 / 12.6 / 27.3 ps
========= ============ ============ ========================================

Over all scan flops the check skew of a same-leaf link is below 4 ps, and
its median is 0.5 ps. A cross-leaf link has a median of 10 to 11 ps, most
of it the 5% derate on the uncommon part of the two clock paths.

2. Cause
========

The chains were stitched by location after global placement, before the
clock tree was built (``scan_stitch.tcl``), so a chain crossed leaves at
random: 626 of the bank's 1,342 links, 2,230 of the pool's 3,885 and 3,373
of the top's 4,362. An SDFH flop at FF gives about 30 to 40 ps from clock
to QN and needs a few ps of hold on SI, so a link on one leaf meets the
10 ps uncertainty and the 15 ps margin of the flow, while a cross-leaf link
with its 10 to 30 ps of check skew needs one or two buffers.

3. Fix
======

Chains by leaf. After the tree is built, and before timing repair,
``scan_restitch.tcl`` stitches each clock's chains again through whole
leaves: leaves are dealt from west to east, each chain taking leaves until
it holds its share, and within a chain the leaves run from the latest
arrival to the earliest, so that a crossing always runs into an earlier
leaf. Each leaf's flops follow a nearest-neighbour walk. The chain ports,
their count and the limit of 1,000 flops stay. A first version followed the
scan output's buffers up into a repair buffer that also fed the last flop's
own logic, and moved that buffer with the chain: the top's sign-off
equivalence found ``u_result_fifo.res_data[109]`` changed. The walk now ends
at a net with other loads.

Margin. The flow's hold margin went from 15 to 8 ps at every level. The
release build read hold inside a partition 4 to 6 ps worse when the levels
were timed flat, and lost up to 4.7 ps of hold at FF from global to
detailed routing (the top; 1.2 ps bank, 2.0 ps pool).

Global-route repair at the top. With the chains fixed, the top still took
1,241 hold buffers at global routing. For ``u_ingress.skid[293]`` the
placement estimate after the tree gave +13.9 ps with three buffers, the
global-route estimate -15.6 ps, because it read the clock net from
``clkbuf_leaf_0_clk`` to ``clkbuf_leaf_1_clk`` at 65.2 ps against 36.7 ps
extracted. The repair then added four more buffers, and the routed layout
held +60.2 ps there. A trial without hold repair at global routing, from
the same tree, ended with 4 endpoints below zero at the top and 45 in the
pool, so the partitions keep that repair. At the top the global-route
repair is asked for setup alone, and the hold buffers that it still adds are
taken out again (``grt_timing.tcl``). Setup repair stays, because the wires
from ``u_bank0/req_ready`` to the hash stage's clock gate missed by 68 ps
without it. After detailed routing, ``route_timing.tcl`` extracts the
layout, mends setup and hold below the margins, places the new cells with
all other cells locked and routes only their nets again, in up to three
rounds.

4. Results
==========

The release build and the closing run (``make signoff`` of commit
``64642d9`` in an empty build folder) are compared below. Hold buffers and
buffers are counted in the routed netlist, the other figures come from the
sign-off runs; power is at TT on the bench's workload.

================================ =========== =========== =========== =========== =========== ===========
Figure                           Bank before Bank after  Pool before Pool after  Top before  Top after
================================ =========== =========== =========== =========== =========== ===========
hold buffers                     727         287         1,209       468         4,107       940
hold buffers at SI pins          404         9           770         18          2,437       38
buffers                          1,135       734         2,239       1,493       8,944       5,511
placed cells                     8,507       8,164       17,033      16,461      21,408      18,236
standard-cell area (um2)         1,179.1     1,155.0     2,717.9     2,664.3     3,330.6     3,063.0
wire length (um)                 75,770      82,350      138,359     149,587     269,013     256,341
hold at FF, func and shift (ps)  +13.1       +12.8       +12.5       +9.6        +11.3       +9.3
setup at SS (ps)                 +66.6       +47.2       +46.9       +46.0       +119.2      +118.4
power at TT (mW)                 29.08       29.10       37.25       37.28       159.91      159.94
================================ =========== =========== =========== =========== =========== ===========

The scan shift simulation passed through every chain in both runs
(``make scan-shift``: 4, 5 and 29 chains). Re-stitching made the chains
longer (bank +8.7% of wire), since a chain now visits whole leaves rather
than the nearest flops. The top's wire shrank with its 3,433 fewer buffers.
Flat timing across the levels gives +50.0 ps setup at SS and +9.6 ps hold
at FF (release build: +68.7 ps and +11.3 ps). Power at TT moved by 0.03 mW
or less at every level.

The release 1.0 run (``make signoff`` of commit ``24d6296`` in an empty
build folder) rebuilt the same bank and pool, with the same figures. The
only change to the top's inputs since the closing run is the BUFx12 that
now drives the partitions' clock pins (section 6), and its routed top
holds 908 hold buffers (38 at SI pins, 32 of
them on links that cross leaves), 5,688 buffers (BUF and HB cells of the
routed netlist, 288 of them in the clock tree), 18,150 placed cells,
3,062.0 um2, hold +7.6 ps at FF in both modes, setup +118.9 ps at SS and
159.96 mW at TT. Flat timing gives +50.0 ps setup at SS and +6.1 ps hold
at FF.

5. What remains
===============

The closing run's classification gives the hold buffers that remain, by
cause.

========= ===== =================================================================
Level     Count Cause
========= ===== =================================================================
bank      180   memory write data and address: the memories' own 50 ps hold
bank      95    request registers fed from the bank's input ports, whose minimum
                input delay is 0 against the mean clock arrival (17 ps of check
                skew)
bank      12    SI and SE links, 4 of them crossing leaves
pool      450   configuration and request inputs from the pool's ports with a
                minimum delay of 0, 282 of them on ``member_data`` behind clock
                gates (27 ps of check skew)
pool      18    SI links, 13 crossing leaves
top       898   descriptor inputs into ``u_ingress.skid`` and
                ``u_ingress.packet``, behind clock gates: minimum input delay 0,
                33 ps of check skew
top       42    SI, SE and two register links
========= ===== =================================================================

The port paths follow from the specification's port budgets (minimum delay
0, section 9.3) and the 5% derate over a clock latency of 200 to 230 ps at
FF. Clocking the ingress registers earlier would trade these buffers for
setup at the descriptor inputs and hold downstream, and was not tried.

6. Failed or not checked
========================

The flat clock check of the closing run failed on one target: bank 3's
insertion delay from its clock pin is 310.6 ps at SS against 300 ps
(release build 298.9 ps). The bank's own report gives 3.1 ps more latency
than the release build, and the edge at its clock pin, read flat, is slower
(slew 45.5 ps at SS against 37.0 ps), which delays the bank's first
buffers. The top now drives each partition's clock pin with a BUFx12
instead of a BUFx8 (commit ``42bb2bc``), and in the release 1.0 run bank
3's insertion delay is 295.6 ps and bank 0's, the largest, 298.7 ps: the
target is met with 1.3 ps to spare, and with 0.4 ps after revision 1
(``runs/own_checks.txt``). The trial without hold repair at global routing was
judged on the flow's reports only (runs 31 and 32).

The bank's setup slack fell from +66.6 to +47.2 ps; its worst path is the
status read into ``stat_data``, which the change does not touch, and the
difference was not traced.
