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
After dispatch nothing stalls, so the latency without contention is fixed at
13 cycles. The front end stops at dispatch when the addressed bank, the pool
or the result FIFO cannot take the packet.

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
while aging runs. This rule is what keeps an entry from outliving its
version. A live flow never meets a
version that has been reused, and a stale hit does not occur in normal
operation. The pool still flags one if it is seen.

No flow sees two versions unless one of its results carries SLOW_PATH. A
refused insert keeps the flow out of the table, so its packets take the miss
version of each moment. These results are flagged, and the slow path owns
such flows.

1.3 Aging
---------

Every entry has an idle bit. A sweep visits all 256 sets of every bank. It
invalidates valid entries that are idle and marks the others idle. A hit on
an idle entry queues a touch, which clears the bit. A sweep starts after a
configured number of time-base ticks, counted from the end of the previous
sweep or from the AGING_SET packet, and a period of 0 stops aging.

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
            starts                                                       flops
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
                                         version or is freed             filter write queued,
                                                                         sweep count cleared
D+5                                                                      pool table samples
                                                                         {vip, version[0]}
D+6                                                                      base and count registered
D+7                                                                      member index registered
D+8                                                                      member macros sample
                                                                         base + index
D+9                                                                      ``out_`` loaded
D+10 (E13)  result merge, FIFO write,
            ``res_valid`` high after
            this edge
=========== ============================ =============================== ===============================

A macro samples its address on the edge named in the table from a register
loaded one edge earlier, or from one short stage of logic after it. The
bank's read data arrives in the cycle that ends at D+2 and is compared in
that same cycle, so that the lookup one cycle behind sees an entry that a
miss has just allocated.

Latency is counted from the accepting edge to the edge after which the
result is presented, 13 cycles. With ``res_ready`` high the result is taken
on the next edge.

3. Connection bank
==================

3.1 Compare and allocate
------------------------

The request register holds a lookup or a status read. A lookup's set drives
the address of all WAYS/4 macros, which sample it at D+1. In the cycle that
ends at D+2 the read data (512 bits with 16 ways) is compared with the
digest at every valid way, and with every valid pending entry of the same
set.
Where more than one candidate matches, the lowest way wins and a way wins
over a pending entry. A hit on a way returns its stored version. A hit on a
pending entry returns its version once the row has it, and reports
``rsp_pending`` before that.

A miss allocates a pending entry on the lowest way that is invalid in the
read data, is not claimed by a pending entry of the same set and has no touch
queued for it. When no way qualifies, the insert is refused with
``rsp_refused`` and no row is taken. The new row is loaded at D+2, so the
lookup one cycle behind already compares against it.

The clock gate of a pending entry opens from the next free row and a valid
lookup in the compare stage, never from the compare result. The row loads
set, digest and way whenever its gate opens, and only its valid bit takes
the outcome of the compare. A hit therefore leaves the row free with fields
that nobody reads. This keeps the gate enables out of the compare loop
(section 9.4).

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

The pool's miss version for the lookup from D reaches every bank at D+3 on
``ver_``, and the bank that allocated at D+2 applies it. At D+4 the row gets
its version and ``version_valid``, or is freed without write-back when
``ver_discard`` is set. Lookups that compare in the cycles ending at D+3 and
D+4 and hit the row see it without a version and report ``rsp_pending``.
From D+5 on they see the version.

A row is written back only after its version has arrived. After its
write-back the row stays visible for one more cycle, so that every lookup
that read its set before the write has passed the compare. It is freed on
the following edge.

3.3 Touch queue
---------------

A lookup that hits a way whose idle bit is set in the read data queues a
touch (set and way) at D+2. The queue is eight deep. Every idle hit is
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
  takes the set of a version-valid pending entry, a touch that of the
  oldest queued touch, and a sweep step the sweep's next set. A sweep step
  is read only when no insert or touch waits.
- A write that carries a sweep step waits one cycle while a lookup of the
  same set is in the compare stage, because that lookup's touch cannot reach
  the write data in time.

The merged set is formed at the write from the registered read data, as
follows:

1. The pending entry that the write serves writes its way (valid 1, idle 0,
   digest and version).
2. Every queued touch of the set clears the idle bit of its way and leaves
   the queue. This includes the touches of lookups that compared after the
   read.
3. A sweep step invalidates every entry that is valid and idle in the read
   data, and marks every other valid entry idle, except the ways that a
   lookup hit after the read. Those stay valid and not idle.

Because a sweep step is read only when the touch queue is empty, every hit
that could save an entry from that step comes after the read and is merged
into the write as in rule 3. A sweep whose read preceded a touch therefore
never invalidates the touched entry, and an entry that no lookup hits is
gone by the end of the second sweep that starts after its last hit.

Under continuous lookups the only free edges come from the forced slot
(section 3.5), two consecutive edges in about every eight cycles. The engine
then writes the set that it holds at the first of them and reads the next
set at the second, so one set is finished in every slot.

3.5 Forced slot and ready rule
------------------------------

When the engine has waited five cycles with work and no free edge, the bank
withdraws ``req_ready`` for two cycles. With five waiting cycles, two
withdrawn cycles and one cycle of ready latency, a read and a write fit in
every eight cycles, which serves one insert per eight cycles.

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
with it. Each step is a read-modify-write of the next set, taken by the
engine at the lowest priority. ``age_busy`` falls when the step of set 255 has been written. In
an otherwise idle bank a step takes three cycles, so a sweep takes about 770
cycles. Under load it waits for free edges.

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
defined in the Beihai-L4LB Interface Specification, section 5. Each register
is a row with its own clock gate, and the counters are updated as listed
below.

======== ==============================================================
Register Update
======== ==============================================================
HITS     at D+2 for each lookup that hits a way or a pending entry
MISSES   at D+2 for each lookup that misses, inserted or refused
INSERTS  at each write, by the number of pending entries written back
TOUCHES  at each write, by the number of ways whose idle bit was set in
         the read data and which a touch of that write cleared
AGED     at each write, by the number of ways that the sweep step
         invalidated
SWEEP    bit 31 follows ``age_busy``, bits 15:0 count up when the last
         step of a sweep is written and wrap at 2^16
QUEUES   the current pending-entry and touch-queue counts
======== ==============================================================

A status read sees HITS and MISSES after the update of the lookup just
ahead of it, so they include every lookup ahead of the read. Write-backs and
touches of those lookups that have not been written yet stand in QUEUES.
Address 7 reads zero and is kept for the telemetry change (section 10.2).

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
while the filter clear runs. An accepted UPDATE_BEGIN, UPDATE_COMMIT or
UPDATE_END writes the row at D+1, so the next packet already reads the new
state.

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

At D+3 the pool captures the bank's response. The final version is the
response version for a hit whose version is known, and the miss version
otherwise, including a hit on a pending entry without a version. A final
version that is neither the current nor the old one is stale and gets
STALE, SLOW_PATH and NO_BACKEND. OLD_VERSION is set when the final version
is the old one and differs from the current one. For a descriptor,
NO_BACKEND is also set when the VIP is unconfigured and, at D+6, when the
member count is 0. The address of a
NO_BACKEND result is zero.

A configuration packet gets CONFIG, and REFUSED when its rule is not met. A
reserved kind gets CONFIG, REFUSED and UNKNOWN. Its version is the VIP's
current version after the packet.

4.3 Transit filter
------------------

The filter is three 256x64 macros, one for each filter index. Index i
selects row index[13:6] of macro i and bit index[5:0] of that row. The
filter is read at D+1 only by lookups of a VIP in TRANSIT, and it is written
only while a VIP is PENDING, so reads and writes never compete.

Every miss of a configured VIP in PENDING, inserted or refused, queues a
write of its three indices at D+4. The queue holds eight writes. The filter
engine reads the three rows of the oldest write at one edge, sets the bits,
and writes the rows back two edges later. It starts one write every two
cycles, and a write whose row is still in flight takes its data from the one
in flight, so that no bit is lost.

``lkp_ready`` is registered. It is high only while the queued writes, the
lookups in flight that can still queue a write (those between D and D+3),
and the lookups that the registered ready can still admit fit in the eight
places, so no write is ever lost to a full queue. ``cfg_idle`` is high when
the queue is empty and no write is in flight.

UPDATE_END starts a clear that writes zero to the 256 rows of the three
macros in 256 cycles. UPDATE_BEGIN is refused while it runs. Lookups go on
during the clear, because no VIP is then in TRANSIT.

4.4 Pool table
--------------

The pool table is one 256x32 macro addressed by {vip, version[0]}. Bits 8:0
of a row hold the member base and bits 24:16 the member count, and the other
bits are zero. Every descriptor reads its row at D+5 with its final version.
An accepted POOL_WRITE writes the row {vip, current[0]} at D+5 of its own
slot.

The row of the current version is written only while the VIP is PENDING.
No entry then holds a version of that parity. The entries of the old
version use the other row, and by the sweep-count rule no entry holds an
older version.

4.5 Multiply-shift and member table
-----------------------------------

The member index is (count x hash16) >> 16, which is less than the count
when the count is not zero. The product is registered at D+7. The base is
then added modulo 512, and bit 8 of the sum selects one of the two 256x128
member macros while bits 7:0 address it at D+8. The read data is loaded into ``out_address`` at D+9,
or zero for a NO_BACKEND result.

A MEMBER_WRITE writes the entry at A[8:0] at D+8 of its own slot. Its data
is held in one 128-bit register from D to D+8. The top dispatches a
MEMBER_WRITE only while no other one is in flight, so one register is
enough. The member table is not cleared by reset.

4.6 Initialization
------------------

After reset the pool writes zero to the 256 rows of the three filter macros
and of the pool table, in 256 cycles. ``lkp_ready`` stays low until they are
done. The VIP rows take their reset values from the flops' reset.

5. Top
======

5.1 Ingress
-----------

The ingress has a main register and a skid register, both 384 bits wide, so
that ``desc_ready`` comes from a flop. A packet accepted while the pipeline
advances goes into the main register at E0. One accepted in the cycle in
which the pipeline stops goes into the skid register, and ``desc_ready``
falls. ``desc_ready`` is also low during either reset and until every bank's
``req_ready`` and the pool's ``lkp_ready`` have been seen high after the
core reset.

5.2 Hash
--------

The two CRCs of the Beihai-L4LB Interface Specification, section 4.1, are
computed in two stages. Stage 1 takes bits 295:148 from the initial value
and is registered at E1 with the rest of the packet. Stage 2 takes bits
147:0, and the bank, set, digest, three filter indices and hash16 are loaded
into the dispatch register at E2 with the kind, VIP, tag and configuration
fields.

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
- no other MEMBER_WRITE is in flight, for a MEMBER_WRITE.

Credit is counted as FIFO rows in use plus packets in flight between
dispatch and the FIFO write, and a packet leaves only while that sum is
below 16. An AGING_SET loads the sweep period when it leaves dispatch.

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
without a bank, ``rsp_valid`` to the pool is low.

5.6 Result merge and FIFO
-------------------------

A context pipeline along the spine carries each slot's tag, kind, bank and
valid bit from D to D+10. At D+3 it also captures the bank's hit, inserted
and refused bits, the status data, and the pool's ``ver_discard``. At D+10
the result is formed as follows:

- address: ``out_address``, or the status data in bits 31:0 for a status
  read,
- tag: from the context pipeline,
- version: ``out_version``,
- flags: ``out_flags``, with HIT when the bank hit, INSERTED when it
  inserted and ``ver_discard`` was low, and SLOW_PATH when it refused the
  insert.

The result is written into a FIFO of 16 rows of 160 bits, with one clock
gate per row. ``res_valid`` is a flop that is high while the FIFO holds a
result, and ``res_data`` is the oldest row.

5.7 Aging
---------

The time-base divider runs on ``aging_clk`` and is reset by ``aging_rst_n``
synchronized in that domain. It flips a toggle every 64 cycles of
``aging_clk``, one tick every 409.6 ns. The toggle crosses into ``clk``
through a two-flop synchronizer, and each change that the edge detector
sees is one tick.

``aging_rst_n`` is also synchronized into ``clk``. The edge detector follows
the toggle without counting while that copy is low and for two cycles after
it rises, so a reset of the aging domain alone adds or loses no tick. While
the core itself is in reset the edge detector also follows the toggle, so
the end of a core reset adds no tick either.

The sweep period is a 24-bit register, loaded by AGING_SET and cleared by
the core reset. With a period P other than 0, a tick counter runs from the
end of the last sweep or from the AGING_SET. After P ticks, and once no bank
reports ``age_busy``, the top sends ``age_start`` to all four banks. When
every ``age_busy`` has fallen after a start, it sends ``age_done`` to the
pool and restarts the tick count. The longest period is 2^24 - 1 ticks,
about 6.9 s.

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
transit filter   pool  fakeram_256x64   3     16.72 x 42.00  one filter index each       D+1,
                                                                                         engine
pool table       pool  fakeram7_256x32  1     8.36 x 42.00   {vip, version[0]}: base 9,  D+5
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

===================== =========== ========= =======================================
Signal                From        To        Scheme
===================== =========== ========= =======================================
time-base toggle      aging_clk   clk       two-flop synchronizer of a level that
                                            changes every 64 source cycles
aging_rst_n           port        aging_clk two-flop reset synchronizer
aging_rst_n           port        clk       two-flop synchronizer, masks the toggle
rst_n                 port        clk       two-flop reset synchronizer
===================== =========== ========= =======================================

``clk`` enters on the south edge of the top. The top's tree reaches its own
flops and the ``clk`` pins of the five partitions, on their south edges.
Each partition has its own tree, built when it is hardened, and the macros'
clock pins hang on the register tree of their level rather than on a tree of
their own. ``aging_clk`` has a small tree for the divider, which is placed
near its pin.

7.2 Resets
----------

Each reset is synchronized by two flops in its own domain, and every flop
uses it synchronously, because the scan flops have no asynchronous reset.
The top sends the synchronized core reset to each partition, and each
partition registers it once before use. The effect of each reset alone is
given in the Beihai-L4LB Interface Specification, section 6.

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
at its own ports. The chains are stitched by location after the first global
placement. In the RTL ``scan_in`` feeds nothing and ``scan_out`` is tied to
zero. The assignment of the top's scan ports is listed below.

================= ================= ===========================================
Top scan bits     Level             Chains
================= ================= ===========================================
4i+3 to 4i        bank i (0 to 3)   4 chains of the bank
19 to 16          pool              4 chains of the pool
27 to 20          top               8 chains of the top, one of them holding
                                    only the flops of the ``aging_clk`` domain
================= ================= ===========================================

The chain counts rest on the flop estimates below.

======= ============ ============ =====================================================
Level   Flops (est.) Chains       Largest contributors
======= ============ ============ =====================================================
bank    1,400        4, about 350 set read register 512, pending entries 360,
                                  status 224, touch queue 104
pool    3,800        4, about 950 VIP rows 2,176, pipeline and ``out_`` 800, filter
                                  queue 344, filter engine 200, member data 128
top     4,100        8, about 580 result FIFO 2,560, ingress 768, hash, dispatch
                                  and context pipeline about 700
======= ============ ============ =====================================================

The pool has little margin against the limit of 1,000 flops per chain. A
pipeline of the member write data from D to D+8 would add about 840 flops
and overflow its four chains, which is why that data is held in one register
(section 4.5). The pool's count at the first synthesis decides whether the
register widths of section 4 hold.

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
status registers                    bank   7
touch queue rows                    bank   8
set read register                   bank   1
VIP rows                            pool   128
filter queue rows                   pool   8
member write data                   pool   1
result FIFO rows                    top    16
ingress, skid and dispatch register top    1 each
sweep period register               top    1
=================================== ====== ============================================

8. Floorplan
============

8.1 Top
-------

The top is a rectangle of about 390 x 195 um, wider than tall at 2:1. Its
own logic forms a U around the row of partitions. The west strip holds the
ingress and the hash. The spine along the south edge holds dispatch, the
context pipeline and the response mux. The east strip holds the result
merge, the FIFO and the output. The five partitions stand in one row above
the spine, west to east bank0, bank1, pool, bank2, bank3, with channels of
8 um at most between them. The pool stands in the middle because it talks
to every bank in every slot.

The partition outlines below are first estimates. They are fixed at RTL
freeze from the synthesized cell area at the utilization of section 9.7.

========= =============== ===============================================
Level     Outline (um)    Derivation
========= =============== ===============================================
bank      64 x 168        two macro columns of 16.72 um, two macros high,
                          and a central logic column
pool      58 x 168        the same form with a narrower logic column
top       390 x 195       row of 4 x 64 + 58 + 4 x 8 = 346 um, the west
                          and east strips, 168 um plus the spine
========= =============== ===============================================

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
points on the M9 straps, every 50 um for each rail, about 32 points per
rail over the top. The static drop is shared out as in section 9.6.

9. Budgets
==========

9.1 Latency
-----------

Without contention the latency is 13 cycles against the limit of 16. It is
made up as listed below.

=================================================== ======
Part                                                Cycles
=================================================== ======
ingress and two hash stages (E0 to D)               3
bank request to response (D to D+2)                 2
response mux to the pool (D+2 to D+3)               1
pool version and both tables (D+3 to D+9)           6
result merge and FIFO write (D+9 to D+10)           1
=================================================== ======

This leaves three cycles of margin. Queueing at dispatch or in the result
FIFO adds to the latency, which the bench measures under the workload.

9.2 Corners and timing margins
------------------------------

Setup is closed at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), with 5%
on-chip variation early and late on cells and nets. Clock uncertainty is
30 ps for setup and 10 ps for hold. The macros are derated as in section 6.
Placed timing must be within 5% of the period before routing starts.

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
revision, because the eviction change adds a priority encoder there. Its
slack is reported on its own. The budget below is an estimate, because it
rests on the typical-only macro view.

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
the eight row-gate enables reached about 800 ps and would have left only
35 ps of the reserve, which is why the gates open from the next free row
(section 3.1). The loop may use SLVT cells within the cap of section 9.5.

9.5 Threshold voltages
----------------------

Cells are RVT by default, with LVT and SLVT where paths need them. SLVT
cells stay at or below 35% of the cells at every level.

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
bank and 54% in the pool. At these values the outlines of section 8.1 hold
about 2,460 um2 of cells in a bank (0.12 um2 a cell at 20,000 cells) and
2,420 um2 in the pool. The outlines are fixed at RTL freeze from the
synthesized cell area at these utilizations.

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

In PENDING, each miss of the updating VIP costs one read-modify-write of the
filter, which occupies each filter macro for two edges. The filter serves
0.5 writes per cycle. With all traffic on the updating VIP, 25% new flows
give 0.25 writes per cycle and the queue stays short. At 50% the load equals
the capacity, the queue stays near full and ``lkp_ready`` falls often, so
that case is expected to stay below 99% and is measured and listed.

The bench's workload run measures throughput at 25% and 50% new flows, in
NORMAL and with the busy VIP in PENDING. The goal is 99% at 25% new flows.

10. Planned functional changes
==============================

10.1 Eviction
-------------

The base revision refuses an insert into a full set and sends the flow to
the slow path. The eviction change instead takes, in the compare stage, the
lowest way that is idle in the read data, has no touch queued or in flight
for it, and is not claimed by a pending entry. The miss allocates a pending
entry on that way, which overwrites the entry at write-back. When no way
qualifies, the insert is still refused. The base revision already brings the
idle bits, the touch-queue mask and the pending claims of the set to the
compare stage.

The following consequence is stated for the customer's approval. An evicted
flow that is still live misses on its first packet after the write-back,
takes the version that a new flow would get (the current version in
NORMAL), and may move to another backend, with no flag in its result.
Its packets between the eviction and the write-back still hit the old entry.

10.2 Refused-insert telemetry
-----------------------------

The second change counts refused inserts per bank in status register 7,
which reads zero in the base revision. The layout is listed below.

===== ============== =======================================================
Bits  Name           Contents
===== ============== =======================================================
7:0   REFUSED_COUNT  refused inserts, saturating at 255
30:8  reserved       zero
31    REFUSED_SEEN   set by the first refused insert, sticky
===== ============== =======================================================

Both fields are cleared by the core reset only, and a status read leaves
them unchanged. The nine new flops take an existing clock leaf with a hold
enable in their data path, because no new clock gate may be added.

10.3 Constraints
----------------

The clock tree, the macros and the pins stay frozen. Each change adds or
moves at most 2% of its partition's cells, about 400 cells in a bank at the
plan's estimate of 20,000, and its new flops join existing clock leaves and scan
chains. Each change is a script on the routed database of the frozen
design. It is proved equivalent to the changed RTL and signed off again with
the same limits. The frozen RTL and scripts stay as they are, and the
changes to the RTL and the tests are kept as patches.

11. Sizes
=========

WAYS is 16 and may be 8, 12 or 16, with WAYS/4 macros per bank. It stays at
16 pending the first synthesis counts. The connection table then holds
16,384 entries (8,192 with 8 ways), and throughput does not depend on it.

The cell counts at first synthesis are listed below, with the plan's
estimates and the planned size that the sign-off limits of each level
record.

========= ============= ============= ===================
Level     Plan estimate Planned size  Measured at first
                        in the limits synthesis
========= ============= ============= ===================
top       16,000        32,000        to be measured
bank      20,000 each   40,000        to be measured
pool      18,000        36,000        to be measured
all       114,000       228,000       to be measured
========= ============= ============= ===================
