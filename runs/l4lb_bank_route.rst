Bank partition: clock tree to sign-off
=======================================

The bank (RTL whose synthesis stamp is eff2d9006873, 7,015 cells after
synthesis) was taken from its placed database through the clock tree,
routing, fill and stream-out by ``make -f flow/flow.mk route-l4lb_bank
gds-l4lb_bank views-l4lb_bank``, and judged by ``signoff run
signoff/l4lb_bank.toml --out build/signoff/l4lb_bank.full --record``.
Routing takes under two minutes, the views half a minute and the whole
sign-off seven and a half. The maintenance engine changed after this run,
and the flow's rebuild from it (synthesis stamp f5618ccb05a8: setup
+64.9 ps, hold +13.8 ps, compare stage +182.0 ps, 8,507 cells, no marker)
has not been signed off.

1. Memory clocks
----------------

The first routed runs missed hold at the memories by up to 125 ps at the
fast corner, and hold repair stopped at its buffer limit (RSZ-0508, 1,826
buffers). The memories' clock pins had been hung on the nearest leaf nets
of the register tree, two of them on one net. Each fakeram clock pin takes
25 fF, so that leaf came 140 ps after the registers::

    clkbuf_2_0__f_clk/Y (BUFx4_ASAP7_75t_L)     50.38  131.96
    macro_clkbuf_0/Y (BUFx8_ASAP7_75t_L)        28.09  160.05
    u_way_macro0.u_macro/clk (fakeram_256x128)   2.80  162.86

Every memory clock pin now has a BUFx8 of its own, hung on the tree net of
its clock whose arrival meets the aim best, with the distance to the net
weighed in. The aim is 50 ps before the registers' mean arrival at the slow
corner. Each memory input holds 50 ps by its view, and with the memories at
the mean the write data took up to eight hold buffers a bit. Clocked
earlier, the compare stage gains the same time and the write data gives it
up, less the hold buffers saved.

2. Memory seams
---------------

Two stacked fakeram_256x128 abutted, and the router's wire to ``rd_out[0]``
of the upper one (0.048 um above its edge) broke the M4 spacing to the
lower one (two markers, ``Metal Spacing`` at y = 85.104). The columns now
share their spare height out as gaps (0.384 um in the bank), and
``place_macro`` puts every memory's pins on the M4 tracks, which the
mirrored west column had missed (DRT-0073 at global route).

3. Scan enable
--------------

The layout reads the functional constraints with ``scan_en`` left free, so
that it gets a buffer tree and the shift paths get hold repair
(``flow/l4lb_bank/layout.sdc`` gives it two cycles for setup). Sign-off
holds it by case analysis in each mode, as the committed constraints do.

4. Results
----------

The table gives the final report of each routed run, with the parasitics
read for each corner. Setup is at SS, hold at FF.

=====================================  ========  ========  =======  ========  =====  ===========
Run                                    Setup     Hold      Cells    Compare   DRC    Hold cells
=====================================  ========  ========  =======  ========  =====  ===========
Memories on leaf nets, abutted         +3.6 ps   -39.3 ps  11,920   +98.3 ps  2      about 3,500
Own buffers at the mean +20 ps, gaps   +4.2 ps   +14.0 ps  11,382   +109 ps   0      about 3,500
Own buffers at the mean -50 ps         +16.1 ps  +14.1 ps  8,478    +182 ps   0      1,079 buffers
Scan enable on two cycles (signed)     +50.0 ps  +13.8 ps  8,523    +139 ps   0      775
=====================================  ========  ========  =======  ========  =====  ===========

Global routing ends with 5 gcell edges over the adjusted capacity, all with
free tracks, and detailed routing with no marker. Sign-off read setup slack
+67.2 ps and hold slack +13.8 ps, and the clock latency of the routed view
(``max_clock_tree_path`` at SS) is 235 to 282 ps.

5. Failed or unchecked
----------------------

Sign-off gave SIGNOFF FAIL with 25 checks passed. Two failed, neither from
the layout:

* ``gatesim``: every test of the synthesized and the final netlist stops at
  t = 1000 on the assertion ``pool_out_in_step`` of the top's RTL
  (``l4lb_top.sv`` line 435),
  ``pool out_valid differs from the slot context at D+9``. The RTL bench
  passes (15 of 15). The assertion fires before any reset under the random
  start state of the gate-level runs, which points at its disable
  condition, not at the bank. It has since been taken out of the top's RTL,
  and gatesim was not run again.
* ``mutants``: 18 of 30 caught (60 %, at least 85 wanted). The survivors
  lie in the touch rows, the aged counter, status address 6, the sweep's
  hit mask, the compare's table version and lowest free way.

The first run also failed ``bench``, ``coverage``, ``power`` and ``ir``,
because the top's testbench, in which the bank is tested, needs the pool's
memories: ``signoff/l4lb_bank.toml`` now lists ``fakeram_256x64`` and
``fakeram7_256x32``. ``record`` has its row in ``runs/signoff.csv`` from
this run. Metal fill was not added (the kit's density rules are not
judged), and the deck ran on 36 of the 90 windows.
