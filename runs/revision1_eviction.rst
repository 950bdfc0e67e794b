..
   ==========================================================================
   revision1_eviction.rst : the eviction revision as an ECO on the bank
   ==========================================================================

==========================
Revision 1: eviction ECO
==========================

Revision 1 (Beihai-L4LB Design Specification, section 10.1) lets an insert
into a full set take the lowest idle way that no touch or pending entry
holds. Its RTL is ``eco/rev1_eviction/rtl.patch``: two masks and a select in
front of the allocation encoder of ``l4lb_bank_compare.sv``. The stage
``make REV=rev1 eco-build`` applied it to the routed bank of the release
1.0 run (``make signoff`` of commit ``24d6296`` in an empty build folder),
as part of that run. The figures of sections 1 to 4 come from that run;
the bank's base layout and the revision's are the same as in the first
closing run (commit ``64642d9``, scripts of ``3e018b6``), whose figures
they repeat. In releases 1.0 and 1.1 the revision added cells. From
release 1.2 it is a change in metal onto the base bank's spare cells
(section 7).

1. What the script changed
==========================

A first trial of the stage on the resynthesized netlist, on the release
build's bank, brought in 816 cells (the limit is about 170) and left setup
at -97.5 ps and 1,283 routing faults, because synthesis rebuilt the whole
encoder behind the new select. A trial that fed the select into the kept
encoder missed setup by 185 ps before repair, since the claim logic arrives
late and the select put the whole encoder behind it.

The stage now starts with a hand edit (``eco/rev1_eviction/edit.tcl``). It
finds each way's valid bit and its "not free" term in the database by
simulation signatures, and adds a second encoder over the terms "not
evictable", a tree that says whether any way is free, and six muxes where
the two encoders' outputs leave. The kept encoder is not touched. After the
edit the stage found no endpoint that differs from the revision's netlist,
and hold was mended on the 43 endpoints that the change reaches. The stage's
report (``build/eco/rev1/l4lb_bank/eco.rpt``) reads::

   encoder: 49 gates, 6 outputs chosen, 108 cells in all
   Hand edit: 108 cells added, 249 nets joined anew
   Endpoints changed: 0, registers new: 0, removed: 0
   after the patch: setup -25.0 ps, hold 13.1 ps
   hold mended on 43 endpoints that the change reaches
   after repair: setup 5.0 ps, hold 13.1 ps
   cells added                           155
   cells moved                             0
   added and moved, at most              163

2. Figures
==========

The figures before and after the revision are listed below. Flow figures
come from the flow's final report on the extracted layout, the others from
the sign-off runs.

============================== ============== ==============
Figure                         Base           Revision 1
============================== ============== ==============
cells added / removed / moved  -              155 / 0 / 0
placed cells (sign-off)        8,164          8,319
setup at SS (flow)             +39.4 ps       +11.6 ps
setup at SS (sign-off)         +47.2 ps       +35.5 ps
hold at FF (sign-off)          +12.8 ps       +12.8 ps
compare stage at SS (flow)     +138.4 ps      +126.8 ps
power at TT (sign-off)         29.10 mW       29.13 mW
wire length (sign-off)         82,350 um      84,385 um
mutants caught (all, control)  90%, 100%      90%, 100%
============================== ============== ==============

The compare stage keeps 126.8 ps of its 100 ps reserve after the change.
The equivalence checker proved the routed netlist equal to the patched RTL
(``eco-equiv-rev1``), and the sign-off's ``equiv`` and ``rtl`` checks passed
with the resynthesized netlist as ``files.synth``.

3. Sign-off
===========

``signoff run signoff/l4lb_bank.rev1.toml --record`` gave, in the release 1.0 run::

   PASS  slack        36 of 36 items passed, 40 s
   PASS  frozen       6 of 6 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 71 s
   PASS  rtl          7 of 7 items passed, 144 s
   PASS  drc          3 of 3 items passed, 459 s
   PASS  mutants      2 of 2 items passed, 510 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS l4lb_bank.rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` table starts from the base's routed bank and keeps ports,
pins, pin order, outline, clock tree and the placement of every cell; the
revision adds no flop and removes no cell, so its ``except`` list is empty.

4. Top and own checks
=====================

The revision's top (``signoff/l4lb_top.rev1.toml``, the base's routed top
read with this revision's bank views and GDS) gave SIGNOFF PASS in the same
run::

   SIGNOFF PASS l4lb_top.rev1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS is +118.9 ps and hold at FF +7.6 ps, as in the base, since the
top's own paths do not change; power at TT is 160.11 mW (base 159.96 mW).
The project's own checks of the revision passed (``runs/own_checks.txt``,
part headed rev1): flat timing +23.5 ps setup at SS and +6.1 ps hold
at FF, the worst setup path now the new eviction select from a pending
row's set into another row's way inside each bank (base +50.0 ps); the
clock check, with bank 0's insertion delay at 299.6 ps against 300 ps
(base 298.7 ps) and every other target met; SLVT share (bank 2.5%) and IR
split; the four-state reset check; the scan shift through all 29 chains;
the bank's floorplan targets (48.9%); and ``make REV=rev1
check-revision-top`` with its spoilt case failing. ``signoff run
signoff/l4lb_bank.rev1.toml --release`` and the top's passed
(``runs/release_verdicts.txt``).

5. Release 1.1
==============

Release 1.1 gives the top a smaller outline (374.112 x 186.840 um) and
rebuilds the bank that the revision starts from identical to release
1.0's, so the ECO stage makes the same bank (155 cells added, setup
+35.5 ps, hold +12.8 ps). In the release 1.1 run (``make signoff`` of
commit 32ee215) the revision's top gave::

   SIGNOFF PASS l4lb_top.rev1: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +141.5 ps at SS, hold +6.0 ps at FF and 160.18 mW at TT. Its
``[frozen]`` table now holds the ports, netlist and clock tree to the
base top's routed netlist, which the sign-off accepts as a start; the
layout start that it refused in release 1.0 is no longer asked for. The
project's own checks of the revision passed: flat timing +23.5 ps setup at
SS and +6.1 ps hold at FF; the clock check with the banks' insertion delay
at 275.0 to 275.6 ps, partition offsets of -12.7 to +13.3 ps at SS and an
engine insertion delay of 406.7 ps; SLVT share and IR split; the
four-state reset check; the scan shift through all 29 chains; the bank's
outline against the base's, with 48.9% utilization as a figure; and
``make REV=rev1 check-revision-top``. Each spoilt case failed.

6. A hit inside a sweep step's window
=====================================

The revision's testbench patch adds a directed case for the last row of
the table in the Beihai-L4LB Design Specification, section 10.1, to the
``aging`` run (``window_eviction_round``). Set 0 of bank 2 and set 2 of
bank 3 are filled, made idle by one sweep and hit again, so that only ways
0 to 3 of the first set and way 0 of the second stay idle. The next sweep
is started on a predicted tick. Bank 2's step of set 0 reads the set one
cycle before four lookups of it: a hit on way 0, two misses, and a hit on
way 3, which together hold the step's write until the last one has
compared. The misses must pass over way 0, whose touch is queued, and take
ways 1 and 2, and the write must expire the old entries of those two ways
under their claims and keep ways 0 and 3. In bank 3, way 0 of set 2 is hit
one cycle before its step's write. Once aging has stopped, every entry of
bank 2's set must hit and a new flow must be refused, which shows that
the misses took the two lowest ways that no touch or claim held and left
no way free. The other ways of bank 3's set are hit, and a new flow must
then evict way 0, which the sweep marked idle after its hit. The case
also checks each bank's AGED count over the sweep (2 and 0) and that every
packet was accepted in its planned cycle.

Three faults put into a copy of the patched RTL each made the ``aging``
run fail in the simulator on the case's own checks. The first failing line
of the case was::

   evict_vector without ~way_touch_busy   window: way 0 of bank 2 set 0 inserted after the sweep, expected a hit
   highest evictable way taken            window: way 3 of bank 2 set 0 inserted after the sweep, expected a hit
   evict_vector without ~way_claimed      window: the first miss of bank 2 set 0 inserted after the sweep, expected a hit

The first two failed in the same way with the earlier eviction case taken
out of the run. ``make eco-function-rev1 eco-function-rev2`` then passed
on the bank and the top of both revisions in the sign-off's Verilator
runs, with the case in the ``aging`` run of each, and ``make
eco-mutants-rev1`` and ``make eco-mutants-rev2`` kept the revisions'
figures. Lines and branches are 99.4% and 99.2% covered, and the three
survivors of each draw are the AGED counter's bit 21, a hit-mask term of
the sweep write and the version-valid flag, as in the base::

   l4lb_bank.rev1   PASS  bench        15 of 15 items passed, 45 s
   l4lb_top.rev1    PASS  bench        16 of 16 items passed, 43 s
   l4lb_bank.rev2   PASS  bench        15 of 15 items passed, 48 s
   l4lb_top.rev2    PASS  bench        16 of 16 items passed, 45 s
   l4lb_bank.rev1   PASS  mutants      2 of 2 items passed, 268 s   (all 27 of 30, control 20 of 20)
   l4lb_bank.rev2   PASS  mutants      2 of 2 items passed, 265 s   (all 27 of 30, control 20 of 20)

The change moves the later hunks of revision 2's testbench patch by 187
lines, so that patch was written again with the same content, and both
patches apply with no offset.

7. Release 1.2: a change in metal
=================================

In release 1.2 the base bank holds spare cells (Beihai-L4LB Design
Specification, section 8.5) and a 200 ps setup reserve at SS into the
pending rows, the responses and the status read (section 9.9), and the
revision joins spares into its logic instead of adding cells. The stage
``make REV=rev1 eco-build`` starts from the base's routed bank of the
release 1.2 run (``make signoff`` of commit 1094b8e in an empty build
folder), and the figures below come from that run.

The hand edit of section 1 builds the second encoder, the "any way free"
tree and the six output multiplexers as before, 110 gates. The stage then
takes each gate from the free spare of its own kind nearest to the
placed cells that it joins, growing the patch out from them; a spare of
another drive counts 10 um farther and an RVT spare 40 um farther, so the
SLVT group at (23.3, 106.2) um serves first. A gate with no free spare of
its kind is mapped by synthesis onto the kinds still free. The patch is
then routed in metal, and hold is mended with spare buffers on the pins
that the change reaches, where needed. The stage's report
(``build/eco/rev1/l4lb_bank/eco.rpt``) reads::

   encoder: 50 gates, 6 outputs chosen, 110 cells in all
   Patch cells: 110 gates, 0 flops, 0 ties
   Gates on spares of their own kind: 109, left to map: 1 (AND4 1)
   Patch mapped onto spare kinds: 2 gates, 0 assigns
   Patch centre at (21.2, 106.0) um
   after the patch: setup 16.9 ps, hold 10.7 ps
   hold mended with 0 spare buffers on 2998 pins that the change reaches
   standard cells without spares        8392
   spares brought into use               111
   cells added                             0
   cells removed                           0
   cells moved                             0
   cells resized                           0
   spares, added and moved, at most      167
   nets routed again                     265

The setup and hold after the patch are the global-route estimate at SS
and FF against the period, without the base's reserve. The figures of the
base and of the revision are listed below.

============================== ============== ==============
Figure                         Base 1.2       Revision 1 1.2
============================== ============== ==============
spares in use (limit 167)      -              111
cells added / moved / resized  -              0 / 0 / 0
setup at SS (flow, routed)     +65.0 ps       +50.4 ps
setup at SS (sign-off)         +70.0 ps       +70.9 ps
hold at FF (sign-off)          +10.6 ps       +10.6 ps
compare stage at SS (flow)     +254.8 ps      +223.2 ps
power at TT (sign-off)         29.13 mW       29.17 mW
wire length (sign-off)         81,683 um      86,656 um
mutants caught (all, control)  90%, 100%      90%, 100%
============================== ============== ==============

The flow's setup is ``timing.rpt`` of the stage, both against the period
with the parasitics of the routed layout. The compare stage is
``runs/bank_compare_stage.txt`` (``make -f flow/flow.mk
record-compare-stage`` on the run's build folder), also without the
reserve, and keeps 123 ps more than its 100 ps target after the change.
The equivalence checker proved the routed netlist equal to the patched RTL
(``eco-equiv-rev1``, EQUIVALENT). ``signoff run
signoff/l4lb_bank.rev1.toml --record`` gave::

   PASS  slack        36 of 36 items passed, 68 s
   PASS  frozen       7 of 7 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  rtl          7 of 7 items passed, 259 s
   PASS  drc          3 of 3 items passed, 306 s
   PASS  mutants      2 of 2 items passed, 388 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS l4lb_bank.rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` table starts from the base's routed bank and keeps
ports, pins, pin order, outline, clock tree, placement and base layers,
each with 0 changes, and the goal ``eco_cells`` (cells added and moved)
is 0. ``make REV=rev1 check-spare-budget`` read 111 spares in use, 0
added and 0 moved, within 167, and failed on its spoilt case (168 in
use). ``make REV=rev1 mask-diff`` compared the revision's bank GDS with
the base's layer by layer: M2 to M6 and V1 to V5 differ, and every base
layer, V0 and M1 are the same; its spoilt case
(``tests/cases/mask_base_layer_changed``) failed on the gate layer. The revision's top gave::

   SIGNOFF PASS l4lb_top.rev1: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +76.1 ps at SS, hold +6.2 ps at FF and 160.61 mW at TT. The
project's own checks of the revision passed, and the spoilt cases of the
revision's own checks failed:
flat timing +48.7 ps setup at SS and +6.2 ps hold at FF, the same as the
base, since the revision's paths keep the base's reserve; the clock check
with the banks' insertion delay at 255.4 to 256.1 ps, offsets of -3.2 to
+18.7 ps at SS and an engine insertion delay of 389.0 ps; SLVT share and
IR split; the four-state reset check; the scan shift through all 29
chains; the bank's outline against the base's; and ``make REV=rev1
check-revision-top``. The spares that the revision brought into use are
drawn green in ``l4lb_bank_rev1_spares.png``, redrawn for release 1.3
(section 8).

8. Release 1.3
==============

The release 1.3 run (``make signoff`` of commit 35432e1) made the revision
again on the release 1.3 base, whose extra setup reserve stands only at
the endpoints that the revision's spares reach and whose recovery kept
the cells on the nets that the revision loads. The ECO brought 109
spares into use, all in the allocation group, within 168, and added,
moved, resized or removed no cell. The bank passed its sign-off with the
base layers kept and ``--release``, with setup +30.0 ps at SS and hold
+7.8 ps at FF; the top passed with +48.7 and +8.4 ps. Its largest loss at
the reserved endpoints was 249.0 ps against the 255 ps reserve
(``bank_spare_cones_release13.txt``), and its compare stage holds
+163.8 ps against the period. Its masks are M2 to M6 and V1 to V5, as in
release 1.2.

.. figure:: l4lb_bank_rev1_spares.png

   Revision 1's bank in the release 1.3 run: the 109 spares in use, all in
   the allocation group.

9. Failed or not checked
========================

The new case depends on the predicted start of the sweep. The window of
a step in an idle bank is two cycles wide, so a sweep that starts one
cycle later or two cycles earlier than predicted moves the run out of it.
The case then fails on its AGED count or on the hit of way 0 rather than
passing without the window, and it prints the position at which the
sweep was first seen (0 in the simulator and in Verilator). Only the
testbench patch changed, so neither revision's layout nor its full
sign-off was run again. In release 1.0 the revision's top had no
``[frozen]`` table, and bank 0's insertion delay met its target by 0.4 ps
only; both are settled in release 1.1 (section 5).
