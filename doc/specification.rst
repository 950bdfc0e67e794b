..
   ==========================================================================
   specification.rst : design specification of the connection engine
   ==========================================================================

==================================
Beihai-L4LB Design Specification
==================================

Beihai-L4LB is the stateful layer-4 connection engine of one switch
pipeline. It maps each descriptor to a backend address and keeps that choice
for the life of the flow. The engine is built in ASAP7 at 1.0 GHz as three
sign-off levels: the top ``l4lb_top``, four copies of the hardened partition
``l4lb_bank`` and one hardened partition ``l4lb_pool``. Ports, packet and
result formats, status registers and the cycle timing of the partition
interfaces are defined in the Beihai-L4LB Interface Specification, and are
not repeated here.

1. Function
===========

1.1 Normal operation
--------------------

A packet enters on the 384-bit descriptor stream on the west edge of the
top. The top hashes the 5-tuple in two cycles and dispatches the packet in
one slot to the pool, and a lookup also to the bank that the hash selects.
The bank reads the set, compares the digest with every way and with its
pending entries, and answers two cycles later. On a miss it allocates a
pending entry, which the pool's miss version completes one cycle after the
answer. The pool decides the version of the packet, reads the pool table and
the member table, and returns the backend address seven cycles after the
bank's answer. The top merges the bank's flags with the pool's result and
writes the result into its FIFO, from which it leaves on the east edge.

Every packet takes one slot and produces one result, in acceptance order.
After dispatch nothing stalls, so without contention ``res_valid`` rises 13
cycles after the packet is accepted. The front end stops at dispatch when the
addressed bank, the pool or the result FIFO cannot take the packet.

1.2 Updates
-----------

A VIP moves to a new version by the sequence UPDATE_BEGIN, POOL_WRITE of the
new version's rows, UPDATE_COMMIT and UPDATE_END. During PENDING a miss
keeps the old version and sets its three filter bits. During TRANSIT a miss
whose three bits are all set keeps the old version and any other miss takes
the current one. UPDATE_END returns the VIP to NORMAL and clears the filter
in 256 cycles. Only one VIP is in an update at a time.

UPDATE_BEGIN is accepted only when the VIP's sweep count is 3, that is when
two whole sweeps have run since the last result that carried the VIP's old
version. An entry that holds the old version and is still hit therefore
blocks the next update, and the host retries after a refusal. With aging
stopped the count does not rise, so a VIP is updated a second time only
while aging runs. This rule keeps an entry from outliving its version, so a
live flow never meets a version that has been reused and a stale hit does
not occur in normal operation. The pool still flags one if it is seen.

No flow sees two versions unless one of its results carries SLOW_PATH or
its entry was made by a packet of another VIP (Beihai-L4LB Interface
Specification, section 4.2). A refused insert keeps the flow out of the
table, so its packets take the miss version of each moment. These results
are flagged, and the slow path owns such flows. The results of a VIP that
has not yet been configured also carry SLOW_PATH.

1.3 Aging
---------

Every entry has an idle bit. A sweep visits all 256 sets of every bank. It
invalidates valid entries that are idle and marks the others idle. A hit on
an idle entry queues a touch, which clears the bit at the next insert or
touch write of the set (section 3.4). A sweep starts after a configured
number of time-base ticks (section 5.7), and a period of 0 stops aging. An
entry that no lookup hits is gone by the end of the second sweep that
starts after its last hit.

1.4 Configuration and status
----------------------------

Configuration packets share the descriptor stream and pass through the
pipeline in their own slots. A table write uses the macro cycle of its own
slot, which no lookup uses, so it takes effect for every packet behind it
and for none ahead. UPDATE_BEGIN, UPDATE_COMMIT and UPDATE_END wait at
dispatch until the pipeline and the filter write queue are empty. A status
read goes to one bank and returns one of its eight status registers.

2. Pipeline
===========

The edges of the pipeline are named as in the Beihai-L4LB Interface
Specification, section 8. The packet is accepted on edge E0 and the
partitions capture it on edge D, which is E3. The events of each edge are
listed below for the three levels.

=========== ============================ =============================== ===============================
Edge        Top                          Bank                            Pool
=========== ============================ =============================== ===============================
E0          ingress register (or skid
            register) loads the packet
E1          hash stage 1, kind decode
E2          hash stage 2 into the
            dispatch register
D (E3)      dispatch, context pipeline   request register                ``lkp_`` and ``cfg_`` input
            starts                                                       flops, MEMBER_WRITE data
                                                                         register
D+1                                      macros sample the set           VIP row registered, filter
                                                                         macros sample (TRANSIT only),
                                                                         configuration state written
D+2                                      compare and allocate end,       miss version into ``ver_``
                                         ``rsp_`` and ``stat_`` loaded,
                                         pending entry allocated,
                                         touch queued
D+3         response mux (between the    ``ver_`` captured               ``rsp_`` captured
            bank flops and the pool),
            context captures the
            response
D+4                                      pending entry gets its          final version and flags,
                                         version or is freed             filter write queued, sweep
                                                                         count cleared, pool table
                                                                         samples {vip, version[0]}
D+5                                                                      base and count registered
D+6                                                                      product count x hash16
                                                                         registered
D+7                                                                      member address registered
D+8                                                                      member macros sample the
                                                                         address, or take a
                                                                         MEMBER_WRITE
D+9                                                                      ``out_`` loaded
D+10 (E13)  result merge, FIFO write,
            output register loaded when
            the FIFO is empty
=========== ============================ =============================== ===============================

A macro samples its address on the edge named in the table from a register
loaded one edge earlier, or from one short stage of logic after it. The
bank's read data arrives in the cycle that ends at D+2 and is compared in
that same cycle, so that the lookup one cycle behind sees an entry that a
miss has just allocated.

Latency is counted from the accepting edge E0. ``res_valid`` is high after
E13, 13 cycles later, and with ``res_ready`` high the result is taken on
E14, 14 cycles after acceptance.

3. Connection bank
==================

3.1 Compare and allocate
------------------------

The request register holds a lookup or a status read. A lookup's set drives
the address of all WAYS/4 macros, which sample it at D+1. In the cycle that
ends at D+2 the read data (512 bits with 16 ways) is compared with the
digest at every valid way, and with every valid pending entry of the same
set.

A digest is inserted only after it has missed the set and every pending
entry, so at most one way and one pending entry hold it. The hit vector
therefore selects the version without a priority chain. The response
version is the OR of the hit way's version and, when the row has its
version, the hit pending entry's version. Both terms are zero without a
hit, and a pending entry that is still visible at its write-back holds the
same version as its way. A hit on a pending entry without a version and on
no way reports ``rsp_pending``.

A miss allocates a pending entry on the lowest way that is invalid in the
read data, is not claimed by a pending entry of the same set and has no touch
queued for it. When no way qualifies, the insert is refused with
``rsp_refused`` and no row is taken. The new row is loaded at D+2, so the
lookup one cycle behind already compares against it.

The clock gate of a pending entry opens from the next free row and a valid
lookup in the compare stage, never from the compare result. The row loads
set, digest and way whenever its gate opens, and its version-valid bit is
cleared on every such lookup. Only the row's valid bit takes the outcome of
the compare. A hit therefore leaves the row free with fields that nobody
reads. This keeps the gate enables out of the compare loop (section 9.4).

3.2 Pending buffer
------------------

The buffer has eight rows. Each row holds the fields listed below.

============= ===== =====================================================
Field         Width Meaning
============= ===== =====================================================
valid         1     the row is in use and visible to every compare
set           8     set of the flow
digest        24    digest of the flow
way           4     claimed way
version       6     miss version from the pool
version_valid 1     the version has arrived
============= ===== =====================================================

The pool's miss version for the lookup from D reaches the bank of the slot
at D+3 on ``ver_``. At D+4 the row gets its version and ``version_valid``,
or is freed without write-back when ``ver_discard`` is set. Lookups that
compare in the cycles ending at D+3 and D+4 and hit the row see it without a
version and report ``rsp_pending``. From D+5 on they see the version.

A row is written back only after its version has arrived, and each
write-back writes exactly one row. The row is freed on the edge of its
write. The lookup that read the set before the write compares in the cycle
that ends at that edge and still sees the row, and the next lookup of the
set reads the written way.

3.3 Touch queue
---------------

A lookup that hits a way whose idle bit is set in the read data queues a
touch (set and way) at D+2. The queue is eight deep. Every write of a set
takes all queued touches of that set out of the queue. Every idle hit is
touched, including a hit whose version the pool later finds stale, because
the bank does not know the VIP's versions. With the sweep-count rule of
section 4.1 no stale entry is hit in normal operation, so this costs
nothing.

3.4 Maintenance engine
----------------------

The engine does insert write-backs, touches and sweep steps as a
read-modify-write of one whole set at a time. A macro edge is free when the
request register holds no lookup in the cycle before it. The engine follows
these rules:

- It reads the set from all WAYS/4 macros at a free edge r and registers the
  read data at r+1.
- It writes the merged set at a free edge w of at least r+2, and may read
  the next set at the first free edge after w.
- Work is chosen in the order inserts, touches, sweep steps. An insert
  takes the set of the lowest pending row that has its version, a touch the
  set of the first queued touch, and a sweep step the sweep's next set. A
  sweep step is read only when no insert or touch waits.
- A write that carries a sweep step is held, one cycle at a time, while a
  lookup of the same set is in the compare stage, because that lookup's
  touch cannot reach the write data in time. Insert and touch writes are not
  held, because a touch that misses their write stays queued for a later
  one.

The merged set is formed at the write from the registered read data, as
follows:

1. An insert write writes the way of its pending row with valid 1, idle 0,
   the digest and the version.
2. An insert or touch write clears the idle bit of every way that has a
   touch of the set in the queue, including the touches of lookups that
   compared after the read.
3. A sweep write invalidates every way that is valid and idle in the read
   data, except the ways touched or hit after the read. It marks every other
   valid way idle, and the ways touched or hit after the read are marked
   idle as well (valid and idle).

Rule 3 orders a hit in the window of a sweep step before that step, so the
entry survives the sweep and needs another hit before the next one. The
bank pipeline model required this, because an entry written with its idle
bit clear inside a sweep's window would outlive the aging bound
(Beihai-L4LB Protocol Models, section 4.1). Because a sweep step is read
only when the touch queue is empty, every hit that could save an entry from
that step comes after the read. A sweep whose read preceded a touch
therefore never invalidates the touched entry.

3.5 Forced slot and ready rule
------------------------------

The engine counts the cycles in which it has work and cannot use the macro:
a read blocked by a lookup in the request register, or a pending write
blocked by such a lookup or, for a sweep write, by a lookup of its set in
the compare stage. At the end of the fourth such cycle the bank withdraws
``req_ready`` in one of two patterns, listed below.

============== ================ ==============================================
Engine waiting ``req_ready``    Free macro edges
for            over 3 cycles
============== ================ ==============================================
read           low, high, low   r, then one lookup, then r+2 for the write
write          low, low, high   two in a row, the second with an empty
                                compare stage
============== ================ ==============================================

The first free edge comes two edges after the withdrawal, so the engine gets
its edge after five lost ones. The count restarts whenever the engine is
not blocked, so after every granted read or write. Under a lookup in every
cycle an insert therefore costs two withdrawn cycles, and the bank serves
one insert per eight cycles.

``req_ready`` is registered. It is low in any of these cases:

- pending entries + lookups in flight + 1 is 8 or more,
- queued touches + lookups in flight + 1 is 8 or more,
- during the forced slot,
- during reset and the 256-cycle clearing after it.

Lookups in flight are the requests in the request register and in the
compare stage. The added one is the request that the top may dispatch while
the registered ready is still high. A miss therefore always finds a free
pending entry, and a touch always finds room in the queue.

3.6 Sweep
---------

A one-cycle ``age_start`` starts a sweep at set 0, and ``age_busy`` rises
on the next edge. Each step is a read-modify-write of the next set, taken by the
engine at the lowest priority. ``age_busy`` falls when the step of set 255
has been written. In an otherwise idle bank a step takes three cycles, so a
sweep takes 768 cycles. Under load it waits for free edges, with no bound.
With every lookup in one bank at one miss in eight, the forced slots all go
to inserts and touches, and no sweep completes in 24,000 packets. While such
a load lasts no entry ages, no VIP's sweep count rises and every
UPDATE_BEGIN is refused.

A step is not read while a pending row of its set waits for its version,
which comes two cycles after the allocation. Read earlier, the step would
miss the new entry, whose write-back then clears its idle bit, and the entry would
outlive the two-sweep bound by one sweep (Protocol Models, section 4.7).

3.7 Initialization
------------------

After reset the engine writes zero to all 256 sets, one set per cycle, which
clears every valid bit. ``req_ready`` stays low until the last set is
written.

3.8 Status
----------

A status read reaches the bank with ``req_kind`` 1 and the register address.
The bank loads the register into ``stat_data`` at D+2 with ``rsp_valid``,
and its hit, pending, inserted and refused bits are zero. The registers are
defined in the Beihai-L4LB Interface Specification, section 5. Each counter
has its own clock gate, and the counters are updated as listed below.

======== ==============================================================
Register Update
======== ==============================================================
HITS     at the compare, for each lookup that hits a way or a pending
         entry
MISSES   at the compare, for each lookup that misses, inserted or
         refused
TOUCHES  at the compare, for each lookup that hits a way whose idle bit
         is set in the read data (one per queued touch)
INSERTS  at the write, by one for each pending row written back
AGED     at the write, by the number of ways that the sweep step
         invalidated
SWEEP    bit 31 follows ``age_busy``, bits 15:0 count up when the last
         step of a sweep is written and wrap at 2^16
QUEUES   the pending-entry and touch-queue counts after edge D+1 of the
         status read
======== ==============================================================

The compare-time counters are loaded on the edge after the response
registers, and a status read returns each counter's next value. A status
read therefore sees HITS, MISSES and TOUCHES of every lookup ahead of it.
Write-backs and sweep steps of those lookups that have not been written yet
stand in QUEUES. Address 7 reads zero and is kept for the telemetry change
(section 10.2).

4. Pool
=======

4.1 VIP state
-------------

The state of the 128 VIPs is held in flops, one row per VIP with its own
clock gate. The fields and their values after reset are listed below.

============= ===== ============ =====================================================
Field         Width After reset  Meaning
============= ===== ============ =====================================================
current       6     0            current version
old           6     0            old version
state         2     NORMAL       NORMAL, PENDING or TRANSIT
configured    1     0            set by the VIP's first accepted UPDATE_COMMIT
sweep count   2     3            whole sweeps since the last old-version result
============= ===== ============ =====================================================

The row of the packet captured at D is selected in the cycle after D and
registered at D+1. A configuration packet's acceptance is decided from that
row and from two flags, one set while any VIP is PENDING or TRANSIT and one
while the filter clear after UPDATE_END runs. An accepted UPDATE_BEGIN,
UPDATE_COMMIT or UPDATE_END writes the row at D+1, so the next packet
already reads the new state.

The sweep count is cleared by an accepted UPDATE_BEGIN, and at D+4 by each
lookup of a configured VIP whose final version is the VIP's old version, hit
or miss. For a configured VIP the old and current versions always differ.
Each ``age_done`` pulse adds one to every count, up to 3. When a clear and
an increment meet on one row in one cycle, the clear wins.

4.2 Version decision
--------------------

The miss version is decided from the registered row and, for a VIP in
TRANSIT, from the three filter bits read at D+1. It is loaded into ``ver_``
at D+2 for every lookup, with ``ver_discard`` set when the VIP is not
configured. The rules are those of the Beihai-L4LB Interface Specification,
section 4.3.

At D+3 the pool captures the bank's response. The pool has no refused
input, because a refused insert is a miss like any other there. The final
version is the response version for a hit whose version is known, and the
miss version otherwise, including a hit on a pending entry without a
version. The flags of a lookup are decided as follows:

- a final version that is neither the current nor the old one is stale and
  gets STALE, SLOW_PATH and NO_BACKEND,
- a lookup of an unconfigured VIP gets SLOW_PATH and NO_BACKEND,
- OLD_VERSION is set when the final version is the old one and differs from
  the current one,
- NO_BACKEND is also set when the member count is 0.

The address of a NO_BACKEND result is zero. A configuration packet gets
CONFIG, and REFUSED when its rule is not met. A reserved kind gets CONFIG,
REFUSED and UNKNOWN. Its version is the VIP's current version after the
packet.

4.3 Transit filter
------------------

The filter is three 256x64 macros. A flow's three bits lie in one row of
one macro, so that setting them takes one read and one write of a single
macro. Macro m = (index1[13:6] ^ index2[13:6]) mod 3 and row index0[13:6]
are chosen, and the bits are index0[5:0], index1[5:0] and index2[5:0] of
that row. The filter is read at D+1 only by lookups of a VIP in TRANSIT,
which read the row in all three macros and test the three bits in macro m
at D+2. It is written only while a VIP is PENDING, so reads and writes
never compete.

Every miss of a configured VIP in PENDING, inserted or refused, queues a
write of its macro, row and bits at D+4. The queue holds 16 writes and is
served in order. Each macro has its own engine, which reads the row of a
write at one edge, merges the bits into a register at the next, and writes
the row at the edge after. At each edge only the write at the head of the
queue can leave, and only when the engine of its macro does not write at
that edge. An engine sets the bits of at most one write every two cycles.
With the macros spread by the hash, a queue that never empties serves about
0.75 writes per cycle, and 0.5 when every write falls in one macro. The row
of a merge is compared at the merge edge with the row held in the engine's
merge register, and on a match the register's content is merged in too, so
that a read made before the previous write landed loses no bit.

Because the three bits of a flow share one 64-bit row, a flow that was not
seen in PENDING tests as set with a probability of about 7.7e-4 after 1,024
PENDING misses, 1.5% after 4,096 and 26% after 16,384 (about 1.4 times the
rate of three separate macros at 4,096). Such a flow keeps the old version
for its whole life, so it still sees one version.

``lkp_ready`` is registered. It is high only while the sum below is at most
16, so no write is ever lost to a full queue:

- the queue level after the current edge,
- every lookup at D, whatever its VIP,
- the lookups at D+1 and D+2 that would queue a write if they missed,
- one for a packet taken at the current edge while ``lkp_ready`` is high,
- one for a packet taken at the next edge.

``cfg_idle`` is a flop that is high when the queue is empty and no write is
in flight. It does not cover the filter clear. UPDATE_END starts a clear
that writes zero to the 256 rows of the three macros in 256 cycles. An
UPDATE_BEGIN whose D is at most 256 cycles after the UPDATE_END's D is
refused. Lookups go on during the clear, because no VIP is then in TRANSIT.

4.4 Pool table
--------------

The pool table is one 256x32 macro addressed by {vip, version[0]}. Bits 8:0
of a row hold the member base and bits 24:16 the member count, and the other
bits are zero. Every descriptor of a configured VIP without a stale version
reads its row at D+4 with its final version. An accepted POOL_WRITE writes
the row {vip, current[0]} at D+4 of its own slot.

The row of the current version is written only while the VIP is PENDING.
No entry then holds a version of that parity. The entries of the old
version use the other row, and by the sweep-count rule no entry holds an
older version.

4.5 Multiply-shift and member table
-----------------------------------

The member index is (count x hash16) >> 16, which is less than the count
when the count is not zero. The product is registered at D+6 as two partial
products. The base is added to it at bit 16 in one sum, and the member
address (base + index) mod 512 is registered at D+7. Bit 8 of the address
selects one of the two 256x128 member macros, and bits 7:0 address it at
D+8. The read data is loaded into ``out_address`` at D+9, or zero for a
NO_BACKEND result.

A MEMBER_WRITE writes the entry at A[8:0] at D+8 of its own slot. Its index
and data are loaded into one register at D, held until the write. The top
dispatches the next MEMBER_WRITE no earlier than D+9 of the last one
(section 5.3), and an assertion in the pool checks that no second write
arrives earlier. The member table is not cleared by reset.

4.6 Initialization
------------------

After reset the pool writes zero to the 256 rows of the three filter macros
and of the pool table, in 256 cycles. ``lkp_ready`` stays low until they are
done. The VIP rows take their reset values from the flops' reset.

5. Top
======

5.1 Ingress
-----------

The ingress has a main register and a skid register, both holding the 323
bits of a packet that are used, so that ``desc_ready`` comes from a ready
flop. A packet accepted while the pipeline advances goes into the main
register at E0. One accepted in the cycle in which the pipeline stops goes
into the skid register, and ``desc_ready`` falls. ``desc_ready`` is the
ready flop gated by the synchronized core reset, so it falls one edge before
that reset clears the ingress and skid registers, and no packet is taken on
the edge that clears them. It is also low while the core's copy of the aging
reset is low, and until every bank's ``req_ready`` and the pool's
``lkp_ready`` have been seen high after the core reset.

5.2 Hash
--------

The two CRCs of the Beihai-L4LB Interface Specification, section 4.1, are
computed in two stages, split at bit 132 so that both have about the same
depth. Stage 1 takes bits 295:132 from the initial value and is registered
at E1 with the rest of the packet. Stage 2 takes bits 131:0, and the result
is loaded at E2 with the kind, VIP, tag and configuration fields into the
dispatch register. The bank, set, digest, three filter indices and hash16
are taken from it there.

5.3 Dispatch and credits
------------------------

The dispatch register sends its packet in one slot to the pool, with
``lkp_valid``, and a lookup or status read also to one bank, with
``req_valid``. A descriptor goes to the bank of its hash and a status read
to the bank in A[1:0]. The packet leaves when all of these hold:

- the addressed bank's ``req_ready`` is high, for a lookup or status read,
- the pool's ``lkp_ready`` is high,
- the result FIFO has credit,
- the drain rule of section 5.4 is met, for a state-changing packet,
- no MEMBER_WRITE has left in the last eight cycles, for a MEMBER_WRITE.

The last rule lets the next MEMBER_WRITE reach the pool at D+9 of the
previous one at the earliest, after the previous member write of D+8.

Credit is counted as results held in the FIFO and its output register plus
packets in flight between dispatch and the FIFO write, and a packet leaves
only while that sum is below the 16 results that the FIFO holds. The sum and
the credit flag are registered, and a credit comes back one cycle after its
result leaves, from a registered copy of the transfer. The late return costs
no throughput, because at one result per cycle only about 12 credits are
out. An AGING_SET loads the sweep period when it leaves dispatch.

5.4 Drain rule
--------------

UPDATE_BEGIN, UPDATE_COMMIT and UPDATE_END wait at dispatch until no packet
is in flight and the pool's ``cfg_idle`` is high. The packet ahead has then
written its result, and every filter write of earlier misses is in the
macros. A state change costs about 11 cycles, or more while filter writes
are queued.

5.5 Response mux
----------------

The four banks' ``rsp_`` and ``stat_data`` flops, loaded at D+2, go through
a 4:1 multiplexer in the top straight to the pool's ``rsp_`` input flops at
D+3. The select is the slot's bank from the context pipeline. For a slot
without a bank, ``rsp_valid`` to the pool is low. The pool's ``ver_valid``
goes only to the bank of the slot.

5.6 Result merge and FIFO
-------------------------

A context pipeline along the spine carries each slot's tag, kind, bank and
valid bit from D to D+10. At D+3 it also captures the bank's hit, inserted
and refused bits and the status data. INSERTED is dropped there when the
pool's ``ver_discard`` is set. At D+10 the result is formed as follows:

- address: ``out_address``, or the status data in bits 31:0 for a status
  read,
- tag: from the context pipeline,
- version: ``out_version``,
- flags: ``out_flags``, with HIT when the bank hit, INSERTED when it
  inserted, and SLOW_PATH when it refused the insert.

The result FIFO has 15 rows of 160 bits, one clock gate per row, and an
output register that drives ``res_data``. ``res_valid`` is a flop. A result
that finds the rows empty is loaded into the output register at D+10, in the
same edge as its row write, and both pointers step so that the row gate
enables do not depend on ``res_ready``. The FIFO and output register hold 16
results.

5.7 Aging
---------

The time-base divider runs on ``aging_clk`` and is reset by ``aging_rst_n``
synchronized in that domain. It flips a toggle every 64 cycles of
``aging_clk``, one tick every 409.6 ns. The reset has priority, so a wrap
that falls on the edge where the reset applies is cancelled with it. The
toggle crosses into ``clk`` through a two-flop synchronizer, and each change
that the edge detector sees is one tick.

The core synchronizes the aging domain's own synchronized reset, rather than
the pin, so that its copy covers every cycle in which the divider is held,
however short the pulse on ``aging_rst_n``. The edge detector follows the
toggle without counting while that copy is low and for two cycles after it
rises, so a reset of the aging domain alone adds no tick. The divider starts
again from zero, so the next tick comes 64 ``aging_clk`` cycles after the
reset is released in the aging domain. While the core itself is in reset
the edge detector also follows the toggle, so the end of a core reset adds
no tick either.

The sweep period is a 24-bit register, loaded by AGING_SET and cleared by
the core reset. With a period P other than 0, a tick counter runs from the
end of the last sweep or from the AGING_SET, whichever is later, and ticks
during a sweep are not counted. After P ticks the top sends
``age_start`` to all four banks. When every bank has been seen busy and none
is busy any more, it sends ``age_done`` to the pool and restarts the tick
count. The longest period is 2^24 - 1 ticks, about 6.9 s.

5.8 Resets in the top
---------------------

The top's control flops (valid bits, pointers, counters, credits and state)
reset synchronously. Its data registers (ingress, skid, hash stages,
dispatch fields, FIFO rows and output data) have no reset, because their
contents are read only under a valid bit.

6. Memories
===========

The engine has 22 single-port macros, each behind a wrapper module that has
a clock, an enable, a write strobe, an address, write data and read data.
They are listed below.

================ ===== ================ ===== ============== =========================== ==========
Use              Level Macro            Count Size (um)      Organisation                Access
================ ===== ================ ===== ============== =========================== ==========
connection table bank  fakeram_256x128  4 x 4 16.72 x 84.00  set x 4 ways of 32 bits     D+1,
                                                                                         engine
transit filter   pool  fakeram_256x64   3     16.72 x 42.00  a third of the flows each   D+1,
                                                                                         engine
pool table       pool  fakeram7_256x32  1     8.36 x 42.00   {vip, version[0]}: base 9,  D+4
                                                                 count 9
member table     pool  fakeram_256x128  2     16.72 x 84.00  512 backend addresses       D+8
================ ===== ================ ===== ============== =========================== ==========

The wrappers are ``l4lb_sram_256x128``, ``l4lb_sram_256x64`` and
``l4lb_sram_256x32``. Every write writes a whole word. An entry of the
connection table is laid out as in the Beihai-L4LB Interface Specification,
section 4.2, and a bank has WAYS/4 connection-table macros.

The macros have a typical timing view only, with 218 ps from clock to read
data and 50 ps of setup. Timing derates them by 10%, to 240 ps and 55 ps.
Every figure in this document that rests on these values is an estimate.
The macro pins lie on the west edge of each macro, on M4.

7. Clocks, resets and test modes
================================

7.1 Clocks
----------

The block has two clocks, listed below.

=========== =========== =========================================================
Clock       Frequency   Domain
=========== =========== =========================================================
clk         1.0 GHz     everything but the time-base divider, all partitions
aging_clk   156.25 MHz  the time-base divider and its reset synchronizer
=========== =========== =========================================================

The clocks are asynchronous. Signals cross between them only through the
synchronizers listed below.

======================== =========== ========= =======================================
Signal                   From        To        Scheme
======================== =========== ========= =======================================
time-base toggle         aging_clk   clk       two-flop synchronizer of a level that
                                               changes every 64 source cycles
aging_rst_n              port        aging_clk two-flop reset synchronizer
synchronized aging reset aging_clk   clk       two-flop synchronizer, masks the toggle
                                               and holds ``desc_ready`` low
rst_n                    port        clk       two-flop reset synchronizer
======================== =========== ========= =======================================

``clk`` enters on the south edge of the top. The top's tree reaches its own
flops and the ``clk`` pins of the five partitions, on their south edges.
Each partition has its own tree, built when it is hardened, and the macros'
clock pins hang on the register tree of their level rather than on a tree of
their own. ``aging_clk`` has a small tree for the divider, which is placed
near its pin.

A partition's own tree is about 250 ps long at SS, nearly as long as the
top's, and the far banks' clock pins are about 105 um from the clock port.
The top's tree therefore starts behind a chain of buffers at its root, as
long as the latest partition needs. Each partition's clock pin is driven by
a local buffer beside it, so that the edge at the pin is sharp and the
partition's tree takes no longer than in its own view, and that buffer by a
trunk buffer at the net of the chain or tree whose arrival, with the
partition's latency from its view, brings its registers 25 ps after the
mean arrival of the top's registers as estimated at the tree. The aim is
that late because after routing the top's registers arrive 9 to 18 ps
later than that estimate, while the partitions' pins land up to 8 ps from
their aim. An aim of 30 ps put bank 0 30.6 ps after the top's registers in
revision 1, and one of 15 ps leaves the partitions early enough to fail
flat hold at FF, on the descriptor inputs into the ingress. In release 1.0 a
single buffer at the tree drove the pin over about 100 um of wire, and bank
0's tree read 17 ps longer flat than in its view. The targets of the trees are
listed below, as late arrivals of the rising edge of ``clk`` at the
register clock pins, at SS and at FF. Memory clock pins are not counted,
since they are clocked 50 ps before a partition's registers on purpose, which
saves hold buffers at their write data.

=========================================== ========== =====================================
Quantity                                    Target     Reason
=========================================== ========== =====================================
skew within one level (top or a partition)  50 ps      5% of the period
partition insertion delay from its clk pin  300 ps     the view's latency with margin, at
                                                       least 5 ps of it left after the
                                                       functional changes of section 10
engine insertion delay from the clk port    450 ps     5% derates on both sides of an
                                                       unshared tree cost at most 45 ps
mean arrival of a partition against the     30 ps      as for port registers at sign-off
top's registers
skew over every register of the engine      100 ps     two offsets and one level's skew
=========================================== ========== =====================================

The targets are measured on the final netlists and parasitics of all three
levels read flat (``make clock-tree``).

7.2 Resets
----------

Each reset is synchronized by two flops in its own domain and used
synchronously, because the scan flops have no asynchronous reset. The top
sends the synchronized core reset to each partition, and each partition
registers it once before use. Only the partition's ready flop (``req_ready``
or ``lkp_ready``) is cleared from the reset input directly, one edge before
the registered copy resets the logic behind it. The effect of each reset
alone, and the edges on which a core reset acts, are given in the
Beihai-L4LB Interface Specification, section 6.

After a core reset the banks clear their sets and the pool clears its filter
and pool table, in 256 cycles side by side. ``desc_ready`` rises once every
``req_ready`` and ``lkp_ready`` has been seen high.

7.3 Modes
---------

The block has two modes, listed below.

====== ========================== ======== ============================================
Mode   Clocks                     scan_en  Use
====== ========================== ======== ============================================
func   clk 1.0 GHz,               low      normal operation
       aging_clk 156.25 MHz
shift  every clock at 100 MHz     high     scan shift through every chain
====== ========================== ======== ============================================

7.4 Scan
--------

Scan is full. Every flop is a scan flop, no chain holds more than 1,000
flops or crosses a clock domain, and each partition's chains begin and end
at its own ports. The chains are stitched by location after global
placement, and again once the clock tree is built: each chain then runs
through whole leaves of the tree, from the latest leaf to the earliest, so
that neighbours share a leaf and a shift path crosses into an earlier leaf
only. In the RTL ``scan_in`` feeds nothing and ``scan_out`` is tied to
zero. The top has 29 scan ports, assigned as listed below with the chain
lengths of the release 1.1 run (section 11).

================= ================= =========================================
Top scan bits     Level             Chains
================= ================= =========================================
4i+3 to 4i        bank i (0 to 3)   4 chains of 309 to 360 flops (1,342 in
                                    all)
20 to 16          pool              5 chains of 756 to 797 flops (3,885 in
                                    all)
27 to 21          top               7 chains on ``clk`` of 609 to 642 flops
28                top               1 chain on ``aging_clk`` of 9 flops
================= ================= =========================================

The pool has five chains because its first scan insertion, with 4,067
flops, would have left four chains above the limit. The ports stay fixed
since then.

7.5 Clock gates
---------------

Clock gates are integrated cells behind the wrapper ``l4lb_clock_gate``,
with the test enable on ``scan_en``, so that every gated clock runs in
shift mode. One gate serves each row of the small register arrays and each
wide enabled register, as listed below.

=================================== ====== ============================================
Register                            Level  Gates
=================================== ====== ============================================
pending entries                     bank   8, opened by the next free row and a valid
                                           lookup
status counters                     bank   6
touch queue rows                    bank   8
set read register                   bank   1
VIP rows                            pool   128
filter queue rows                   pool   16
filter merge registers              pool   3
MEMBER_WRITE register               pool   1
result FIFO rows                    top    15
result output register              top    1
ingress and skid registers          top    1 each
CRC state at E1 and E2              top    1 each
packet fields at E1 and E2          top    1 each
=================================== ====== ============================================

8. Floorplan
============

8.1 Top
-------

The top is a rectangle of 374.112 x 186.840 um, wider than tall at 2:1. Its
own logic forms a U around the row of partitions. The west strip holds the
ingress and the hash. The spine along the south edge holds dispatch, the
context pipeline and the response mux. The east strip holds the result
merge, the FIFO and the output. The five partitions stand in one row above
the spine, west to east bank0, bank1, pool, bank2, bank3, with channels of
8 um at most between them. The pool stands in the middle because it talks
to every bank in every slot.

The partition outlines are set by the flow from the synthesized cell area at
the utilization of section 9.7, and are fixed at the RTL freeze (section
12). They are listed below.

========= ================= ===============================================
Level     Outline (um)      Derivation
========= ================= ===============================================
bank      46.224 x 170.640  two macro columns of 16.72 um, two macros high,
                            and a central logic column at 48.3%
pool      57.888 x 170.640  the same form with a wider logic column at
                            54.4%
top       374.112 x 186.840 row of partitions 260.1 um, west and east strips
                            114.0 um, spine 14.04 um (52 rows)
========= ================= ===============================================

Every partition has its pins on its south edge and uses M1 to M6, and the
top's M7 runs north-south over the partitions. Every net between the
strips, the banks and the pool therefore runs east-west in the spine, on
M2, M4 and M6, and the spine sets the die's height. The spine was sized from
the nets that cross each north-south cut of it in the release 1.0 top, 459
at most under the row, between bank 1 and the pool. The spine gives 22.7
M2, 20.8 M4 and 13.6 M6 tracks per um of its height outside the supply
straps. With M2 counted at half, for the pins and local wires of the
spine's own cells, and every layer at the 75% that the router's layer
adjustment leaves, that is 34.4 tracks per um, and 459 nets need 13.3 um.
The 52 rows of 14.04 um give a die of 69,899 um2, under the 70,000 um2 goal,
and 53 rows would exceed it. The measures and the release 1.1 top's use of
the spine are in the run record Top spine demand.

Release 1.0 had a spine of 80 rows (21.6 um) in a die of 388.800 x 194.400
um, which stays buildable from that release's commit.
8.2 Partitions
--------------

A bank has two macro columns, each two macros high, against its west and
east edges. The west column is mirrored so that the pins of all four macros
face the central logic column, where the 512 read bits meet the compare and
the merged 512 bits return. The pool has the same form, with the member
table in the west column and the three filter macros and the pool table in
the east column (3 x 42 + 42 = 168 um). Each macro keeps a 2 um halo.

8.3 Pins
--------

Every partition has its signal pins on its south edge, facing the spine, on
M5 (and M3 where the pool needs more tracks). The pool's 440 or so signal
pins take about one M5 track in three over its 58 um edge. The top has the
descriptor stream on its west edge and the result stream on its east edge,
both on M4, and the clocks, resets and scan ports on its south edge on M5.

8.4 Layers and power
--------------------

The partitions route signals on M1 to M6, with their supply pins on M6. The
top routes signals on M1 to M7, uses M7 straps over the partitions to reach
their supply pins, and uses M8 and M9 for power. Power enters at feed
points on the M9 straps, every 50 um for each rail in both directions, 32
points per rail over the top, each on the strap of its rail nearest to the
bump. The top's M5 supply pairs are centred on the die, 3.3 um from either
edge, because the M4 landing pads of their vias break the end-of-line
spacing to the 0.24 um deep edge pins where a pair stands within about
0.3 um of an edge. The static drop is shared out as in section 9.6.

8.5 Spare cells
---------------

Every level holds spare cells in its base layout, so that a late change can
be made in metal alone. Spares are placed after global placement of the
design's own cells and before the clock tree, and stay where they were put
(placement status FIRM). Each gate's inputs are tied to a tie cell of its
island, one tie cell for each twelve spares, and its output is left
unloaded. Each spare flop (SDFHx1) is clocked from the clock port's own net,
so that the tree builder takes it as a sink of the ungated tree, takes
``scan_en`` and stands in a scan chain with only D tied. A change then
joins D and the output's loads, and full scan, the chain lengths of section
7.4 and the scan shift stay as they are.

Most spares form islands of one fixed mix on a grid over the rows of a
level. The mix follows the level's own cell histogram by function (drive and
threshold set aside): inverters, flops and the AO32 that synthesis favours,
with AND, OR, AO and OA gates and buffers of two drives added, since a
change built from inverting gates alone takes two cells where one
non-inverting gate serves. The islands are RVT. The mix of each level is
listed below.

===== ======================================================================
Level Island mix (cells each)
===== ======================================================================
bank  INVx2 2, SDFHx1 3, AND2x2 2, AO32x1, OR2x2, AND3x1, OR3x1, AO21x1,
      OA21x2, AO22x1, NAND2x1, NOR2x1, XOR2x1, BUFx2, BUFx4 (19)
pool  INVx2 3, SDFHx1 3, AO32x1, AND2x2, NOR2x1, OA21x2, BUFx2, BUFx4 (12)
top   BUFx2 2, BUFx4, SDFHx1 3, INVx2 2, AO32x1, XOR2x1, AND2x2, OA21x2
      (12)
===== ======================================================================

The bank also holds two groups of SLVT spares that the revisions of section
10 were mapped onto in a trial base before the mix was fixed (run record
Spare cells, section 1). One stands at the centre of the allocation
change, (23.3, 106.2) um, with the kinds and drives of the copied priority
encoder, its select and the six output multiplexers. The other stands at the
centre of the telemetry change, (23.7, 34.0) um, with nine flops and the
gates of the count and the read multiplexer. Each group holds the cells
that its revision took in the trial and a few more of each kind, since a
spare of the right kind a few rows away is slower than one beside the
logic. SLVT is used there because a change in metal can't resize a cell or
change its threshold voltage. In release 1.4 the bank's netlist changed,
and the allocation group was sized again to the kinds that revision 1's
patch takes on it (161 cells, 18 more, run record Release 1.4, section 4).
The groups add 232 cells, within the 35% SLVT cap of section 9.5.

The counts are set as listed below, as placed in the release 1.2 run
(``make signoff`` of commit 1094b8e) and, for the bank's second row, in the
release 1.4 run (``make signoff`` of commit 7f941d0), with the share of the
level's routed standard cells. A bank holds about 5% of its cells because each revision may take up to 2%, and spares lie where they
were put, not where a change needs them. The pool and the top hold about 2%.
At the top, islands also stand in a line along the spine's south rows and
below the south end of each channel, because a cell under the row of
partitions lies about 130 um from either strip and the spine is the only
east-west path. An island of the spine spreads its 12
cells over three of the spine's 40 rows, and while its spares are unused it
adds only their tie nets to the spine's tracks.

===== ================== =================== ======= ======= ===========
Level Islands            Pitch (um)          Gates   Ties    Share of
                                             and               routed
                                             flops             cells
===== ================== =================== ======= ======= ===========
bank  10, and 2 groups   46.0 x 16.8, one    396     38      4.9%
                         column
bank  10, and 2 groups,  46.0 x 16.8, one    422     40      5.1%
      release 1.4        column
pool  27                 10.0 x 14.0         324     27      2.1%
top   16 in the strips,  27.0 x 44.0 in the  372     31      2.1%
      9 on the spine, 6  strips, 40.0 on the
      below the channels spine
===== ================== =================== ======= ======= ===========

The largest distance from any cell of a level to a spare of a given kind
follows from the pitch: half the pitch in each direction, plus half an
island. It is measured after global placement for each kind (``spares.rpt``
of the placement step, release 1.2 run), and the largest over the islands'
kinds is 16.2 um in the bank, 15.2 um in the pool and 38.3 um in the top,
where the strips' grid is coarsest. Kinds that stand only in the bank's groups are farther from
the rest of the bank (up to 143 um), which is why they serve the two
revisions and not a change elsewhere.

9. Budgets
==========

9.1 Latency
-----------

Without contention ``res_valid`` rises 13 cycles after acceptance, against
the limit of 16, and a result taken at once leaves on the 14th edge. The 13
cycles are made up as listed below.

=================================================== ======
Part                                                Cycles
=================================================== ======
ingress and two hash stages (E0 to D)               3
bank request to response (D to D+2)                 2
response mux to the pool (D+2 to D+3)               1
pool version and both tables (D+3 to D+9)           6
result merge and FIFO write (D+9 to D+10)           1
=================================================== ======

The limit of 16 applies without contention. Under load, queueing at
dispatch or in the result FIFO adds to the latency, with no bound of 16. A
bank's forced slot (section 3.5) stops the in-order dispatch, and the
packets behind it wait. The testbench counts from the accepting edge to the
edge that takes the result. In the workload run at 25% new flows of section
9.8 the mean is 14.00 cycles in the sign-off's bench run (release 1.0 run,
``make signoff`` of commit 24d6296) and 14.01 in the ``make bench`` run.

9.2 Corners and timing margins
------------------------------

Setup is closed at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), with 5%
on-chip variation early and late on cells and nets. Clock uncertainty is
30 ps for setup and 10 ps for hold. The macros are derated as in section 6,
in the partitions' constraints and in the timing of the three levels
together, which reads the macros' derates after the top's constraints and
fails unless each of the 22 macros shows them. Placed timing must be within
5% of the period before routing starts.

9.3 Port budgets
----------------

Each partition's constraints give 65% of the period to the outside, so a
partition has 350 ps inside for each input or output path, less the 30 ps
of uncertainty. An input feeds a flop and an output comes from a flop
through at most one buffer, which needs about 100 ps of that. The budgets at
the boundaries are listed below.

======================================= ========== ============
Boundary                                Outside    Inside, less
                                        (ps)       uncertainty
                                                   (ps)
======================================= ========== ============
``desc_valid``, ``desc_data`` in        350        620
``desc_ready`` out                      350        620
``res_ready`` in                        450        520
``res_valid``, ``res_data`` out         450        520
other top ports                         300        670
partition inputs                        650        320
partition outputs                       650        320
======================================= ========== ============

A path from a partition through the top into another partition has at least
1000 - 30 - 2 x 350 = 270 ps in the top. Two such paths exist: a bank's
``rsp_`` through the response mux to the pool, and the addressed bank's
``req_ready`` through the dispatch decision to ``req_valid`` and
``lkp_valid``. With about 100 ps used on each partition side, they have
about 770 ps in the top when timed flat across the hierarchy.

9.4 Compare stage
-----------------

The compare stage of the bank keeps 100 ps of setup slack at SS in the base
revision, because the eviction change adds a priority encoder there. The
layout holds every endpoint of the stage to 900 ps, and the endpoints behind
the revisions' spares to the tighter limit of section 9.9. Sign-off times
the stage against the period, and its slack is reported on its own. The
budget below is an estimate, because it rests on the typical-only macro
view.

=========================================================== =========
Item                                                        ps
=========================================================== =========
period                                                      1000
setup uncertainty                                           30
flop setup                                                  about 25
reserve for the eviction change                             100
left from the clock edge, after 5% derate                   about 805
macro clock to read data (derated)                          240
left for wire, compare, allocation and the D inputs         about 565
=========================================================== =========

About 565 ps is some 14 gate levels at SS. A path that also fanned out to
the eight row-gate enables would have left only about 35 ps of the reserve,
which is why the gates open from the next free row (section 3.1).

The placement runs of the record Bank compare stage at placement measured
the stage as listed below. The first two fell short of the reserve, and the
OR of the table and pending versions (section 3.1) brought the stage to
+186.0 ps. Routed, the stage holds +138.4 ps in the release 1.0 run
(``make signoff`` of commit 24d6296), +126.8 ps after the eviction revision
and +126.5 ps after the telemetry revision. In release 1.2, with the setup
reserve of section 9.9 and both revisions made in metal, it holds +254.8
ps at SS against the period in the base, +223.2 ps after the eviction
revision and +222.2 ps after the telemetry revision (release 1.2 run,
``make signoff`` of commit 1094b8e, timed without the reserve). In
release 1.3, with the limits above, it holds +175.8 ps in the base,
+163.8 ps after the eviction revision and +163.4 ps after the telemetry
revision (release 1.3 run, ``make signoff`` of commit 35432e1, timed
without the reserve). In release 1.4 it holds +198.9 ps in the base,
+133.1 ps after the eviction revision and +134.1 ps after the telemetry
revision (release 1.4 run, ``make signoff`` of commit 7f941d0).

=========================== ============= ========= ============
RTL state                   Compare stage WNS       Cells placed
=========================== ============= ========= ============
lowest-hit priority select  +71.9 ps      +71.8 ps  7,664
hit vector select           +30.3 ps      +12.7 ps  7,588
OR of table and pending     +186.0 ps     +41.5 ps  7,684
=========================== ============= ========= ============

9.5 Threshold voltages
----------------------

Cells are RVT by default, with LVT and SLVT where paths need them. SLVT
cells stay at or below 35% of the cells at every level. At placement they
are 6.3% of the bank, 6.4% of the pool and 0.7% of the top. Routed, in the
release 1.1 run (``make check-targets``), they are 0.9% of the bank, 3.2%
of the pool and 2.3% of the top. In release 1.3 the bank's repairs take no
SLVT cell, so that the bank keeps SLVT to its two spare groups and at most
2% of its cells outside them. In the release 1.4 run SLVT cells are 3.4%
of the bank (0.9% outside the spare groups), 1.3% of the pool and 0.2% of
the top.

9.6 IR drop
-----------

The static drop limit is 3% of the supply on each rail, from the feed
points to any cell. It is shared out as 2% for the top, from the feed points
to the partitions' supply pins, and 1% inside each partition, because the
two drops add. The macros are counted at the powers listed below, and the
logic at the activity of the workload run.

================ ======= ===== ==========
Macro            mW each Count Total (mW)
================ ======= ===== ==========
fakeram_256x128  4.0     18    72.0
fakeram_256x64   2.5     3     7.5
fakeram7_256x32  1.5     1     1.5
================ ======= ===== ==========

A bank carries 16.0 mW of macro power and the pool 17.0 mW, 81.0 mW in all.

9.7 Utilization
---------------

The standard-cell utilization over the core less the macros is 48% in a
bank and 54% in the pool. The flow sets each outline from the synthesized
cell area at these values. At the RTL freeze the bank holds 1,048.9 um2
of cells at 48.3%, and the pool 2,440.5 um2 at 54.4% (section 12).

9.8 Throughput
--------------

The engine takes one descriptor per cycle. A bank serves one insert per
eight cycles even when it receives every lookup, through the forced slot of
section 3.5. With the lookups spread over four banks, a bank is busy one
cycle in four, and the engine has most edges free.

At 25% new flows the four banks receive 0.25 inserts per cycle, which is
1/16 per cycle in each bank. At 50% each bank gets 1/8 per cycle, which is
the limit of a bank that receives every lookup. Touches and sweep steps
share the same engine at lower priority.

In PENDING, each miss of the updating VIP, inserted or refused, costs one
read-modify-write of a single filter macro (section 4.3). With all traffic
on the updating VIP, 50% new flows give 0.5 writes per cycle against about
0.75 that the queue serves, so the queue stays short. The banks reach their
limit before the filter queue does. Above one insert per eight cycles in
each bank, which is 0.5 new flows per cycle spread over the four banks, the
banks lower acceptance, in NORMAL as in PENDING, to about 98.5% at 0.68 new
flows per cycle in the simulator. The filter queue's own limit is about 0.72
misses per cycle at 99% acceptance, or, at 0.5 misses per cycle, one macro
receiving about 95% of the writes (a queue model of section 4.3). When every
packet is new, the filter is the limit and about three packets in four are
accepted.

The testbench offers one packet per cycle and measures the share of cycles
in which a packet is accepted. The figures of the sign-off's run of the
testbench (release 1.0 run) are listed below, with those of the run in the four-state
simulator (``make bench``) beside them. The two simulators produce
different random streams from the same seed, so the figures differ
slightly.

============= ========================================= ========= ========== =====
Run           Traffic                                   Sign-off  make bench Goal
============= ========================================= ========= ========== =====
``workload``  25% new flows over 8 VIPs, NORMAL         99.95%    99.88%     99%
``workload``  50% new flows over 8 VIPs, NORMAL         99.53%    99.79%     99%
``workload``  50% new flows, one VIP in PENDING         99.88%    99.85%     99%
``transit``   25% new flows, one VIP in NORMAL          99.80%    99.83%
``transit``   25% new flows, the VIP in PENDING         99.90%    99.73%
``transit``   25% new flows, the VIP in TRANSIT         99.87%    100.00%
``transit``   100% new flows, the VIP in PENDING        75.67%    75.84%
``onebank``   every lookup to bank 0, one miss in eight 79.98%    79.98%
============= ========================================= ========= ========== =====

One insert per eight cycles in each of four banks is 50% new flows at one
descriptor per cycle, so the 99% goal holds for both loads of the workload
run, with the busy VIP in PENDING as well. The run fails when any of its
three figures is below 99%. In the one-bank run every insert costs the two
withdrawn cycles of section 3.5, so eight packets take ten cycles.

9.9 Setup reserve for changes in metal
--------------------------------------

A change in metal is built from spares that stand some rows away, at a
drive and threshold that can't be changed, so the base bank keeps an extra
setup reserve at SS at the endpoints that the revisions' spares reach. These
are the endpoints whose fan-in cone holds a spare that either revision
brings into use, found in the routed revisions of release 1.2 and timed
there and in their base without any reserve (record Release 1.3 trials,
section 1).
Revision 2 is measured from the base, not from revision 1. The largest
loss of each revision is listed below.

=================================== ======== ============ ============
Endpoint group                      Count    Revision 1   Revision 2
=================================== ======== ============ ============
pending rows                        40       216.6 ps     225.3 ps
responses and allocation            3        216.2 ps     225.3 ps
status read                         9        8.1 ps       102.5 ps
=================================== ======== ============ ============

The reserve is the largest loss, 225.3 ps, plus a margin of 30 ps, so 255
ps on those 52 endpoints. The layout holds them to 745 ps at SS, while
sign-off times them against the full period. The margin covers one driver
on the path that is weaker in a later base than in the base the loss was
measured on. About 4 fF of added wire and spare input costs about 35 ps on
an RVT x1 driver and about 5 ps on an SLVT x4. The base's recovery step
keeps every cell on a net that either revision loads or routes again, and
gives each such driver back the cell that release 1.2 gave it, so no more
than one weaker driver is expected on a path. On the bank's netlist of
release 1.4 both revisions lost up to 265.3 ps at these endpoints, 10.3 ps
beyond the reserve (release 1.4 run, ``make signoff`` of commit 7f941d0).
They still meet at SS by +50.6 ps and +47.6 ps, since the base keeps more
than the reserve at those endpoints, but the reserve no longer covers the
largest loss.

Every other endpoint of the compare stage keeps the 100 ps of section 9.4,
because the eviction policy still awaits approval and a changed policy may
reach any of them. Release 1.2 held every path into the pending rows, the
responses and the status read to 800 ps, from a trial on a global-route
estimate.

10. Planned functional changes
==============================

Two revisions change the bank's function. Revision 1 adds eviction to the
frozen design, and revision 2 adds refused-insert telemetry to revision 1.
Neither changes the pool, the top, the ports or the pipeline timing of
section 2.

10.1 Eviction
-------------

The base revision refuses an insert into a full set and sends the flow to
the slow path. Revision 1 keeps the allocation rule of section 3.1 and adds
a second choice. When no way is invalid, unclaimed and free of queued
touches, the miss takes the lowest way that is valid and idle in the read
data, has no touch queued for it and is not claimed by a pending entry of
the set. The miss allocates a pending entry on that way with
``rsp_inserted``, and its result carries INSERTED as for any insert. The
write-back overwrites the way with valid 1, idle 0, the new digest and the
version, as in rule 1 of section 3.4. When neither choice finds a way, the
insert is refused as in the base revision.

The idle bits, the touch-queue mask and the pending claims of the set
already reach the compare stage in the base revision, so the change is two
masks and a select in front of the allocation encoder. Its delay is taken
from the reserve of section 9.4. Only a sweep sets an idle bit, so with
aging never started no entry can be evicted and revision 1 behaves as the
base revision. MISSES and INSERTS count an evicting miss like any insert,
AGED counts only the entries that sweeps invalidate, and no counter counts
evictions.

A touch enters the queue at D+2 of its hit, so a miss that compares one
cycle later already sees it. A touch leaves the queue on the edge of the
write that clears the idle bit, and every lookup that compares after that
edge reads the cleared bit. An idle entry that has been hit since the last
write of its set is therefore never evicted. The outcome of each case in
which an eviction meets another request on the set or the way is listed
below.

======================================= ==========================================================
Case                                    Outcome
======================================= ==========================================================
hit on an idle way, and a miss of the   the miss passes over the way and takes the lowest other
set one or more cycles later, before    idle way without a touch or claim
the touch is written
hit on an idle way whose touch has      the way is no longer idle and is not taken
been written
two misses of one set on consecutive    the second sees the claim of the first and takes the next
cycles                                  qualifying way, or is refused when none is left
lookup of the evicted flow between the  hits the old entry and gets its stored version. A hit that
eviction and the write-back             compares in the cycle ending at the write edge still sees
                                        the old entry. A touch that such a hit queues is cleared
                                        by the write-back, or later on the new entry, which is not
                                        idle
lookup of the evicted flow after the    misses, and is allocated or refused as a new flow with the
write-back                              miss version of the moment and no flag
sweep step of the set between the       the step may invalidate the old entry, which AGED counts.
eviction and the write-back             The claim keeps the way, and the write-back writes the new
                                        entry
miss of an unconfigured VIP             the claimed way is released at D+4 without a write-back,
                                        and the old entry stays
full set with no qualifying way, every  the insert is refused with ``rsp_refused`` and the result
way valid and either not idle, touched  carries SLOW_PATH
or claimed
hit in the window of a sweep step of    the sweep write marks the entry idle and takes its touch
the set                                 out of the queue (section 3.4, rule 3), so a miss after
                                        that write may evict a flow that was hit one cycle before
                                        it
======================================= ==========================================================

The following consequence is stated for the customer's approval. An evicted
flow that is still live misses on its first packet after the write-back,
takes the version that a new flow would get (the current version in
NORMAL), and may move to another backend, with no flag in its result. Its
packets between the eviction and the write-back still hit the old entry.
The last row of the table makes this possible for a flow whose last hit
fell inside the window of a sweep step, because that step counts the hit as
made before it.

10.2 Refused-insert telemetry
-----------------------------

Revision 2 counts refused inserts per bank in status register 7, which
reads zero in the base revision and in revision 1. The layout is listed
below.

===== ============== =======================================================
Bits  Name           Contents
===== ============== =======================================================
7:0   REFUSED_COUNT  refused inserts, saturating at 255
30:8  reserved       zero
31    REFUSED_SEEN   set by the first refused insert, sticky
===== ============== =======================================================

A refused insert is a lookup to which the bank answers with
``rsp_refused``, whatever its VIP. The result of an unconfigured VIP's
lookup carries SLOW_PATH in any case, so such a refusal is counted but not
seen in the result. Both fields are updated on the edge after the response
registers, like MISSES, and a status read returns their next values, so it
counts every lookup ahead of it. REFUSED_COUNT rises by one for each refused
insert up to 255 and then holds. REFUSED_SEEN is set with the first refused
insert and stays set, so it is 1 exactly when REFUSED_COUNT is not zero. A
status read leaves both fields unchanged. With revision 1 in place, a
refusal means that every way of the set was valid and not idle, touched or
claimed.

The effect of each reset of section 7.2 is listed below. The block has no
other reset.

=================== ==============================================================
Reset               REFUSED_COUNT and REFUSED_SEEN
=================== ==============================================================
rst_n (core)        cleared by the bank's registered copy of the core reset. A
                    status read taken in the first cycle after ``desc_ready``
                    rises reads zero
aging_rst_n         unchanged, because the reset does not reach the banks. A
                    status read taken in the first cycle after ``desc_ready``
                    rises again reads the values from before the reset
=================== ==============================================================

The nine new flops stand on spare flops of the bank (section 8.5), which
are clocked from the ungated tree, with a hold enable in their data path,
because no new clock gate may be added.

10.3 Constraints
----------------

The clock tree, the macros, the pins and every layer below the first metal
stay frozen: each change is made in metal alone. It joins spare cells of the
base bank (section 8.5) into its logic and adds, moves, resizes or removes
no cell. Gates that a change leaves without loads stay in place with their
inputs tied. The spares that a change brings into use stay within 2% of the
bank's cells without spares, about 167 in a bank at the placed size of
section 11, and its new flops are spare flops, which stand in the scan
chains already. Both changes are held to the base's routed bank, so
revision 2 is a change in metal only if revision 1 is. Each change is a
script on the routed database of the frozen design. It is proved equivalent to the changed RTL and signed off again with
the same limits. The frozen RTL and scripts stay as they are, and the
changes to the RTL and the tests are kept as patches.

10.4 Delivery and verification
------------------------------

Each revision has one patch for the RTL and one for the testbench. The build
copies the frozen sources and applies the patches of revision 1, and for
revision 2 those of revision 2 after them. A patch that does not apply
exactly fails the build. Revision 2 is built and signed off only on top of
revision 1. If the eviction policy is not approved, the customer receives
the frozen base revision, whose register 7 reads zero. Telemetry on the base
revision alone would be a further revision with its own patches and
sign-off.

The testbench patches add the cases listed below to existing runs, so the
bench keeps its twelve runs. The testbench's model allows an eviction of any
idle entry in a set that may be full, and requires a refusal only where the
set holds sixteen entries that no sweep has marked since they were
inserted.

============= ================ ===========================================================
Revision      Run              Cases
============= ================ ===========================================================
1             ``aging``        a set of idle entries after one sweep. An invalid way is
                               taken first, a touched way is passed over, a hit and an
                               eviction meet on consecutive cycles, a touch is held in the
                               queue by three lookups of the bank, the evicted flow hits
                               on the three cycles after its eviction and later comes back
                               without a flag, three misses on consecutive cycles take
                               three ways, and the set full of live entries refuses the
                               other evicted flows
1             ``aging``        a sweep step's window: a hit, two misses and a hit of one
                               set between the step's read and its write, where the misses
                               pass over the touched way and take the next two, and a way
                               hit one cycle before its step's write, evicted after it
1             ``random``       crowded sets with aging on, where misses evict
2             ``table``        REFUSED at zero, after the first refusal, and counted past
                               255 in a stream of 300 refusals with reads between them
2             ``reset``        refusals with reads in a stream of hits, then each reset
                               alone with packets in flight and a read of REFUSED held at
                               the port and taken in the first cycle after it
============= ================ ===========================================================

11. Sizes
=========

WAYS may be 8, 12 or 16, with WAYS/4 macros per bank, and throughput does
not depend on it. It stays at 16, the largest value allowed, so the
connection table holds 16,384 entries.

The plan's cell counts were estimates. The frozen RTL measures about 55,000
cells at synthesis and 67,500 routed, against an estimate of about 114,000
placed, so the planned size is corrected to the frozen RTL's counts. Nothing
is added to reach the estimate and nothing is cut to suit it. The sign-off
limits of each level hold a cell ceiling, twice the level's synthesized
count at the freeze, which the synthesized netlist may exceed by at most
half. It is not a planned size.

The cell counts of the frozen RTL are listed below with the plan's estimates
and the ceilings. The top is counted with the partitions as black boxes.
Placed and routed counts include the scan flops, the clock tree, timing and
hold repair, and exclude taps and fillers.

========= ============= ============ ============ ============ ============
Level     Plan estimate Ceiling      Synthesis    Placement    Routing
========= ============= ============ ============ ============ ============
top       16,000        25,000       12,456       14,999       18,400
bank      20,000 each   14,200       7,093 each   7,683 each   8,164 each
pool      18,000        28,800       14,399       15,638       16,444
all       114,000                    55,227       61,369       67,500
========= ============= ============ ============ ============ ============

The figures come from the flow's reports in the release 1.1 run (``make
signoff`` of commit 32ee215 in an empty build folder), whose partitions are
those of release 1.0. The top's routed count holds 1,061 hold buffers,
1,020 of them on the descriptor inputs, where the port budgets of section
9.3 give a minimum delay of zero (908 and 868 in the release 1.0 run). The release
build's top held 4,107, most of them on scan inputs, before the chains were
stitched by clock leaf (section 7.4).

12. RTL freeze
==============

The RTL is frozen at the revision whose last change to ``rtl/`` is commit
``3af8d98`` (the filter engines of section 4.3 keep their registers
apart). From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, given in its commit, and the functional changes
of section 10 are made as scripts on the routed databases.

The outlines follow from the synthesized cell area of the frozen RTL at the
utilization of section 9.7. Flops are counted at the size of the scan flop
that replaces them. A partition's core is two macros high (168.48 um), so
its width is the core area over that height, rounded to the nearest
0.432 um step of the site and M5 grid. The die adds 1.08 um at the south and
north edges. The figures are listed below.

============================== ============ ============
Quantity                       Bank         Pool
============================== ============ ============
standard cells at synthesis    7,093        14,399
flops                          1,342        3,885
standard-cell area (um2)       1,048.9      2,440.5
macro area (um2)               5,617.9      5,266.8
core area at the target (um2)  7,803.1      9,786.2
core width (um)                46.224       57.888
utilization less macros        48.3%        54.4%
die (um)                       46.224 x     57.888 x
                               170.640      170.640
============================== ============ ============

The top's row holds four banks and the pool with four channels of 4.32 um,
260.064 um in all. The spine (21.6 um), the row (170.64 um) and a 2.16 um
north margin give a height of 194.4 um, and the width is twice that,
388.8 um, which leaves 128.7 um for the west and east strips. The frozen
outlines are therefore 46.224 x 170.640 um for a bank, 57.888 x 170.640 um
for the pool and 388.800 x 194.400 um for the top. Release 1.1 keeps the
partitions' outlines and gives the top a spine of 52 rows, 374.112 x
186.840 um (section 8.1).
