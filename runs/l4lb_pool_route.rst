Pool partition: clock tree to sign-off
=======================================

The pool (synthesis stamp 97137e37fa1c, 14,087 cells after synthesis, six
memories) was taken from its placed database to GDS and views by ``make -f
flow/flow.mk route-l4lb_pool gds-l4lb_pool views-l4lb_pool``, and judged by ``signoff run signoff/l4lb_pool.toml --out
build/signoff/l4lb_pool.full --record``. Routing takes under two minutes
and the whole sign-off fifteen.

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
free tracks, and detailed routing with no marker. Sign-off read setup
slack +50.6 ps, hold slack +13.4 ps and 37.2 mW. The routed view's clock
latency (``max_clock_tree_path`` at SS) is 245 to 291 ps.

3. Failed or unchecked
----------------------

Sign-off gave SIGNOFF FAIL with 24 checks passed. Three failed, none from
the layout:

* ``structure``: 37 inputs are unread (``cfg_arg_a[10]`` and up) and not
  listed under ``[[allow]]``. The RTL or the configuration must say why.
* ``gatesim``: the gate-level tests stop on the top RTL's assertion
  ``pool_out_in_step`` (``l4lb_top.sv`` line 435), from some seeds only,
  as in the bank's run. It has since been taken out of the top's RTL, and
  gatesim was not run again.
* ``mutants``: 23 of 30 caught (76.7 %, at least 85 wanted).

Metal fill was not added, and the DRC deck ran on a sample of windows.
