..
   ==========================================================================
   design_review.rst : findings of the plan's design reviews
   ==========================================================================

=============================
Beihai-L4LB Design Review
=============================

The plan was given, with the requirements, to reviewers who had no part in
it. Each reviewer hunted one kind of fault: ordinary operation, limits and
mode changes, and the budgets. They worked concrete cases through the plan
step by step, recomputed its budgets and reported only faults that they could
show with a failing case. A fault found by more than one reviewer appears
once. A second review read the plan and the requirements and added five
cases, and the filter change that answers C5 was reviewed the same way
(section 2), as was the plan for release 1.1 (section 3). The plan was corrected after each review, and the corrections stand
in the Beihai-L4LB Design Specification and the Beihai-L4LB Interface
Specification.

1. Findings
===========

Every finding is listed below with what covers it: a run of the testbench
(selected by ``+test=NAME``), the protocol model or the bank pipeline model
of the Beihai-L4LB Protocol Models, or the record Bank compare stage at
placement. Every testbench run checks each result against the testbench's
reference model. The figures are those of the sign-off run of the
testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two packets of a new flow arrive one cycle apart. The second compares
       in the cycle after the first allocates its pending entry, before the
       pool's version has reached the bank, and reads the version field left
       by the entry's previous user. It gets another version and backend
       with no flag, and a write-back in that window keeps the wrong version
       for the flow's life.
     - high
     - Each pending entry has a version-valid bit. A hit on an entry without
       it is reported as pending, and the pool gives that lookup its own
       miss version, which equals the first packet's because state changes
       drain the pipeline and the filter is not written in TRANSIT. No entry
       is written back before its version arrives.
     - ``+test=pipeline`` (pairs at distances 1, 2 and 3 cycles in NORMAL,
       PENDING and TRANSIT, 37, 35 and 34 pairs reached), bank pipeline
       model
   * - R2
     - The updating VIP carries one descriptor per cycle with 25% new flows.
       Every lookup read the three single-port filter macros and every miss
       then wrote a whole row, 1.25 accesses per macro per cycle. With no
       stall path, bits were lost, so a flow given the old version in
       PENDING took the current one in TRANSIT, or UPDATE_COMMIT waited
       without bound.
     - high
     - The filter is read at lookup time only in TRANSIT. In PENDING each
       miss queues a read-modify-write of its row (three rows before the fix
       of C5), with forwarding between rows in flight. The pool withdraws ``lkp_ready`` as the queue
       fills, and UPDATE_COMMIT waits until it is empty.
     - ``+test=transit`` (all traffic on the updating VIP through a whole
       update, 99.77% to 99.90% taken in each phase at 25% new flows, a
       refused-insert flow across UPDATE_COMMIT, a new flow whose three
       filter bits other flows' misses set, which takes the old version in
       TRANSIT, and one with two of its bits set, which takes the new one,
       24 refused-insert flows whose rows three back-to-back writes of their
       macro reach later, which keep the old version, and new flows in rows
       1 and 2 set before each of two clears an odd number of cycles apart,
       which take the new version), protocol model
   * - R3
     - Bank 0 receives a lookup every cycle. The engine waited eight cycles
       and then got two withdrawn cycles, one read-modify-write in ten or
       eleven cycles, shared with touches and sweep steps. The pending
       buffer filled after about 320 cycles, and the plan did not say what a
       miss does when it is full.
     - medium
     - After four blocked cycles the bank withdraws ``req_ready`` for two
       cycles, low-high-low before a read and low-low before a write, which
       frees the edges of one read-modify-write. Inserts go before touches
       and sweep steps, and ``req_ready`` falls when pending entries plus
       lookups in flight plus one reach eight. A miss always finds a free
       entry.
     - ``+test=onebank`` (every lookup to bank 0 at one miss in eight,
       79.98% taken, INSERTS checked), bank pipeline model
   * - R4
     - VIP 5 has current version 1 and old version 0, and flow F holds 0. A
       second update to 0 passed the parity check, so F's next hit returned a
       version that was current again and read the new pool row without a
       flag. Writing the next version's pool row before UPDATE_BEGIN also
       moved live flows of the old version, which share that row.
     - high
     - UPDATE_BEGIN needs the new version to differ from the old one and two
       whole sweeps since the last result of the old version. The rows of a
       version are written only while the VIP is PENDING with that version
       current, and other pool writes are refused.
     - ``+test=update`` (UPDATE_BEGIN refused with new equal to old and too
       soon after the last one, POOL_WRITE refused, a flow held across two
       updates), protocol model
   * - R5
     - Just after a sweep visits a full set, every surviving entry is idle.
       The eviction change then takes the lowest idle way whatever its
       traffic, even when a hit posted its touch one cycle earlier. The
       evicted flow's next packet misses and takes the current version with
       no flag.
     - high
     - Eviction is the customer's policy and stays. It may take only an idle
       way with no touch queued or in flight and no pending claim, which the
       base revision brings to the compare stage. The remaining consequence
       is stated in the specification for the customer's approval. The
       eviction revision is not built yet, and its test of a hit and an
       eviction in one set on consecutive cycles waits for it.
     - Bank compare stage at placement (+186.0 ps against the 100 ps kept
       for the change)
   * - R6
     - The time-base toggle is 1 when ``aging_rst_n`` pulses. It drops to 0,
       the core's edge detector counts a tick, and a sweep can start up to
       one tick early.
     - medium
     - The core also synchronizes the aging domain's synchronized reset and
       ignores the toggle while that copy is low and for two cycles after it
       rises. A divider wrap on the edge where the reset applies is
       cancelled with the reset.
     - ``+test=aging_reset`` (``aging_rst_n`` pulsed in mid-traffic at both
       toggle values, sweeps started at cycles 63,607 and 66,548 against
       63,587 and 66,538 expected), ``+test=reset`` (aging reset alone in
       mid-traffic)
   * - R7
     - At SS in RVT, the macro's 240 ps, the 24-bit compares, the wire to
       the centre, the allocation and the fan-out to eight row-gate enables
       reach a gate enable at about 800 ps. That leaves about 35 ps of the
       100 ps kept for the eviction change.
     - medium
     - The row gates open from the next free row and a valid lookup, and
       the compare drives only the D input of the valid bit. The hit vector
       selects the way's version without a priority chain, and the response
       version is the OR of the way's and the pending entry's versions.
     - Bank compare stage at placement (+186.0 ps)
   * - C1
     - Flow F sends packets without pause and its entry holds version 0.
       After updates to 1 and then to 2, F's hits are stale, flagged and not
       touched, so the entry is invalidated two sweeps later. F's next packet
       misses and is inserted with version 1 or 2 and no flag, which moves it
       to another backend in mid-connection.
     - high
     - The sweep count of a VIP is cleared by every result that carries its
       old version, and UPDATE_BEGIN needs a count of 3. An update therefore
       waits until no live entry holds the old version. The exception for
       flagged flows now covers SLOW_PATH results only.
     - ``+test=update`` (a flow held across two updates, UPDATE_BEGIN
       refused while a flow of the old version is active), protocol model
   * - C2
     - A client's first packet comes before its VIP's first configuration.
       It misses, gets no backend and is still inserted with version 0.
       After the first update its retries hit version 0, which is now the
       old and live version, read a member count of 0 and stay without a
       backend, while the retries keep the entry alive.
     - medium
     - Each VIP has a configured bit, set by its first UPDATE_COMMIT. Until
       then ``ver_discard`` frees the pending entry without write-back,
       misses set no filter bits, and results carry SLOW_PATH and
       NO_BACKEND.
     - ``+test=update`` (a flow seen before its VIP's first configuration),
       ``+test=pipeline`` (pairs of an unconfigured VIP), protocol model
   * - C3
     - A VIP is PENDING and a miss fills the filter queue. Four lookups
       already dispatched, one per bank and all misses of that VIP, need
       four places in four cycles, while the queue frees one place every two
       cycles. Filter writes are lost, and a refused-insert flow whose only
       record was the filter takes the current version after UPDATE_COMMIT.
     - high
     - The queue holds 16 writes, and ``lkp_ready`` falls when queued filter
       writes, lookups in flight and the packets that the registered ready
       can still admit would exceed it, so every dispatched lookup finds a
       place.
     - ``+test=transit`` (100% new flows on the VIP in PENDING, 75.67%
       taken, its flows then checked in TRANSIT)
   * - C4
     - Only the pool knows the current and old versions. With the same miss
       version and stored version, the bank cannot tell a live entry
       (NORMAL, current 1, old 0) from a stale one (PENDING, current 2,
       old 1), so it cannot withhold the touch of a stale hit.
     - medium
     - No change in the bank. With the rule of C1 no entry is stale when
       UPDATE_BEGIN is accepted, so the bank touches every idle hit and the
       pool still flags a stale hit.
     - ``+test=update``, ``+test=aging``, protocol model
   * - C5
     - One insert per eight cycles in each bank means 50% new flows at one
       descriptor per cycle, but the workload used 25%. At 50% with the busy
       VIP in PENDING the filter receives 0.5 read-modify-writes per cycle
       against a capacity of exactly 0.5, which no planned run would show.
     - medium
     - A flow's three filter bits lie in one row of one macro, and each macro
       has its own engine (Beihai-L4LB Design Specification, section 4.3).
       The workload run measures 25% and 50% new flows, in NORMAL and with
       the busy VIP in PENDING, and fails when any of them is below 99%.
     - ``+test=workload`` (99.95% at 25%, 99.53% at 50% in NORMAL, 99.88%
       at 50% in PENDING)

2. Review of the filter change
==============================

The change that answers C5 puts a flow's three filter bits in one row of one
macro and gives each macro its own engine. It was given, with the
requirements and the specification, to a reviewer who had no part in it,
who worked cases through a cycle model of the queue and the engines and
computed the false-positive rates. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 44 10 38

   * - Case
     - Failing case or result
     - Severity
     - Fix
   * - F1
     - The plan said the three engines set up to three writes every two
       cycles. An in-order queue that lets only its head leave serves about
       0.75 writes per cycle (0.97 if up to three could leave at once), and
       0.5 when every write falls in one macro.
     - low
     - Section 4.3 of the specification states the head-only rule and the
       rates. At 0.5 misses per cycle the model accepts more than 99.99% of
       the packets, and the queue peaks at 7 of 16.
   * - F2
     - The throughput section and the memory tables still described three
       separate filter indices and one merge register.
     - low
     - Sections 6, 7.5 and 9.8 of the specification were corrected.
   * - F3
     - Because the three bits share one 64-bit row, false positives are more
       frequent: 7.7e-4 against 2.2e-4 after 1,024 PENDING misses, 1.5%
       against 1.1% after 4,096. A flow that tests as set keeps the old
       version for its whole life and still sees one version.
     - low
     - Stated in section 4.3 of the specification. ``+test=transit`` builds
       such a flow and checks that it takes the old version.

No fault was found in the forwarding between a read and a write in flight
to the same row, in writes to one row of different macros, in lookups during
PENDING, in the clear after UPDATE_END, in an UPDATE_COMMIT with writes
queued, or in the bias of a value mod 3 (86, 85 and 85 of 256 values).

3. Review of the release 1.1 plan
=================================

The plan for release 1.1, a smaller top outline with the partitions and
both revisions unchanged, was read against the requirements and the
release 1.0 records for faults against the budgets and between the parts,
and corrected before any layout work. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - At 2:1 on the 0.27 um and 0.864 um grids, a die of 68,000 um2 allows
       a spine of at most 11.34 um (42 rows, against 80). About 390 nets
       cross the spine under bank 1, and the partitions' south pins and the
       north-south M7 leave the spine as the only east-west path. 11.34 um
       gives about 236 M4 and 150 M6 tracks.
     - high
     - The goal is 70,000 um2 at 2:1, a spine of about 14 um, and the spine
       is sized from the measured cut demand with a stated margin before
       anything is routed (Beihai-L4LB Design Specification, section 8.1).
     - record Top spine demand
   * - D2
     - The bank's setup slack fell from +66.6 to +47.2 ps with the leaf
       re-stitch and the 8 ps hold margin, in scripts that every level
       shares. Changing them rebuilds the bank that both revisions start
       from, with limits and exception lists tied to it.
     - high
     - The cause is traced and recorded only. No bank or shared flow script
       changes in release 1.1, and the release 1.1 run rebuilds the bank and
       the pool identical to release 1.0's.
     - record Bank setup slack after the re-stitch, release 1.1 run
   * - D3
     - The revision tops' pending row for the frozen parts was to be
       dropped untested. Sign-off takes a netlist as start for ports,
       netlist, clock tree and logic, which had never been tried.
     - medium
     - The base top's routed netlist is the start of each revision top's
       frozen table. The row was dropped only after that check passed.
     - sign-off ``frozen`` of both revision tops
   * - D4
     - The clock item started from an old figure: the 95 ps lag of banks 0,
       2 and 3 predates the root delay chain, and release 1.0 measures -21.3
       to +5.6 ps. The top controls only the edge at a partition's clock
       pin, about 18 ps of bank 0's 298.7 ps.
     - medium
     - The top is asked for 5 ps of insertion-delay margin at every
       partition after revision 2, through the driver and wire at the clock
       pin, with the engine insertion delay as the measure (Beihai-L4LB
       Design Specification, section 7.1).
     - ``make clock-tree``, base and revisions
   * - D5
     - The M5 straps start 1.38 um from the west edge every 5.4 um, so the
       east clearance is (W - 1.38) mod 5.4. At 368.928 um the last pair
       lies over the M4 result pins, the end-of-line fault that the west
       edge met in an early top run.
     - medium
     - The M5 pairs are centred on the die with at least 1.38 um to either
       edge. At 374.112 um both edges keep 3.3 um.
     - sign-off ``drc`` of the top

4. Review of the release 1.2 plan
=================================

The plan for release 1.2, spare cells at every level and both revisions as
changes in metal, was read against the requirements and the release 1.1
project for breaks against budgets, limits, error cases and mode changes.
The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Revision 1 came out at -25.0 ps after its hand edit with its new
       gates made SLVT, and met setup only by resizing its own cells.
       Revision 2 needed 36 new buffers and resizing. A change in metal can
       neither resize nor change a threshold voltage, a mix from the bank's
       histogram is almost all RVT and LVT, and the compare stage's reserve
       starts at the macros' read data, not at the pending rows.
     - high
     - Both revisions were mapped onto a trial base with spares and timed
       at SS and FF before the mix was fixed. Their mappings set two SLVT
       groups by the allocation and status logic, and the base keeps a
       200 ps setup reserve at SS into the pending rows, the responses and
       the status read (Beihai-L4LB Design Specification, sections 8.5 and
       9.9).
     - record Spare cells, section 1; sign-off ``slack`` of both revision
       banks
   * - E2
     - The revisions' goal ``cells_added + cells_moved`` reads 0 when every
       gate is a spare, so the 2% limit would pass unchecked. An inverting
       mix takes two cells for each non-inverting gate, and a histogram mix
       holds too few buffers.
     - high
     - The ECO report counts the spares brought into use, and the project's
       own check holds them, with any cell added or moved, to 2% of the
       bank's cells without spares. The mix holds AND, OR, AO and OA gates
       and buffers of two drives.
     - ``make check-spare-budget`` and its spoilt case
   * - E3
     - Spare flops with a tied clock fall outside the scan chains, the
       re-stitch takes only flops clocked by ``clk``, and hanging a spare on
       a frozen leaf later needs an ``except`` entry that also takes it out
       of the base-layer check.
     - medium
     - Spare flops are clocked from the clock port's net before the tree is
       built, take ``scan_en`` and stand in the chains with only D tied. A
       revision changes only D and the output's loads.
     - ``make scan-shift``; sign-off ``frozen`` of both revision banks
   * - E4
     - Revision 2 starts from revision 1's routed bank. Had revision 1 fallen
       back to an ECO that adds cells, revision 2 would pass its base-layer
       check against a bank whose base layers differ from the release's.
     - medium
     - Both revisions' frozen tables hold ``base_layers`` against the
       release 1.2 base's routed bank.
     - sign-off ``frozen`` of both revision banks; ``make mask-diff``
   * - E5
     - The spine holds about 6,760 of the top's cells. A cell under the pool
       lies about 130 um from either strip, so a change there needs long
       wire in the only east-west path.
     - medium
     - Islands also stand in a line along the spine's south rows and below
       the south end of each channel, inside the 70,000 um2 outline.
     - record Spare cells, section 2; sign-off of the top

5. Review of the release 1.3 plan
=================================

The plan for release 1.3, recovery of the area and power that release 1.2
spent and the causes of its falls, was read against the requirements and
the release 1.2 figures for breaks against budgets, corners, modes and the
two revisions. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The reserve is sized on release 1.2's drivers, which recovery then
       returns to RVT and small drives. About 4 fF of added wire and spare
       input costs about 35 ps on an RVT x1 driver against about 5 ps on
       an SLVT x4, so a reserve of the measured loss misses by about 30 ps
       a driver.
     - high
     - Recovery keeps every cell on a net that either revision loads or
       routes again, from the revisions' ECO reports, and gives each
       listed driver back its release 1.2 cell. The repairs add no buffer
       on those nets. The margin of 30 ps is derived in the specification,
       and revision 2's loss is taken from the base.
     - ``flow/l4lb_bank/revision_nets.txt``; recovery's report (no kept
       cell changed); sign-off of both revision banks at SS
   * - F2
     - Early clock leaves at the ingress registers gain hold at the inputs
       but lose as much on every path that those registers launch, and
       widen the skew at the port registers.
     - medium
     - The leaves stay and the minimum input delay stays 0. The inputs
       are mended with the library's hold cells.
     - ``make hold-classes``; ``make clock-tree``; sign-off ``slack`` of
       the top in both modes
   * - F3
     - The top's power figure holds the whole engine, so a cut in the
       banks would hide a rise in the top's own cells.
     - medium
     - Power and cell area are given and held per level for the level's
       own cells, without partitions and macros, split by group.
     - ``make own-power``; ``make check-targets`` and its spoilt case
   * - F4
     - A reserve kept only at the endpoints of the release 1.2 mapping
       leaves another compare-stage endpoint with only recovery's margin
       while the eviction policy awaits approval.
     - medium
     - Every other compare-stage endpoint keeps the 100 ps of section 9.4
       of the specification in the layout's constraints.
     - ``runs/bank_compare_stage.txt`` of the base and both revisions

6. Open points
==============

Every finding is closed by its fix and its runs. R5 is covered by the
revision 1 bench cases of the Beihai-L4LB Design Specification, section
10.4, the sweep-window case among them.
