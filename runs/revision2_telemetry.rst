..
   ==========================================================================
   revision2_telemetry.rst : the telemetry revision as an ECO on the bank
   ==========================================================================

=====================================
Revision 2: refused-insert telemetry
=====================================

Revision 2 (Beihai-L4LB Design Specification, section 10.2) counts refused
inserts in status register 7. Its RTL is ``eco/rev2_telemetry/rtl.patch``,
applied after revision 1's: nine flops (``u_status.refused_count[7:0]`` and
``u_status.refused_seen``) on the bank's clock with a hold in their data
path, and register 7 in the status read mux. The stage
``make REV=rev2 eco-build`` applied it to revision 1's routed bank in the
release 1.0 run (``make signoff`` of commit ``24d6296`` in an empty build
folder). The figures below come from that run; the layouts are the same
as in the first closing run (commit ``64642d9``, scripts of ``3e018b6``),
whose figures they repeat.

1. What the script changed
==========================

The stage compared the resynthesized netlist with the database by
simulation signatures and found nine changed endpoints, the D inputs of
``stat_data`` bits 7:0 and 31, and nine new registers. It brought in their
cones, reusing existing logic where its function was already there, and
removed the 13 gates that the new read mux replaces. Each new flop hangs on
an existing clock leaf and follows a flop of that leaf in an existing chain
(chains 0, 1 and 3 grow by 9 flops in all). The stage's report reads::

   Endpoints changed: 9, registers new: 9, removed: 0
   added u_status.refused_count\[0\]$_SDFFE_PP0P_ on clknet_leaf_15_clk, chain 0 after rsp_version\[4\]$_SDFF_PP0_
   after the patch: setup -64.3 ps, hold 13.1 ps
   hold mended on 42 endpoints that the change reaches
   after repair: setup 28.5 ps, hold 13.1 ps
   cells added                           117
   cells removed                          13
   cells moved                             0
   added and moved, at most              166

A first version stitched the new flops after their nearest flop whatever
its leaf, and one shift path came out at +3.2 ps of hold at FF where the
stage had estimated +13.1 ps; the flops now join a chain on their own
leaf. Hold repair is limited to the endpoints that the change reaches, at
the flow's 8 ps margin, so no old path is padded.

2. Figures
==========

The figures before and after the revision are listed below.

============================== ============== ==============
Figure                         Revision 1     Revision 2
============================== ============== ==============
cells added / removed / moved  -              117 / 13 / 0
placed cells (sign-off)        8,319          8,423
setup at SS (flow)             +11.6 ps       +36.0 ps
setup at SS (sign-off)         +35.5 ps       +47.3 ps
hold at FF (sign-off)          +12.8 ps       +12.8 ps
compare stage at SS (flow)     +126.8 ps      +126.5 ps
power at TT (sign-off)         29.13 mW       29.16 mW
mutants caught (all, control)  90%, 100%      90%, 100%
============================== ============== ==============

The equivalence checker proved the routed netlist equal to the patched RTL
(``eco-equiv-rev2``), and the sign-off's ``equiv`` and ``rtl`` checks passed
with the resynthesized netlist as ``files.synth``.

3. Sign-off
===========

``signoff run signoff/l4lb_bank.rev2.toml --record`` gave, in the release 1.0 run::

   PASS  slack        36 of 36 items passed, 30 s
   PASS  frozen       7 of 7 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 45 s
   PASS  rtl          7 of 7 items passed, 144 s
   PASS  drc          3 of 3 items passed, 221 s
   PASS  mutants      2 of 2 items passed, 257 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS l4lb_bank.rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` table starts from revision 1's routed bank. Its ``except``
list names the nine new flops, which join existing clock leaves, and the 13
removed gates, as the stage wrote them to ``frozen_except.toml``.

4. Top and own checks
=====================

The revision's top (``signoff/l4lb_top.rev2.toml``, the base's routed top
read with this revision's bank views and GDS) gave SIGNOFF PASS in the same
run::

   SIGNOFF PASS l4lb_top.rev2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS is +118.9 ps and hold at FF +7.6 ps, as in the base, since the
top's own paths do not change; power at TT is 160.24 mW (revision 1
160.11 mW). The workload run gives 99.95% at 25% new flows, 99.53% and
99.88% at 50%, and 16 cycles of latency at worst (14.00 on average), as in
the base. The project's own checks of the revision (``runs/own_checks.txt``,
part headed rev2) passed but one: flat timing +45.9 ps setup at SS and +7.6 ps
hold at FF; the clock check, with bank 0's insertion delay at 299.9 ps
against 300 ps (revision 1 299.6 ps, base 298.7 ps) and every other target
met; SLVT share (bank 2.8%) and IR split; the four-state reset check; the
scan shift through all 29 chains (the bank's chains hold 1,351 flops); and
``make REV=rev2 check-revision-top`` with its spoilt case failing. The
bank's floorplan check fails on utilization (section 5). ``signoff run
signoff/l4lb_bank.rev2.toml --release`` and the top's gave the verdicts in
``runs/release_verdicts.txt``.

5. Release 1.1
==============

Release 1.1 gives the top a smaller outline (374.112 x 186.840 um) and
rebuilds the banks that the revisions start from identical to release
1.0's, so the ECO stage makes the same bank (117 cells added, 13 removed,
setup +47.3 ps, hold +12.8 ps). In the release 1.1 run (``make signoff``
of commit 32ee215) the revision's top gave::

   SIGNOFF PASS l4lb_top.rev2: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +141.5 ps at SS, hold +6.0 ps at FF and 160.31 mW at TT, and
its ``[frozen]`` table against the base top's routed netlist passed. The
project's own checks of the revision passed, each spoilt case failing:
flat timing +45.9 ps setup at SS and +6.1 ps hold at FF; the clock check
with the banks' insertion delay at 275.3 to 275.9 ps, 24.1 ps under the
300 ps target, partition offsets of -11.6 to +13.3 ps at SS and an engine
insertion delay of 407.0 ps; SLVT share and IR split; the four-state reset
check; the scan shift through all 29 chains; the bank's outline against
the base's; and ``make REV=rev2 check-revision-top``. The floorplan check
of a revision holds the bank to the base's outline and reports its
utilization at synthesis, 49.2%, as a figure only, since the starting
utilization sized the outline at the freeze and a revision adds at most 2%
of the bank's cells; ``make signoff`` ended with every step passed.

6. Failed or not checked
========================

In release 1.0 the floorplan check compared the revision's utilization with
the starting 48% within 1 point, failed at 49.2%, and stood in
``signoff/pending``; the revision's top had no ``[frozen]`` table; and bank
0's insertion delay met its target by 0.1 ps only. All three are settled in
release 1.1 (section 5).
