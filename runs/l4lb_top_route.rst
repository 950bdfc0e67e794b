Top level: clock tree to sign-off
==================================

The top (synthesis stamp 24d69497e67b, 12,456 cells after synthesis) was
placed around the routed partitions' views and taken to GDS by ``make -f
flow/flow.mk route-l4lb_top gds-l4lb_top``, then judged by ``signoff run
signoff/l4lb_top.toml --out build/signoff/l4lb_top.full --record``. Routing
takes two and a half minutes and the whole sign-off 47 minutes, 35 of them
in drc on 156 windows.

``l4lb_top.sv`` and the bank's maintenance engine changed while the
sign-off ran. The flow has since rebuilt the top from them (synthesis stamp
fc0f92f378fb: setup +100.7 ps, hold +6.2 ps, 20,763 cells, no marker),
which ``runs/l4lb_top_routed.png`` shows. That layout has not been signed
off.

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

Partition clocks. The partitions' clock pins are taken off the clock net
before the tree is built and driven afterwards by a BUFx8 each, hung on the
net of their own clock that comes nearest to the aim: the top's mean
register arrival (260.7 ps at SS) less the partition's own latency from its
routed view (235 to 245 ps). The first routed top had read that latency as
2 ps (a non-greedy Tcl pattern). Once it was read right, the next run hung
the pool on the ``aging_clk`` tree (setup -504 ps after the tree, stopped
there), so a clock pin now takes only nets of its own clock port. The earliest points of the tree are the port net and the root
buffer's net:

==========  ================  ===========  ========
Partition   Net               Arrival      Aim
==========  ================  ===========  ========
u_bank0     clknet_0_clk      102.4 ps     25.3 ps
u_bank1     clk (port)        58.8 ps      25.3 ps
u_pool      clk (port)        49.1 ps      16.1 ps
u_bank2     clknet_0_clk      102.2 ps     25.3 ps
u_bank3     clknet_0_clk      109.6 ps     25.3 ps
==========  ================  ===========  ========

Banks 0, 2 and 3 are hung on the root buffer's net because the distance
to the clock port, which the choice weighs at 1 ps a micron, outweighs the
earlier arrival. Their registers therefore run about 75 ps behind the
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
=====================================  =========  ========  =======  =====

Of the 4,316 hold buffers, 2,260 end at SI pins of the top's own scan
chains and 755 at D pins. Global routing ends with 440 gcell edges over the
adjusted capacity, all with free tracks.

3. Failed or unchecked
----------------------

Sign-off passed every timing check (slack, clocks, electrical, sdc,
constrained, exceptions), routing, lvs, bench, gatesim, equiv, rtl, power
and mutants. It failed:

* ``ir``: VDD 4.86 % (34.1 mV at ``u_bank1``) and VSS 3.94 %, against 2 %,
  with one feed point a rail every 50 um on the M9 straps. At 0.401 ohm a
  square, the 1.6 um M9 and M8 straps carry most of that drop. The fix
  that follows is wider M8 and M9 straps at the same pitches (they carry no
  signals), with the feed points moved to the new strap centres. It was
  not run.
* ``structure``: 61 inputs are unread (``desc_data[319]`` and up) and not
  listed under ``[[allow]]``.
* ``levels`` needs each partition's own run to say PASS or OPEN; both
  failed (see ``runs/l4lb_bank_route.rst`` and ``runs/l4lb_pool_route.rst``).

The verdict lines of the run are in ``runs/l4lb_top_signoff.txt``.
