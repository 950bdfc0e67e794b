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
cases. The plan was corrected after each review, and the corrections stand
in the Beihai-L4LB Design Specification and the Beihai-L4LB Interface
Specification.

1. Findings
===========

Every finding is listed below with the testbench run (selected by
``+test=NAME``), the model or the timing run that covers it.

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
     - ``+test=back_to_back`` (distances 1, 2 and 3 cycles, in NORMAL,
       PENDING and TRANSIT), bank pipeline model
   * - R2
     - The updating VIP carries one descriptor per cycle with 25% new flows.
       Every lookup read the three single-port filter macros and every miss
       then wrote a whole row, 1.25 accesses per macro per cycle. With no
       stall path, bits were lost, so a flow given the old version in
       PENDING took the current one in TRANSIT, or UPDATE_COMMIT waited
       without bound.
     - high
     - The filter is read at lookup time only in TRANSIT. In PENDING each
       miss queues a read-modify-write of its three rows, with forwarding
       between rows in flight. The pool withdraws ``lkp_ready`` as the queue
       fills, and UPDATE_COMMIT waits until it is empty.
     - ``+test=update_traffic`` (all traffic on the updating VIP through a
       whole update, throughput per phase, a refused-insert flow across
       UPDATE_COMMIT), version protocol model
   * - R3
     - Bank 0 receives a lookup every cycle. The engine waited eight cycles
       and then got two withdrawn cycles, one read-modify-write in ten or
       eleven cycles, shared with touches and sweep steps. The pending
       buffer filled after about 320 cycles, and the plan did not say what a
       miss does when it is full.
     - medium
     - The slot is forced after five waiting cycles, inserts go before
       touches and sweep steps, and ``req_ready`` falls when pending entries
       plus lookups in flight reach eight. A miss always finds a free entry.
     - ``+test=one_bank`` (all traffic to one bank at one miss per eight
       cycles, no loss, stall rate measured), bank pipeline model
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
       updates), version protocol model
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
       is stated in the specification for the customer's approval.
     - ``+test=back_to_back`` in the eviction revision (a hit and an
       eviction in one set on consecutive cycles), bank placed timing,
       compare stage slack
   * - R6
     - The time-base toggle is 1 when ``aging_rst_n`` pulses. It drops to 0,
       the core's edge detector counts a tick, and a sweep can start up to
       one tick early.
     - medium
     - The core also synchronizes ``aging_rst_n`` and ignores the toggle
       while it is low and for two cycles after it rises.
     - ``+test=aging_reset`` (``aging_rst_n`` pulsed in mid-traffic at both
       toggle values, sweep start times checked)
   * - R7
     - At SS in RVT, the macro's 240 ps, the 24-bit compares, the wire to
       the centre, the allocation and the fan-out to eight row-gate enables
       reach a gate enable at about 800 ps. That leaves about 35 ps of the
       100 ps kept for the eviction change.
     - medium
     - The row gates open from the next free row and a valid lookup, the
       compare drives only the D input of the valid bit, and the loop may
       use SLVT cells within the cap.
     - bank placed timing, compare stage slack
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
       refused while a flow of the old version is active), version protocol
       model
   * - C2
     - A client's first packet comes before its VIP's first configuration.
       It misses, gets no backend and is still inserted with version 0.
       After the first update its retries hit version 0, which is now the
       old and live version, read a member count of 0 and stay without a
       backend, while the retries keep the entry alive.
     - medium
     - Each VIP has a configured bit, set by its first UPDATE_COMMIT. Until
       then ``ver_discard`` frees the pending entry without write-back, and
       misses set no filter bits.
     - ``+test=update`` (a flow seen before its VIP's first configuration),
       version protocol model
   * - C3
     - A VIP is PENDING and a miss fills the filter queue. Four lookups
       already dispatched, one per bank and all misses of that VIP, need
       four places in four cycles, while the queue frees one place every two
       cycles. Filter writes are lost, and a refused-insert flow whose only
       record was the filter takes the current version after UPDATE_COMMIT.
     - high
     - ``lkp_ready`` falls when queued filter writes plus lookups in flight
       plus one reach the queue depth, so every dispatched lookup finds a
       place.
     - ``+test=update_traffic`` (dense bursts of PENDING misses over the
       four banks, no filter write lost)
   * - C4
     - Only the pool knows the current and old versions. With the same miss
       version and stored version, the bank cannot tell a live entry
       (NORMAL, current 1, old 0) from a stale one (PENDING, current 2,
       old 1), so it cannot withhold the touch of a stale hit.
     - medium
     - No change in the bank. With the rule of C1 no entry is stale when
       UPDATE_BEGIN is accepted, so the bank touches every idle hit and the
       pool still flags a stale hit.
     - ``+test=update``, ``+test=aging``, version protocol model
   * - C5
     - One insert per eight cycles in each bank means 50% new flows at one
       descriptor per cycle, but the workload used 25%. At 50% with the busy
       VIP in PENDING the filter receives 0.5 read-modify-writes per cycle
       against a capacity of exactly 0.5, which no planned run would show.
     - medium
     - The workload run measures 25% and 50% new flows, in NORMAL and with
       the busy VIP in PENDING. The 50% PENDING case saturates the
       single-port filter and is expected below 99%. It is measured and
       listed, and the 99% goal applies at 25%.
     - ``+test=workload``
