..
   ==========================================================================
   spare_cells.rst : spare cells, and both revisions laid onto them
   ==========================================================================

============
Spare cells
============

Release 1.2 gives every level spare cells in its base layout and makes both
revisions again as changes in metal (Beihai-L4LB Design Specification,
sections 8.5, 9.9 and 10.4). This record gives the trial that fixed the mix
and the reserve, the figures of each level, and the revisions laid onto the
spares.

1. Trial base
=============

Before the mix was fixed, both revisions were mapped onto trial bases of
the bank with spares, each built from the frozen RTL by the flow as it then
stood, and each ECO was timed on the global-route estimate at SS (setup)
and FF (hold). A run is one ``make eco-layout-rev1`` (or the scratch target
``eco-layout-dev`` on the same start) and, where given, ``eco-layout-rev2``
on its result. The trials are listed below in the order they were run.

=== ==================================================== ========= ========== =========
No. Trial base and ECO                                   Revision  Revision 2 Spares in
                                                         1 setup   setup      use (rev1
                                                         (ps)      (ps)       / rev2)
=== ==================================================== ========= ========== =========
1   21 islands of the histogram mix, no reserve. The     no result -          -
    patch mapped by synthesis onto the islands' kinds
    needs 34 OR3 against 21
2   17 islands and two groups whose tie nets repair had  -2,176.9  -          116 / -
    buffered, so that only the islands served: the
    mapped encoder spread over the whole strip
3   tie nets held by dont_touch, groups with the hand    -409.1    -          107 / -
    edit's kinds, each gate on the nearest spare of its
    own kind
4   the same, SLVT spares counted 20 um nearer            -98.3     -          107 / -
5   120 ps reserve into the pending rows and the status  +19.6     +21.6      106 / 67
    read, groups at the centres of the mapped patches
6   responses in the reserve, islands at 16.8 um, one    +2.5      -          110 / -
    more AND4
7   the mended scan re-stitch (record Bank setup slack   -170.9    -171.1     106 / 67
    after the re-stitch, section 8), reserve 160 ps
8   gates taken in order of placed neighbours, SLVT      -92.8     -          106 / -
    40 um nearer
9   multiplexers on AO22x2, as the hand edit draws them, -68.2     -          107 / -
    spares of the same drive 10 um nearer
10  reserve 260 ps: repair rebuilt the allocation gates, no result -          -
    and the hand edit no longer finds them (FLW-0082)
11  reserve 200 ps, groups with the drives of the        +16.9     +16.9      111 / 67
    change's cells and two or three more of each kind
=== ==================================================== ========= ========== =========

Hold at FF after the patch was +8.1 to +10.9 ps in every trial that
reached it, above the 8 ps margin, so no spare buffer was needed for hold.
In trial 7 the revision 2 figure is the revision 1 path that it inherits.

The trials showed three causes. A copy of the allocation encoder built from
spares is as deep as the kept one, so each rows' distance between its gates
adds wire delay that the kept encoder, placed by the flow, does not have. The
copy also loads the nets it shares with the kept encoder, which slows the
base path itself. A spare that stands in an island 20 um away from its
group costs 80 to 100 ps on its path. The mix was therefore fixed as
follows.

- Two SLVT groups stand at the centres of the mapped patches, (23.3, 106.2)
  um for the allocation and (23.7, 34.0) um for the status read, with the
  kinds and drives that trial 11 took and two or three more of each.
- The ECO takes a gate's spare by distance, with an RVT spare counted 40 um
  farther and one of another drive 10 um farther, growing the patch out
  from the placed cells that it joins.
- The base bank keeps a 200 ps setup reserve at SS into the pending rows,
  the responses and the status read (section 9.9 of the specification).
  Trial 10 showed that a larger reserve changes the base enough to break
  the revision's hand edit.

The bank's sign-off of trial 11's base gave setup +70.0 ps at SS and hold
+10.6 ps at FF, and revision 1's bank on it gave setup +70.9 ps, hold
+10.6 ps and a passing ``frozen`` check with ``base_layers`` (``signoff
run`` without ``--record``, so only the record check failed, on figures
against release 1.1's). The equivalence checker proved revision 2's routed
netlist equal to its patched RTL only once the nine flops that stand on
spares were named back by their registers (``spare_flops.txt``); without
that it found no relation between the registers and ended undecided.

2. Base levels
==============

The figures below come from the release 1.2 run (``make signoff
SIGNOFF_FLAGS=--record`` of commit 1094b8e in an empty build folder): the
placement step's ``spares.rpt`` (cells, densities, farthest spare), the
router's logs and the sign-off of each level (``*_signoff.txt`` and
``signoff.csv``). The density is the placed standard-cell area over the
rows' area, without and with the spares. None of the sign-off's checks
needed a setting for the spares: the base configurations are those of
release 1.1, and ``equiv``, ``rtl`` and ``structure`` pass with the spares'
outputs unloaded.

=============================== ============ ============ ============
Figure                          l4lb_bank    l4lb_pool    l4lb_top
=============================== ============ ============ ============
design cells at placement       7,678        15,633       14,758
islands and groups              10 + 2       27           31
spare gates and flops           396          324          372
tie cells of the spares         38           27           31
spares over design cells        5.65%        2.25%        2.73%
density without spares          63.4%        63.2%        12.4%
density with spares             66.3%        64.5%        12.7%
farthest spare of an island's   16.2 um      15.2 um      38.3 um
kind (``spares.rpt``)
global-route overflow (tracks   8 / 8 / 0    1 / 1 / 0    609 / 531 /
/ gcell edges / edges short)                              3
detailed-route violations       0            0            0
setup at SS (sign-off)          +70.0 ps     +49.6 ps     +76.1 ps
hold at FF (sign-off)           +10.6 ps     +9.9 ps      +6.2 ps
release 1.1: setup, hold        +47.2 ps,    +46.0 ps,    +141.5 ps,
                                +12.8 ps     +9.6 ps      +6.0 ps
routed cells, tie cells aside   8,788        16,819       19,188
=============================== ============ ============ ============

The spares by cell are listed below. The bank's islands hold 10 of each
RVT cell and 20 of the INVx2 and AND2x2 and 30 SDFHx1 flops; its two
groups hold all of its SLVT spares. Each island of the pool and of the
top holds its level's mix of section 8.5 of the specification (12 cells
and a tie cell).

===================== ================================================================
Level                 Spare cells (count)
===================== ================================================================
bank, islands (RVT)   INVx2 20, AND2x2 20, SDFHx1 30, AO32x1 10, OR2x2 10, AND3x1 10,
                      OR3x1 10, AO21x1 10, OA21x2 10, AO22x1 10, NAND2x1 10, NOR2x1 10,
                      XOR2x1 10, BUFx2 10, BUFx4 10; TIELOx1 38 for islands and groups
bank, groups (SLVT)   INVx2 26, INVx4 2, NAND2x1 23, NAND2x2 2, NAND3x1 5, NOR2x1 2,
                      NOR3x1 3, AND2x2 16, AND3x1 11, AND3x2 2, AND4x1 5, OR2x2 7,
                      OR3x1 7, OR4x1 11, OR5x1 12, AO21x1 1, AO21x2 3, AO22x2 8,
                      AO221x1 6, AO32x1 8, AO331x1 3, AO332x1 11, AOI21x1 2, OAI21x1 1,
                      OA21x2 6, OA211x2 2, OA33x2 2, XOR2x1 2, BUFx2 4, BUFx4 4,
                      SDFHx1 9
pool (RVT)            INVx2 81, SDFHx1 81, AO32x1 27, AND2x2 27, NOR2x1 27, OA21x2 27,
                      BUFx2 27, BUFx4 27, TIELOx1 27
top (RVT)             BUFx2 62, BUFx4 31, SDFHx1 93, INVx2 62, AO32x1 31, XOR2x1 31,
                      AND2x2 31, OA21x2 31, TIELOx1 31
===================== ================================================================

The bank's spares are 5.65% of its design cells at placement and 4.9% of
its routed cells, since the repair after placement adds buffers. The
pool's and the top's are 2.1% of their routed cells.

Each level's spares are drawn over its floorplan in ``runs/<level>_spares.png``
(``make -f flow/flow.mk record-route-<level>``, by
``scripts/spares_map.py`` from the routed DEF): the level's own cells as grey
points, macros and partitions shaded, free gates red, free SLVT gates
orange, free flops blue, tie cells black, and spares in use green.

.. figure:: l4lb_bank_spares.png

   The bank: ten islands in the column between the macros, and the
   allocation group (upper) and the status group (lower) in SLVT.

.. figure:: l4lb_pool_spares.png

   The pool: 27 islands on a grid of 10.0 x 14.0 um in the rows between
   its macros.

.. figure:: l4lb_top_spares.png

   The top: 16 islands in the two strips, 9 along the spine's south rows
   and 6 below the south ends of the channels.

3. Revisions on the spares
==========================

Both revisions were made on the bank of the release 1.2 run by their ECO
stages, revision 1 on the base's routed bank and revision 2 on revision
1's (records Revision 1: eviction ECO, section 7, and Revision 2:
refused-insert telemetry, section 6). The figures below come from the
stages' reports, ``make REV=<rev> check-spare-budget``, ``make REV=<rev>
mask-diff`` and the sign-off of each revision's bank and top in that run.

=================================== ================ ================
Figure                              Revision 1       Revision 2
=================================== ================ ================
gates and flops of the patch        110 gates        58 gates, 9 flops
on spares of their own kind         109              all
mapped again onto free kinds        1 (AND4 into 2)  0
spares brought into use             111              67
limit (2% of 8,392 cells)           167              167
cells added / moved / resized       0 / 0 / 0        0 / 0 / 0
gates left unused                   0                13
spare buffers for hold              0                0
setup at SS, global-route estimate  +16.9 ps         +16.9 ps
hold at FF, global-route estimate   +10.7 ps         +10.9 ps
sign-off setup at SS / hold at FF   +70.9 / +10.6 ps +63.2 / +10.7 ps
``frozen`` with ``base_layers``     PASS, 0 changes  PASS, 0 changes
masks that differ from the base     M2 to M6,        M2 to M6,
                                    V1 to V5         V1 to V5
=================================== ================ ================

Of revision 1's 111 spares in use, 109 stand in the allocation group,
one in the status group and one (an RVT gate) in an island. Of revision
2's 67, 66 stand in the status group, the nine flops among them, and one
in an island. The pictures show the spares in use in green.

.. figure:: l4lb_bank_rev1_spares.png

   Revision 1's bank.

.. figure:: l4lb_bank_rev2_spares.png

   Revision 2's bank, with revision 1's spares in use as well.

4. Not checked
==============

The trial of section 1 timed the revisions on the global-route estimate
only; the sign-off figures are of the release 1.2 run. The farthest spare
of a kind is measured to the islands' kinds; a change of another kind
than these in the bank would have to be mapped onto them, which was not
tried. A third change after revision 2 was not mapped, so how many of the
bank's spares are left in the right places for one is not known beyond
the counts of free spares in revision 2's report. The top's and the
pool's spares are placed and signed off but no change was mapped onto
them, so their mix and pitch rest on the histogram and the distance
figures only. The spare flops' scan links were not timed apart from the
level's own hold figures.
