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
``make REV=rev1 eco-build`` applied it to the routed bank of the closing
run (``make signoff`` of commit ``64642d9``), with the scripts of commit
``3e018b6``.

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

``signoff run signoff/l4lb_bank.rev1.toml --record`` gave::

   PASS  frozen       6 of 6 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  slack        36 of 36 items passed, 187 s
   PASS  rtl          7 of 7 items passed, 320 s
   PASS  drc          3 of 3 items passed, 834 s
   PASS  mutants      2 of 2 items passed, 925 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS l4lb_bank.rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` table starts from the base's routed bank and keeps ports,
pins, pin order, outline, clock tree and the placement of every cell; the
revision adds no flop and removes no cell, so its ``except`` list is empty.

4. Failed or not checked
========================

The revision's top (``signoff/l4lb_top.rev1.toml``) has no ``[frozen]``
table, because the sign-off refuses a start that is the layout itself, and
the top's routed database is the base's unchanged.
``make REV=rev1 check-revision-top`` stands in for it (section 4 of the
README). The top's run and the project's own checks on the revision are in
the README's table of the revisions.

The revision's top run (``signoff run signoff/l4lb_top.rev1.toml``, on the
base's routed top with this revision's bank views and GDS) had passed 26
checks, none failed, when the session ended; drc, levels and goals had not
finished. The project's own checks of the revision on the flat hierarchy
(flat timing, clock tree, SLVT share and IR split, the top's scan shift)
need that run and were not run. The bank's floorplan targets, the
four-state reset check and the bank's scan shift passed.
