..
   ==========================================================================
   release14_reset_entry.rst : reset entry and the bank's new netlist
   ==========================================================================

===========================================
Release 1.4: reset entry and its new layout
===========================================

Release 1.4 changes the RTL of all three levels so that no ready output is
high on the edge at which the logic behind it takes the core reset, puts
back two RTL assertions, and times the macros at their 10% derate in the
flat timing. The bank's netlist changed with its reset term, and both
revisions and two flow inputs that named its nets had to follow. This
record covers the flow builds and ECO trials of this session (runs 96 to
103 of the run table). The figures of the chosen layout are those of the
release 1.4 run, in the README.

1. Ready outputs at reset entry
===============================

With rst_n falling just after rising edge E0, the core reset's
synchronizer takes it on E1 and E2, and every top register that uses the
synchronized reset is reset on E3. ``desc_ready`` was a flop cleared by
that reset on E3 too, so it was high in the cycle before E3 and a
descriptor offered then was taken on the very edge that reset the ingress
register. The bank's ``req_ready`` and the pool's ``lkp_ready`` had the same
form: each partition registers its reset input once and resets its logic
and its ready flop from that register on E4.

The fix gates the ingress's ready flop with the synchronized reset, so
``desc_ready`` is low from just after E2, and clears each partition's
ready flop from its reset input as well, one edge before its reset
register acts. No synchronizer's first stage is read by other logic.

The reset run of the testbench now offers a descriptor on every cycle
across 20 falls of rst_n at different points of the traffic and fails when
one is taken on E3 or later. On the RTL before the fix (the three files of
commit 385ccd2 in a scratch copy) the run failed, with 11 of the 20 cases
taking a descriptor on E3::

   BENCH ERROR: cycle 2: desc_ready not low in reset
   BENCH ERROR: cycle 8117: reset entry lookup +0: descriptor taken on E3
   INFO: reset entry lookup +0: desc_valid 0, desc_ready 1 on E0, taken on E1 E2 E3, 0 results in reset
   BENCH FAIL

On the fixed RTL all 12 runs pass in the four-state simulator and in the
sign-off's bench check.

2. Assertions
=============

``member_write_alone`` (pool) and ``pool_out_in_step`` (top) are back,
each held off until a reset has been seen by a flag that starts at 0. The
top's flag waits one edge more, since the pool takes the reset an edge
after the top. ``make test-assertions`` runs
each on a seeded fault in a scratch copy (MEMBER_GAP 8 to 6; the pool's
result chain one stage short), in four states and from a random two-state
start, and requires its message; the unpatched RTL must pass the same
runs. With the reset wait taken out of both assertions in a scratch copy,
``pool_out_in_step`` fired on the first edge from a random start in 8 of 40
seeds.

3. Macro derates in the flat timing
===================================

The flat timing read the top's constraints alone, whose 5% derate then
applied to the 22 macros. It now reads ``constraints/l4lb_macros.sdc``
after them and measures each macro's clock-to-output delay against the
same delay with every derate taken off. On the flow's layouts the check
read 1.100 and 0.900 on all 22 macros, and with the file left out it
failed with ``22 of 22 macros under 10%``.

4. The bank's new netlist
=========================

Synthesis of the bank with its new reset term gave 7,068 cells against
7,093, with every synthesis net renumbered. Three flow inputs still named
release 1.2's nets, and each failed on it in turn.

- ``flow/l4lb_bank/revision_nets.txt``: recovery gives each listed driver
  back its listed cell. On the new netlist 148 of the listed names were
  cells of other functions, and the first build swapped them, which the
  patch check of the revisions showed. A listed driver is now restored only
  where its cell has the listed function (4 restored, 144 left in that
  build), and the list was taken again from both revisions' ECO reports of
  the first build on the new netlist. Its record target printed the
  register count in place of each way's not-free term, so the 16 terms were
  never listed; they are now.
- Revision 1's hand edit: repair had cloned gates after some allocation
  gates, and the encoder read partial terms between an allocation gate and
  its not-free term. The copy over the not-free terms left 35 to 43 of the
  43 allocation endpoints unlike the revision's netlist. Their signatures
  agreed on all 768 patterns, but their supports lacked the idle bits of
  some ways, so the copy missed those ways when none is free. The edit now
  copies every gate from each way's allocation gate to the gates that drive
  registers, with valid read as ~(valid & idle).
- The generic patch joined kept cells anew that logic which stays also
  read, and the patch check found ``rsp_hit``, ``rsp_pending`` and
  ``rsp_version`` unlike the netlist. Such a cell is now built anew. The
  spare mapping used the ECO's net counter as a loop variable, so a mapped
  patch could name a new net as an old one (ODB-0440 in revision 2). The
  metal-only removal of a dead cell tied its inputs to a dont_touch spare
  tie, which the router refused (ODB-0373).

The ECO trials of revision 1 on the first two builds are listed below.

============================================ ========= ========= ============
Edit and patch                               Endpoints Patch     Result
                                             unlike    gates
============================================ ========= ========= ============
copy over the not-free terms, kept cells     43        -         8 response
joined anew                                                      endpoints
                                                                 unlike
as above, shared kept cells built anew       43        328       no spare
                                                                 kinds left
terms with their clones and complements      35        445       no spare
                                                                 kinds left
copy from the allocation gates               0         129       setup
                                                                 -250.1 ps
                                                                 after the
                                                                 patch
============================================ ========= ========= ============

The last patch spilled from the bank's SLVT group by the way allocation to
RVT spares across the bank: its critical path ran through seven spare
gates, three of them RVT, with up to 21 fF of wire each. The group now
holds the kinds that the patch takes on the new netlist (161 cells, 18
more). With the list taken again and the group resized, revision 1's patch
is 107 cells, all on spares of their own kind, setup after the patch is
+18.5 ps and the flow's routed figure is +32.7 ps; revision 2's is +16.9
ps after the patch and +33.7 ps routed.

5. First release run
====================

The first release run of the new netlists (``make signoff
SIGNOFF_FLAGS=--record`` of commit 4c9e02f in an empty build folder, runs
104 and 105) signed off the base's three levels and revision 1's bank and
top, and failed two ways.

- The clock target: bank 0 stood +29.9 ps from the top's registers at SS
  in the base and +30.6 ps in revision 1 (+30.1 ps at FF), over the 30 ps
  limit. At the tree the top's registers had been estimated 8.7 ps earlier
  than they came after routing, against about 18 ps before, and bank 0's
  trunk, already the largest buffer, landed 6.3 ps past its aim. The
  partitions now aim 25 ps after the top's registers. A flow build put them
  +3.0 to +19.6 ps from the top's registers (flat clock report on the
  flow's parasitics), with flat hold at FF +7.9 ps (run 106). Through the
  partitions' ports, flat hold at FF had 32.6 ps (pool) to 102.4 ps (bank 0)
  in that run, so the earlier banks are no hold risk.
- Revision 2's bank failed the electrical check: its patch joined a spare
  of the telemetry group to a full adder's SN output 50 um away, and both
  loads of that net saw 496 ps of slew at SS against 320 ps. The ECO now
  moves the loads that a change adds to a net of the base behind the free
  spare buffer nearest to the net's driver when the net breaks its slew
  limit after the patch. Revision 2 took one such buffer (73 spares in use),
  and its bank's electrical, slack, frozen and equivalence checks passed.

The release 1.4 run is the second release run, of commit 7f941d0 (runs 107
to 113), whose figures the README gives. In it the partitions stood +2.9
to +16.8 ps from the top's registers at SS, the top's hold cells and
buffers fell from 824 to 630, and every configuration signed off. The
revisions lost up to 265.3 ps at the endpoints behind their spares, 10.3
ps beyond the 255 ps reserve, and still met setup at SS by +50.6 and
+47.6 ps (``bank_spare_cones_release14.txt``).
