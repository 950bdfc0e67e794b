..
   ==========================================================================
   interface.rst : ports, packets, results and registers of the engine
   ==========================================================================

=====================================
Beihai-L4LB Interface Specification
=====================================

Beihai-L4LB takes descriptors and configuration packets on one 384-bit
stream and returns exactly one 160-bit result for each, in stream order. This
document gives everything that can be seen at the ports: the port list, the
packet and result formats, the status registers, the partition interfaces
with their cycle timing, and the outcome wherever two requests meet on one
flow, set, table row or macro.

1. Top-level ports
==================

The top ``l4lb_top`` has the ports below. Both streams use valid/ready
handshakes, and a transfer happens on a rising edge of ``clk`` with valid
and ready both high.

================ ====== ======= ===== ==============================================
Port             Dir    Width   Side  Description
================ ====== ======= ===== ==============================================
clk              in     1       south core clock, 1.0 GHz
rst_n            in     1       south core reset, asynchronous, active low
aging_clk        in     1       south switch time base, 156.25 MHz, asynchronous
aging_rst_n      in     1       south aging-domain reset, asynchronous, active low
desc_valid       in     1       west  descriptor or configuration packet valid
desc_ready       out    1       west  engine accepts a packet
desc_data        in     384     west  packet, format in section 2
res_valid        out    1       east  result valid
res_ready        in     1       east  receiver accepts a result
res_data         out    160     east  result, format in section 3
scan_en          in     1       south scan shift enable
scan_in          in     29      south scan chain inputs
scan_out         out    29      south scan chain outputs
================ ====== ======= ===== ==============================================

``res_valid`` is driven from a flop, and ``desc_ready`` from a flop gated by
the synchronised core reset. Both fall during a core reset on the edges of
section 6, and a result not taken by then is lost. ``desc_ready`` is also low
while the aging reset is applied and until the initialisation of section 6
has finished. A packet offered while ``desc_ready`` is low is not taken, and
``desc_data`` must be held until it is.

2. Packet formats
=================

Every packet carries a 4-bit kind in ``desc_data[383:380]``. Kind 0 is a
descriptor. The other kinds are configuration packets.

2.1 Descriptor
--------------

The descriptor fields are listed below. Bits not listed must be zero and are
ignored.

=========== ========= ===== ============================================
Field       Bits      Width Description
=========== ========= ===== ============================================
src_addr    127:0     128   source IPv6 address
dst_addr    255:128   128   destination IPv6 address
src_port    271:256   16    source port
dst_port    287:272   16    destination port
protocol    295:288   8     IP protocol
vip         302:296   7     virtual IP index, 0 to 127
tag         318:303   16    packet tag, returned in the result
kind        383:380   4     0
=========== ========= ===== ============================================

The 5-tuple is ``desc_data[295:0]``.

2.2 Configuration packets
-------------------------

A configuration packet uses the ``vip`` and ``tag`` fields of the descriptor,
a 32-bit argument word A in ``desc_data[159:128]``, a 32-bit argument word B
in ``desc_data[191:160]``, and a 128-bit data word in ``desc_data[127:0]``.
Bits outside the fields of a kind are ignored. The kinds are listed in this
table.

==== ============= ================================ ==================================================
Kind Name          Arguments                        Effect when accepted
==== ============= ================================ ==================================================
1    POOL_WRITE    A[5:0] version, B[8:0] base,     pool-table row {vip, version[0]} := base, count
                   B[24:16] count
2    MEMBER_WRITE  A[8:0] member index, data        member table entry := data (backend IPv6 address)
3    AGING_SET     A[23:0] sweep period in ticks    sweep period := A[23:0], 0 stops aging once a
                                                    running sweep ends
4    UPDATE_BEGIN  A[5:0] new version               old := current, current := new, state PENDING
5    UPDATE_COMMIT none                             state TRANSIT, VIP becomes configured
6    UPDATE_END    none                             state NORMAL, filter clear starts
7    STATUS_READ   A[1:0] bank, A[10:8] register    result address[31:0] := bank status register
8-15 reserved      none                             none, refused with UNKNOWN
==== ============= ================================ ==================================================

A configuration packet is refused, with no effect, when its rule in the next
table is not met. A refused packet still returns one result, with the
REFUSED flag.

============= =================================================================================
Kind          Accepted only when
============= =================================================================================
POOL_WRITE    the VIP is PENDING and A[5:0] equals its current version
MEMBER_WRITE  always
AGING_SET     always
UPDATE_BEGIN  the VIP is NORMAL, no VIP is PENDING or TRANSIT, new[0] differs from current[0],
              new differs from old, the VIP's sweep count is 3, and no filter clear is running,
              that is its D (section 8) is more than 256 cycles after the D of the last
              accepted UPDATE_END
UPDATE_COMMIT the VIP is PENDING
UPDATE_END    the VIP is TRANSIT
STATUS_READ   always (an unused register address reads zero)
============= =================================================================================

The sweep count of a VIP is cleared by its accepted UPDATE_BEGIN and by every
lookup of a configured VIP whose result carries the VIP's old version. It
rises by one, up to 3, whenever a sweep of all four banks completes. It is 3
after reset. A count of 3 means that two whole sweeps have started and ended
since the last such event, so that no entry holds a version other than the
current and old ones when a new version is introduced.

UPDATE_BEGIN, UPDATE_COMMIT and UPDATE_END change VIP state. The engine
holds such a packet at dispatch until every packet ahead of it has written
its result and the transit filter has no write queued, and only then
applies it. Packets behind it see the new state.

3. Result format
================

Every packet gives one result on ``res_data``, in the order in which the
packets were accepted. The fields are listed below.

=========== ========= ===== ============================================
Field       Bits      Width Description
=========== ========= ===== ============================================
address     127:0     128   backend IPv6 address, or status read data in 31:0
tag         143:128   16    tag of the packet
version     149:144   6     version used for the flow, or VIP current version
flags       159:150   10    see the flag table
=========== ========= ===== ============================================

The flags are defined in this table, by bit of the flags field.

=== =========== ==============================================================
Bit Name        Set when
=== =========== ==============================================================
0   HIT         the flow was found in the connection table or a pending entry
1   INSERTED    a miss allocated a pending entry that will be written back
2   SLOW_PATH   the flow must go to the slow path (refused insert, stale hit,
                VIP unconfigured)
3   NO_BACKEND  address is zero: member count 0, VIP unconfigured, or stale hit
4   STALE       the stored version is neither the current nor the old one
5   OLD_VERSION version is the VIP's old version and differs from the current
6   CONFIG      the packet was a configuration packet
7   REFUSED     the configuration packet was refused and had no effect
8   UNKNOWN     the packet kind is reserved
9   reserved    always zero
=== =========== ==============================================================

For a descriptor, ``version`` is the version decided in section 4, and
``address`` is the member table entry at (base + (count x hash16) >> 16) mod
512 of the pool-table row {vip, version[0]}. A result with SLOW_PATH from a
refused insert still carries that version and address. For a configuration
packet, ``version`` is the VIP's current version after the packet, and
``address`` is zero except for STATUS_READ.

4. Lookup and version rules
===========================

4.1 Hash
--------

The 5-tuple T = ``desc_data[295:0]`` is hashed by two 32-bit CRCs, A with
polynomial 0x04C11DB7 and B with polynomial 0x1EDC6F41. Each starts at
0xFFFFFFFF and shifts in the bits of T from bit 295 down to bit 0. One step
is ``feedback = state[31] ^ bit`` then ``state = (state << 1) ^ (feedback ?
poly : 0)``. There is no reflection and no final inversion. The fields taken
from the two results are listed below. Bank, set and digest use disjoint
bits.

============== ======================================= =====
Field          Bits                                    Width
============== ======================================= =====
bank           A[1:0]                                  2
set            A[9:2]                                  8
digest         B[23:0]                                 24
filter index 0 A[23:10]                                14
filter index 1 {A[31:24], B[29:24]}                    14
filter index 2 A[13:0] ^ B[31:18]                      14
hash16         A[31:16] ^ B[15:0]                      16
============== ======================================= =====

The three filter bits of a flow lie in one row of one filter macro: macro
(index1[13:6] ^ index2[13:6]) mod 3, row index0[13:6], and bits
index0[5:0], index1[5:0] and index2[5:0] of that row. A flow tests as set
when all three bits are set.

4.2 Connection table
--------------------

Each of the four banks holds 256 sets of WAYS ways. WAYS is 16. An entry is
32 bits: digest in bits 23:0, version in 29:24, valid in 30 and idle in 31.
Way w of a set lies in macro w / 4 at bits 32 x (w mod 4) + 31 down to
32 x (w mod 4). A lookup hits when a valid way or a pending entry of its set
has its digest. A miss allocates a pending entry on the lowest way that is
invalid in the set, not claimed by a pending entry of the same set and with
no touch queued. When every way is valid or claimed, the insert is refused
and the result has SLOW_PATH. A lookup sees every pending entry allocated
before it, including one allocated by the lookup one cycle ahead.

A lookup matches bank, set and digest only, and the ``vip`` field takes no
part. Two packets with one 5-tuple and different VIPs, or two flows whose
bank, set and digest agree, share one entry and its version. Section 4.3
judges that version against the VIP of the packet that looks it up.

4.3 Versions
------------

Each VIP has a current and an old 6-bit version, a state (NORMAL, PENDING,
TRANSIT), a configured bit and a sweep count. After reset both versions are
0, the state is NORMAL, the VIP is unconfigured and the count is 3. The
version of a lookup is decided as in this table.

================================== =========================================================
Case                               Version and side effects
================================== =========================================================
hit, entry version known           stored version; STALE, SLOW_PATH and NO_BACKEND if it is
                                   neither current nor old
hit on a pending entry whose       the version a miss would get in this cycle. It equals the
version has not arrived            entry's when a packet of the same VIP made the entry,
                                   because state changes drain the pipeline
miss, VIP unconfigured             current version, NO_BACKEND and SLOW_PATH, the pending
                                   entry is discarded without write-back, the filter is not
                                   written
miss, NORMAL                       current version
miss, PENDING                      old version, the three filter bits are set
miss, TRANSIT, all three bits set  old version
miss, TRANSIT, otherwise           current version
================================== =========================================================

A hit on an idle entry clears its idle bit (a touch). Every sweep marks valid
entries idle and invalidates those already idle, so an entry that no lookup
hits is gone by the end of the second sweep that starts after its last hit. A
hit on an entry whose set a sweep step is rewriting keeps the entry valid and
leaves it idle, as if the step had followed the hit.

5. Status registers
===================

Each bank has eight 32-bit status registers, read by STATUS_READ. Counters
wrap at 2^32 and are cleared by the core reset.

======= ================ ======================================================
Address Name             Contents
======= ================ ======================================================
0       HITS             lookups that hit
1       MISSES           lookups that missed
2       INSERTS          entries written back from the pending buffer
3       TOUCHES          hits on idle entries (touches queued)
4       AGED             entries invalidated by sweeps
5       SWEEP            bit 31 sweep running, bits 15:0 sweeps completed
6       QUEUES           bits 3:0 pending entries, bits 11:8 queued touches
7       REFUSED          reads zero in the base revision and revision 1. In
                         revision 2, bits 7:0 count refused inserts up to 255
                         and hold there, and bit 31 is set by the first
                         refused insert and stays set
======= ================ ======================================================

REFUSED is defined in the Beihai-L4LB Design Specification, section 10.2.
Its two fields are cleared by the core reset only, and a status read leaves
them unchanged.

6. Reset and initialisation
===========================

Each clock has its own reset, synchronised in its domain by two flops. Every
flop uses its reset synchronously. The effect of each reset alone is given
below.

=================== =========================================================
Reset               Effect
=================== =========================================================
rst_n (core)        all core state as after power-up: every valid bit, the
                    transit filter and the pool table are cleared (256
                    cycles), VIP state and counters are reset, and
                    ``desc_ready`` stays low until the clearing is done. The
                    member table and the sweep period register are kept only
                    by the macro; the period returns to 0
aging_rst_n (aging) the time-base divider restarts its count. The core
                    ignores the time-base toggle while the synchronised aging
                    reset is low and for two cycles after it rises, so no
                    tick is added and no sweep starts or stops. A toggle
                    change on the edge where the reset applies is cancelled
                    with it. ``desc_ready`` is low while the core's copy of
                    the aging reset is low
=================== =========================================================

A core reset takes effect on the edges listed below. R1 is the first rising
edge of ``clk`` at which the synchroniser samples ``rst_n`` low.

==== ========================================================================
Edge Event
==== ========================================================================
R1   the first synchroniser flop takes the reset
R2   the second synchroniser flop takes it. ``desc_ready`` is low from just
     after R2, so R2 is the last edge on which a packet can be taken
R3   every register of the top that uses the core reset is reset: ingress,
     skid, dispatch, slot context and result FIFO. ``res_valid`` is low from
     just after R3. The bank's ``req_ready`` and the pool's ``lkp_ready`` are
     cleared from the partition's reset input and are low from just after R3
R4   the registers of every partition are reset from its registered copy of
     the reset
==== ========================================================================

With ``res_ready`` high, a result can still be taken from the FIFO on each
of R1, R2 and R3. A packet whose result has not been taken by R3,
including every packet taken on R1 or R2, returns none.

A core reset does not count a tick: while the core is in reset its edge
detector follows the synchronised toggle.

7. Aging
========

The time base ``aging_clk`` drives a divider that flips a toggle every 64
cycles. The toggle crosses to ``clk`` by a two-flop synchroniser, and each
change is one tick. With a period P other than 0, a sweep starts in every
bank after P ticks, counted from the end of the previous sweep or from the
AGING_SET packet, whichever is later. Ticks during a sweep are not counted.
A sweep visits all 256 sets of each bank.

8. Partition interfaces
=======================

The top dispatches each packet in one slot to the pool, and a lookup or
status read also to the bank given by its hash or argument. Let D be the
clock edge on which the partition input flops capture the request. After
dispatch nothing stalls, so every later event of that packet happens on a
fixed edge after D, listed here.

======= ===================================================================
Edge    Event
======= ===================================================================
D       bank captures ``req_``, pool captures ``lkp_`` and ``cfg_``
D+2     bank loads ``rsp_`` and ``stat_``, pool loads ``ver_``
D+3     bank captures ``ver_``, pool captures the bank's ``rsp_`` (muxed)
D+9     pool loads ``out_``
D+10    top writes the result into its result FIFO
======= ===================================================================

Every partition input feeds a flop and every output comes from a flop
through at most one buffer. Ready outputs are registered, so a partition
must accept a request in any cycle in which its ready output was high.

8.1 Connection bank, l4lb_bank
------------------------------

============== === ===== ===================================================
Port           Dir Width Description
============== === ===== ===================================================
clk            in  1     core clock
rst_n          in  1     synchronised core reset, active low
scan_en        in  1     scan shift enable
scan_in        in  4     scan chain inputs
scan_out       out 4     scan chain outputs
req_valid      in  1     request in this slot
req_kind       in  1     0 lookup, 1 status read
req_set        in  8     set
req_digest     in  24    digest
req_addr       in  3     status register address
req_ready      out 1     bank accepts a request in the next cycle
rsp_valid      out 1     response of a request, at D+2
rsp_hit        out 1     hit in the table or a pending entry
rsp_version    out 6     stored version of the hit entry
rsp_pending    out 1     hit on a pending entry whose version has not arrived
rsp_inserted   out 1     miss, pending entry allocated
rsp_refused    out 1     miss, no free way, insert refused
stat_data      out 32    status register, with a status read's response
ver_valid      in  1     miss version of the pool's lookup from D, at D+3
ver_version    in  6     miss version
ver_discard    in  1     discard the pending entry, the VIP is unconfigured
age_start      in  1     one-cycle pulse: start a sweep
age_busy       out 1     a sweep is running
============== === ===== ===================================================

8.2 Pool partition, l4lb_pool
-----------------------------

============== === ===== ===================================================
Port           Dir Width Description
============== === ===== ===================================================
clk            in  1     core clock
rst_n          in  1     synchronised core reset, active low
scan_en        in  1     scan shift enable
scan_in        in  5     scan chain inputs
scan_out       out 5     scan chain outputs
lkp_valid      in  1     packet in this slot
lkp_kind       in  4     packet kind, 0 for a descriptor
lkp_vip        in  7     VIP index
lkp_index0     in  14    filter index 0
lkp_index1     in  14    filter index 1
lkp_index2     in  14    filter index 2
lkp_hash16     in  16    member selection hash
lkp_ready      out 1     pool accepts a packet in the next cycle
cfg_arg_a      in  32    argument word A
cfg_arg_b      in  32    argument word B
cfg_data       in  128   data word
cfg_idle       out 1     no filter write queued or in flight
rsp_valid      in  1     bank response of the slot, at D+3
rsp_hit        in  1     from the addressed bank
rsp_version    in  6     from the addressed bank
rsp_pending    in  1     from the addressed bank
ver_valid      out 1     miss version valid, at D+2
ver_version    out 6     miss version
ver_discard    out 1     the VIP is unconfigured
age_done       in  1     one-cycle pulse: a sweep ended in all banks
out_valid      out 1     result of the slot, at D+9
out_address    out 128   backend address, or zero
out_version    out 6     final version, or current version for configuration
out_flags      out 10    result flags that the pool decides
============== === ===== ===================================================

The pool sets NO_BACKEND, STALE, SLOW_PATH (stale hit, VIP unconfigured),
OLD_VERSION, CONFIG, REFUSED and UNKNOWN. The top adds HIT, INSERTED and
SLOW_PATH (refused insert) from the bank's response, and writes status read
data into the address field. The top dispatches a MEMBER_WRITE only when no
earlier MEMBER_WRITE is still on its way to the member table, because the
pool holds the data of one write at a time.

9. Requests that meet
=====================

The outcome of every case in which two requests meet on one flow, set, row
or macro is given here.

================================= ===========================================================
Case                              Outcome
================================= ===========================================================
two packets of one new flow,      the first misses and allocates a pending entry, the second
1 or 2 cycles apart               hits it with its version not yet arrived and gets the miss
                                  version that it would have had itself, which is the same
two packets of one new flow,      the second hits the pending entry with its version
3 or more cycles apart
two misses in one set,            each takes its own way, the second the lowest way that the
different flows                   first did not claim, or is refused when none is left
hit on an entry being written     the lookup sees the pending entry until its write-back has
back                              been read by every lookup that could have missed it
hit on an entry being swept       a hit on an idle entry is never lost: a sweep whose read
                                  preceded the hit never invalidates the entry, and marks it
                                  idle
table write and lookup            a POOL_WRITE or MEMBER_WRITE takes effect for every packet
                                  behind it and for none ahead of it
update and descriptors in flight  the update applies after every earlier packet has its
                                  result and its filter writes, and before any later one
status read and traffic           the counters include every packet ahead of the read
two results                       results leave in acceptance order, whatever the bank
================================= ===========================================================
