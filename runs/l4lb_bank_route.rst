Bank partition: clock tree to sign-off
=======================================

The bank (RTL whose synthesis stamp is f5618ccb05a8, 7,093 cells after
synthesis) was taken from its placed database through the clock tree,
routing, fill and stream-out by ``make -f flow/flow.mk route-l4lb_bank
gds-l4lb_bank views-l4lb_bank``, and judged by ``make -f flow/flow.mk
signoff-l4lb_bank SIGNOFF_FLAGS=--record``. Routing takes under two
minutes, the views half a minute and the whole sign-off seven minutes.
This layout is signed off (SIGNOFF PASS, 27 checks passed). The earlier
runs below were of the RTL whose stamp is eff2d9006873, before the
maintenance engine was changed to hold a sweep step while a row of its set
has no version or a lookup is comparing.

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
Scan enable on two cycles              +50.0 ps  +13.8 ps  8,523    +139 ps   0      775
Maintenance RTL of f5618ccb05a8        +64.9 ps  +13.8 ps  8,507    +182 ps   0      727
=====================================  ========  ========  =======  ========  =====  ===========

Global routing of the last run ends with 2 gcell edges over the adjusted
capacity, all with free tracks, and detailed routing with no marker. The
clock latency at SS is 201 to 277 ps over the 1,342 registers.

The sign-off runs read the figures below. The first failed on ``gatesim``
and ``mutants``, the second passed.

=========================  ==============  ==============
Figure                     eff2d9006873    f5618ccb05a8
=========================  ==============  ==============
Verdict                    FAIL            PASS
Setup slack                +67.2 ps        +66.6 ps
Hold slack                 +13.8 ps        +13.1 ps
IR drop, worse rail        passed          1.96 mV, 0.28 %
DRC markers                0               0
Power (TT)                 29.09 mW        29.04 mW
Cells after synthesis      7,015           7,093
Cell area                  1,179 um2       1,179.1 um2
Mutants caught             18 of 30        26 of 30
=========================  ==============  ==============

5. Failed or unchecked
----------------------

The run of f5618ccb05a8 passed every check. Four mutants of 30 survive
(86.7 %, at least 85 wanted), in the aged counter, the sweep's hit mask,
the touch rows and the table version, with two of 20 in the control group.
``rtl`` rests on 20,000 random cycles for two of the 4,627 compare points
(``u_maintenance.aged_count[1]`` and ``[2]``). Metal fill was not added
(the kit's density rules are not judged), and the deck ran on 36 of the 90
windows.

The earlier run failed ``gatesim``, on an assertion of the top's RTL that
fired before reset under the random start state and has since been taken
out, and ``mutants`` (18 of 30). The verdict lines of the signed-off run are
in ``runs/l4lb_bank_signoff.txt``.
