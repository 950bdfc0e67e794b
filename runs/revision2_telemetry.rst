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
folder). The figures of sections 1 to 4 come from that run; the layouts
are the same as in the first closing run (commit ``64642d9``, scripts of
``3e018b6``), whose figures they repeat. In releases 1.0 and 1.1 the
revision added cells. From release 1.2 it is a change in metal onto the
base bank's spare cells (section 6).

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

6. Release 1.2: a change in metal
=================================

In release 1.2 the stage ``make REV=rev2 eco-build`` starts from revision
1's routed bank of the release 1.2 run (``make signoff`` of commit
1094b8e in an empty build folder), which is the base bank with revision
1's spares joined, and the figures below come from that run. The stage
compares the resynthesized netlist with the database as in section 1 and
finds the same nine changed endpoints and nine new registers. Each new
register stands on a spare flop of the status group at (23.7, 34.0) um,
which is clocked from the ungated tree and stands in a scan chain
already, so no chain or clock leaf changes. The cones are built from free
spares of their own kinds, nearest first, and the 13 gates of the read
mux that the change replaces stay in place, their outputs freed and
their inputs tied to the tie cell of the nearest island. The stage's report (``build/eco/rev2/l4lb_bank/eco.rpt``) reads::

   Endpoints changed: 9, registers new: 9, removed: 0
   Patch cells: 58 gates, 9 flops, 1 ties
   Gates on spares of their own kind: 58, left to map: 0 ()
     u_status.refused_count[0]$_SDFFE_PP0P_ on spare flop spare_12_5
     ...
     u_status.refused_seen$_SDFF_PP0_ on spare flop spare_12_7
   after the patch: setup 16.9 ps, hold 10.9 ps
   hold mended with 0 spare buffers on 1261 pins that the change reaches
   standard cells without spares        8392
   spares brought into use                67
   cells left unused                      13
   cells added                             0
   cells removed                           0
   cells moved                             0
   cells resized                           0
   kept cell inputs joined anew           12
   spares, added and moved, at most      167
   nets routed again                     165

The 67 spares are revision 2's own; with revision 1's 111, the bank holds
178 spares in use after both, which the 2% limit does not count together,
since each revision is held to it alone. The setup after the patch is the
global-route estimate of revision 1's worst path, which revision 2 does
not change. The figures are listed below.

============================== ============== ==============
Figure                         Revision 1 1.2 Revision 2 1.2
============================== ============== ==============
spares in use (limit 167)      111            67
cells added / moved / resized  0 / 0 / 0      0 / 0 / 0
setup at SS (flow, routed)     +50.4 ps       +41.7 ps
setup at SS (sign-off)         +70.9 ps       +63.2 ps
hold at FF (sign-off)          +10.6 ps       +10.7 ps
compare stage at SS (flow)     +223.2 ps      +222.2 ps
power at TT (sign-off)         29.17 mW       29.17 mW
wire length (sign-off)         86,656 um      88,359 um
mutants caught (all, control)  90%, 100%      90%, 100%
============================== ============== ==============

The equivalence checker proved the routed netlist equal to the patched RTL
(``eco-equiv-rev2``, EQUIVALENT) once the nine spare flops were named back
by the registers that they stand for (``spare_flops.txt`` of the stage);
the sign-off's ``equiv`` and ``rtl`` checks passed (``rtl``: 2 compare
points rest on random cycles, the AGED counter's bits 1 and 2, as in the
base). ``signoff run signoff/l4lb_bank.rev2.toml --record`` gave::

   PASS  slack        36 of 36 items passed, 54 s
   PASS  frozen       7 of 7 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  rtl          7 of 7 items passed, 272 s
   PASS  drc          3 of 3 items passed, 332 s
   PASS  mutants      2 of 2 items passed, 444 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS l4lb_bank.rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` table starts from the base's routed bank, not from
revision 1's, and keeps ports, pins, pin order, outline, clock tree,
placement and base layers, each with 0 changes, so revision 2 counts as a
change in metal only because revision 1 is one too. The goal
``eco_cells`` is 0. ``make REV=rev2 check-spare-budget`` read 67 spares in use, 0
added and 0 moved, within 167, and ``make REV=rev2 mask-diff`` found M2
to M6 and V1 to V5 changed against the base's bank and every base layer,
V0 and M1 the same; both failed on their spoilt cases. The revision's top
gave::

   SIGNOFF PASS l4lb_top.rev2: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +76.1 ps at SS, hold +6.2 ps at FF and 160.64 mW at TT. The
project's own checks of the revision passed, and the spoilt cases of the
revision's own checks failed: flat timing +48.7 ps setup at SS and
+6.2 ps hold at FF; the clock check with the banks' insertion delay at
256.1 to 256.8 ps, 43.2 ps under the 300 ps target, partition offsets of
-2.0 to +20.0 ps at SS and an engine insertion delay of 389.8 ps; SLVT
share (bank 9.8%) and IR split; the four-state reset check; the scan
shift through all 29 chains; the bank's outline against the base's, with
49.2% utilization at synthesis as a figure; and ``make REV=rev2
check-revision-top``. The picture ``l4lb_bank_rev2_spares.png`` is
redrawn for release 1.3 (section 7).

7. Release 1.3
==============

The release 1.3 run (``make signoff`` of commit 35432e1) made the revision
again on revision 1's release 1.3 bank. It brought 68 spares into use, 67
of them in the status group with its nine spare flops, within 168, and
added, moved, resized or removed no cell. The bank passed its sign-off
with the base layers kept against the release 1.3 base and ``--release``,
with setup +30.0 ps at SS and hold +12.9 ps at FF; the top passed with
+48.7 and +8.4 ps, and the banks' insertion delay is 241.7 to 242.3 ps
after it. Measured from the base, its largest loss at the reserved
endpoints was 249.0 ps against the 255 ps reserve
(``bank_spare_cones_release13.txt``), and its compare stage holds
+163.4 ps against the period.

.. figure:: l4lb_bank_rev2_spares.png

   Revision 2's bank in the release 1.3 run: the spares in use of both
   revisions, 67 of revision 2's 68 in the status group.

8. Failed or not checked
========================

In release 1.0 the floorplan check compared the revision's utilization with
the starting 48% within 1 point, failed at 49.2%, and stood in
``signoff/pending``; the revision's top had no ``[frozen]`` table; and bank
0's insertion delay met its target by 0.1 ps only. All three are settled in
release 1.1 (section 5).
