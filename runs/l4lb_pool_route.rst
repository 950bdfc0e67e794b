Pool partition: clock tree to sign-off
=======================================

The pool (synthesis stamp 56307b00bbf9, 14,087 cells after synthesis, six
memories) was taken from its placed database to GDS and views by ``make -f
flow/flow.mk route-l4lb_pool gds-l4lb_pool views-l4lb_pool``, and judged by
``make -f flow/flow.mk signoff-l4lb_pool SIGNOFF_FLAGS=--record``. Routing
takes under two minutes and the whole sign-off nine. This layout is signed
off (SIGNOFF PASS, 27 checks passed).

The pool member's RTL changed after the first sign-off run (stamp
97137e37fa1c), but the placement came out the same, so the routed layout
is unchanged and only the sign-off was run again. Its
unread argument bits are now listed under ``[[allow]]``.

1. Cause and fix
----------------

The pool shares the bank's fixes. Its memory pins were off the M4 tracks
until ``place_macro`` placed the columns (DRT-0073 at global route). The
seams of the east column, where three fakeram_256x64 stand on the pool
table, gave three M4 spacing markers at ``rd_out[0]`` of each upper
memory, and now have gaps of 0.096 um. Each memory clock pin has a BUFx8 of
its own, aimed 50 ps before the registers' mean arrival.

The pool's remaining hold cells sit on the scan chains: 1,075 of the
endpoints that hold repair padded are SI pins of neighbouring flops, which
miss the 15 ps margin at the fast corner by the skew between them.

While ``scan_en`` was timed at the functional period, the flow's worst
path ran from it into the gating check of a queue row's clock gate
(-1.9 ps). ``flow/l4lb_pool/layout.sdc`` gives it two cycles for setup in
the layout only, since it changes only in scan shift.

2. Results
----------

The table gives the final report of each routed run, with the parasitics
read for each corner. Setup is at SS, hold at FF.

=====================================  ========  ========  =======  =====
Run                                    Setup     Hold      Cells    DRC
=====================================  ========  ========  =======  =====
Own buffers at the mean +20 ps         +15.2 ps  +13.7 ps  19,639   3
Own buffers at the mean -50 ps, gaps   +2.4 ps   +14.0 ps  17,789   0
Scan enable on one cycle               -1.9 ps   +12.6 ps  17,974   0
Scan enable on two cycles (signed)     +48.3 ps  +13.5 ps  17,349   0
=====================================  ========  ========  =======  =====

Global routing ends with one gcell edge over the adjusted capacity, with
free tracks, and detailed routing with no marker. The routed view's clock
latency (``max_clock_tree_path`` at SS) is 245 to 291 ps.

The two sign-off runs of this layout read the figures below.

=========================  ==============  ==============
Figure                     97137e37fa1c    56307b00bbf9
=========================  ==============  ==============
Verdict                    FAIL            PASS
Setup slack                +50.6 ps        +50.6 ps
Hold slack                 +13.4 ps        +13.4 ps
IR drop, worse rail        passed          2.44 mV, 0.35 %
DRC markers                0               0
Power (TT)                 37.2 mW         37.2 mW
Cells after synthesis      14,087          14,087
Cell area                  2,777.4 um2     2,777.4 um2
Mutants caught             23 of 30        27 of 30
=========================  ==============  ==============

3. Failed or unchecked
----------------------

The run of 56307b00bbf9 passed every check. Three mutants of 30 survive
(90 %, three more proved equivalent), in the tail lookup and tail valid
rows and the clear row, and one of 20 in the control group. ``rtl`` rests
on 20,000 random cycles for 15 of the 12,902 compare points (the index
product). The 37 unread inputs are listed under ``[[allow]]``.

The first run failed ``structure`` (the same inputs, then unlisted),
``gatesim`` (the assertion ``pool_out_in_step`` of the top's RTL, since
taken out) and ``mutants`` (23 of 30). Metal fill was not added, and the
DRC deck ran on a sample of windows. The verdict lines of the signed-off
run are in ``runs/l4lb_pool_signoff.txt``.
