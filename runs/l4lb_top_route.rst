Top level: clock tree to sign-off
==================================

The top (synthesis stamp fc0f92f378fb, 12,456 cells after synthesis) was
placed around the routed partitions' views and taken to GDS by ``make -f
flow/flow.mk route-l4lb_top gds-l4lb_top``, then judged by ``make -f
flow/flow.mk signoff-l4lb_top SIGNOFF_FLAGS=--record``. Routing takes two
and a half minutes and the whole sign-off 35 minutes, most of them in
drc. The sign-off gave SIGNOFF PASS with 29 checks passed.

The first sign-off run was of the RTL whose stamp is 24d69497e67b, which
still held the assertion ``pool_out_in_step`` and left the reserved
descriptor bits unlisted. The run recorded here has the supply grid
described below, and the partitions' own layouts signed off beside it.

1. Cause and fix
----------------

Scan enable. The layout leaves ``scan_en`` free, and its input delay on
``clk`` then timed it against the divider's flops on ``aging_clk`` as well
(-226 ps after placement). ``flow/l4lb_top/layout.sdc`` removes that path in
the layout only, and gives ``scan_en`` two cycles for setup, as at the
partitions.

Descriptor pins. The first routed top had ten M4 markers
(``Lef58SpacingEndOfLine`` and ``Corner Spacing``) between the 0.24 um deep
``desc_data`` pins on the west edge and the VSS via pads of the first M5
strap at x = 0.30, since the top's core starts at the die's edge. The M5
straps now start 1.38 um in, and routing ends with no marker.

Supply grid. The first sign-off measured a static drop of 4.86 % on VDD
(34.1 mV at ``u_bank1``) and 3.94 % on VSS, against 2 %. The partitions
draw nearly all of the top's 159 mW, and that current crossed 1.6 um M8
and M9 straps at 25 um and 50 um pitch (0.401 ohm a square) from the feed
points to the M7 straps over the partitions. Wider single straps are not
allowed, because M8 and M9 have a maximum width of 2 um (M8 in the
technology LEF, both in the DRC deck). M8 and M9 carry no signals, so
both are now covered by 2 um straps at a 6 um pitch. Each rail still has
one feed point every 50 um, now on its M9 strap nearest to the old point
(``[power]`` in ``signoff/l4lb_top.toml``).

A second set of straps on the same layer, placed beside the first by a
further ``add_pdn_stripe``, was dropped by pdngen on one net without a
message, so the straps are a single set. Before the sign-off, a copy of
its IR script was run on the old placed database with each grid rebuilt
(old 3.74 %, new 1.00 %), and on the new routed layout (1.00 %).

Partition clocks. The partitions' clock pins are taken off the clock net
before the tree is built and driven afterwards by a BUFx8 each, hung on the
net of their own clock that comes nearest to the aim: the top's mean
register arrival (256.6 ps at SS in the run recorded here) less the
partition's own latency from its routed view. The first routed top had
read that latency as 2 ps (a non-greedy Tcl pattern). Once it was read
right, the next run hung the pool on the ``aging_clk`` tree (setup -504 ps
after the tree, stopped there), so a clock pin now takes only nets of its
own clock port. The earliest points of the tree are the port net and the
root buffer's net, which the run recorded here used as follows:

==========  ================  ===========  ========
Partition   Net               Arrival      Aim
==========  ================  ===========  ========
u_bank0     clknet_0_clk      96.6 ps      2.1 ps
u_bank1     clk (port)        55.9 ps      2.1 ps
u_pool      clk (port)        45.7 ps      12.0 ps
u_bank2     clknet_0_clk      93.9 ps      2.1 ps
u_bank3     clknet_0_clk      105.8 ps     2.1 ps
==========  ================  ===========  ========

Banks 0, 2 and 3 are hung on the root buffer's net because the distance
to the clock port, which the choice weighs at 1 ps a micron, outweighs the
earlier arrival. Their registers therefore run about 95 ps behind the
top's, and the top's own hold repair pays for it at the paths into them.

2. Results
----------

The table gives the final report of the routed top, with the parasitics
read for each corner. Setup is at SS, hold at FF.

=====================================  =========  ========  =======  =====
Run                                    Setup      Hold      Cells    DRC
=====================================  =========  ========  =======  =====
Latency read as 2 ps, M5 from 0.30 um  +73.9 ps   +3.8 ps   22,078   10
Latency read right, M5 from 1.38 um    +114.8 ps  +8.3 ps   21,608   0
Grid of 2 um M8 and M9 straps          +110.0 ps  +8.2 ps   21,221   0
=====================================  =========  ========  =======  =====

In the last run 3,848 hold buffers were inserted, most of them at SI pins
of the top's own scan chains. Global routing ends with 959 gcell edges over
the adjusted capacity, all with free tracks.

The two sign-off runs read the figures below.

=========================  ==============  ==============
Figure                     24d69497e67b    fc0f92f378fb
=========================  ==============  ==============
Verdict                    FAIL            PASS
Setup slack                +115.6 ps       +121.4 ps
Hold slack                 +6.1 ps         +10.9 ps
IR drop VDD                4.86 %          1.16 %
IR drop VSS                3.94 %          1.06 %
DRC markers                0               0
Power (TT)                 159.7 mW        159.5 mW
Cell area                  3,355.7 um2     3,312.5 um2
=========================  ==============  ==============

The flat timing of the three signed-off layouts together
(``make flat-timing``) gives setup +60.8 ps at SS and hold +11.6 ps
at FF.

3. Failed or unchecked
----------------------

The run of fc0f92f378fb passed every check, ``levels`` included, which
found both partitions signed off. The worst drop is now 8.13 mV on VDD at
``u_bank1`` and 7.45 mV on VSS at ``u_pool``. With the worst partition
(the pool, 0.35 %) the rail loses 1.51 %, against 3 % for the whole chain
(``make check-targets``, ``runs/own_checks.txt``). Current density is not
judged, the drop is static, and the partitions count with the power of
their own runs.

The first run failed ``ir``, ``structure`` (the reserved bits
``desc_data[319]`` to ``[379]``, which are now listed under ``[[allow]]``)
and ``levels`` (both partitions had failed). Metal fill was not added, and
the DRC deck ran on 156 windows. The verdict lines of the signed-off run
are in ``runs/l4lb_top_signoff.txt``.
