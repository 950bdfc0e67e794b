..
   ==========================================================================
   models.rst : Murphi models of the version protocol and the bank
   ==========================================================================

=================================
Beihai-L4LB Protocol Models
=================================

Two Murphi models check the engine's version protocol and the bank pipeline
that carries it. Both are written at the smallest size at which requests
collide and are checked exhaustively by rumur. ``make model`` runs them
outside CI through ``model/run.sh``, which installs rumur when it is missing,
compiles each verifier with ``gcc -O2 -mcx16`` and runs it on 4 threads with
a limit of 300 s. Fields that hold no data (a free pending entry, an invalid
way, an empty pipeline stage) are undefined in both models, so they add no
states and any read of them stops the check.

1. Protocol model
=================

``model/version_protocol.m`` holds the state of one VIP (current and old
version, state, configured bit, sweep count, filter, the two pool-table
rows) and of one bank set. Every rule is one message taking effect. A
lookup is one step from compare to result, because the VIP state cannot
change while a lookup is in flight. The version message to the bank,
filter writes, touches, write-backs and the three steps of a sweep (start,
set step, end) are messages of their own and are delayed and reordered
freely. A message that arrives in a state that does not expect it is an
error (a version for an entry that is not waiting, a write-back over a
valid way, a touch for an entry that is gone, a filter write outside
PENDING).

The model's sizes are given in this table.

================== ======= ===================================================
Item               Size    Note
================== ======= ===================================================
VIPs               1       state changes are serialised in the design anyway
flows              3       three digests in one set, so an insert can be refused
ways               2       one set of one bank
pending entries    2       every way can be claimed at once
versions           4       0 to 3, parity and new != old rules as specified
filter             exact   one bit per flow, and a PENDING miss may set the
                           bits of every other flow (hash collision)
sweep              1 step  start, one read-modify-write of the set, end
================== ======= ===================================================

The checked properties are listed below.

================================ ==============================================
Property                         Check
================================ ==============================================
one version per flow             a flow's results without SLOW_PATH carry one
                                 version and read one pool-table row until the
                                 flow's entry is invalidated by a sweep
no stale result                  every result carries the current or old version
clean table at UPDATE_BEGIN      every entry holds the current version
pending hit                      a hit on a pending entry without version gets
                                 the version that is on its way to the entry
configured VIP                   never reads a pool-table row that was not written
one entry per digest             no digest is both in the table and pending
messages drain                   from every state a state with no message in
                                 flight can be reached (rumur liveness)
================================ ==============================================

Two environment rules stand in for timing that the model does not have.
Software writes the new version's pool-table row before UPDATE_COMMIT. A
pending entry that existed at the end of a sweep is written back before the
next sweep starts, which holds because the sweep period is at least one tick
(64 cycles of ``aging_clk``, about 410 core cycles) and a write-back follows
within the bound of section 2.

The protocol model leaves out more than one VIP, more than one set or
bank, the member table, STATUS_READ, AGING_SET and the tick counter, refused
configuration packets (they have no effect), the filter clear's 256 cycles
(one step), and result order (a lookup is atomic). Version tags wrap at 4,
so a flow bound across four updates would not be seen, but the check at
UPDATE_BEGIN already forbids any entry older than the current version.

2. Bank pipeline model
======================

``model/bank_pipeline.m`` is the bank cycle by cycle. One rule firing is
one edge of ``clk``, and the environment chooses at each edge the request
(only while ``req_ready`` was high), an ``age_start`` pulse (only while no
sweep runs) and ``ver_discard`` for the lookup whose version arrives. The
version of a lookup is the tag of its own flow, so a version written into
the wrong entry is seen as wrong data. The model holds every table of the
bank and only the stalls and bypasses of the plan. Its stages are listed in
this table.

=========== ===================================================================
Edge        State loaded
=========== ===================================================================
D           request register
D+1         macro read data of the set (the lookup owns the macro)
D+2         compare result, pending entry allocated, touch queued, index kept
D+3         ``ver_`` input register with the index
D+4         pending entry version written, or entry freed on discard
r           maintenance read of the set at a free macro edge
w >= r+2    merged write at a free edge with no lookup in the compare stage
w+1         written pending entries freed
=========== ===================================================================

The sizes are one set of 2 ways, 2 flows, the planned 8 pending entries and
8 queued touches, and the ``req_ready`` rule with its two lookups in flight.
Two further runs of the same file change one size each: 3 pending entries
and 3 touches, at which the withdrawal rule is tight, and a set of 1 way, at
which an insert is refused.

The checked properties are listed below.

================================ ==============================================
Property                         Check
================================ ==============================================
lookup sees earlier entries      a lookup misses only a flow that has no entry,
                                 pending or written, allocated before it
one entry per digest             no digest twice in the set, none both pending
                                 and in the table, no way claimed twice
no write-back before version     the version field of a pending entry is
                                 undefined until D+4, so any read of it earlier
                                 (a write-back or a hit reported without
                                 ``rsp_pending``) stops the check
right data                       every hit returns its own flow's version
touch against sweep              a sweep never invalidates an entry hit after
                                 its read, and a touch is never applied to an
                                 invalid way or another flow
aging bound                      an entry is gone at the end of the second
                                 sweep that starts after its flow's last lookup
no loss                          no miss finds the pending buffer full, the
                                 touch queue never overflows
write latency                    at most 8 cycles pass with work waiting before
                                 a maintenance write
no deadlock                      from every state the bank can drain (rumur
                                 liveness)
================================ ==============================================

Cover points confirm that the model reaches a hit on a pending entry one and
two cycles after allocation (version not arrived) and three or more cycles
after (version known), a hit during the entry's write-back, a touch while a
sweep step is open, a sweep that invalidates, a discard, a refused insert
and the forced slot. rumur counts a cover point that is never reached as an
error.

The bank model leaves out STATUS_READ and the counters, the reset clearing,
the other sets and so the priority between inserts, touches and sweep steps
of different sets, the clock gates, and ``ver_valid`` of lookups that hit
(the bank ignores it).

3. Runs
=======

The runs of ``make model`` on the 15-core machine, with 4 threads each,
gave the figures below.

==================== ============ ======= ======================================
Run                  States       Time    Size
==================== ============ ======= ======================================
version_protocol     1,787,365    46 s    3 flows, 2 ways, 2 pending, 4 versions
bank_pipeline        137,821      12 s    2 flows, 2 ways, 8 pending, 8 touches
bank_small_buffers   28,895       1 s     3 pending, 3 touches
bank_one_way         14,691       1 s     1 way
==================== ============ ======= ======================================

Each model was seen to fail on a seeded fault in a scratch copy. With the
version-valid test taken out of the bank's compare, the check stops after 33
states: packets of one new flow arrive on consecutive edges, and the second
compare reads the version field of the entry that the first allocated one
cycle earlier. With the sweep count no longer cleared by results of the old
version, the protocol model stops after 552,150 states at an UPDATE_BEGIN
that finds an entry of the old version still valid.

4. Findings and decisions
=========================

Each finding below gives the counterexample, the rule that the design must
follow, and the testbench case that covers it.

4.1 Write-backs and touches merged into a sweep step
----------------------------------------------------

The plan merged pending entries and queued touches into a maintenance write
with the idle bit clear, also when the write carries a sweep step. The bank
model found a lookup of a new flow that compares on the edge at which
``age_start`` arrives. Its write-back is merged into that sweep's write with
idle clear, the next sweep only marks it idle, and the entry is still valid
at the end of the second sweep that started after the lookup, against the
aging rule of the interface specification (section 4.3). The protocol model
found the same fault with a touch: a VIP's old-version entry is touched
while a sweep runs, the touch is merged into the next sweep step with idle
clear, the sweep count reaches 3, and UPDATE_BEGIN meets a live entry of the
old version.

Rule. A maintenance write that carries a sweep step writes every merged
pending entry and every touched way valid and idle. The sweep marks them but
never invalidates them. A write without a sweep step writes them with idle
clear. Testbench case: a miss and a hit on an idle entry of one set on the
edge of ``age_start`` and on the edges just after the sweep's read of that
set, checking that the entry survives the first sweep and is gone after the
second.

4.2 Forced slot too short for a read and a write
------------------------------------------------

The plan withdrew ``req_ready`` for 2 cycles after the engine had waited 5.
Two cycles without a request give two free macro edges in a row, but a
maintenance write comes at least two edges after its read and must not meet
a lookup of its set in the compare stage. With one flow hitting on every
cycle, the first slot gives only the read, the wait counter starts again,
and the write comes in the second slot. The model measured up to 15 cycles
with work waiting before the write, so one write per about 16 cycles, half
the rate that the plan's eight-cycle figure assumes.

Rule. The wait counter runs from the first cycle with work waiting until the
write (the read does not clear it), and at 4 instead of 5 it withdraws
``req_ready`` for 3 cycles. The third cycle keeps the compare stage empty on
the write edge. The model then holds a bound of 8 cycles with work waiting
(a bound of 7 fails), so under a lookup on every cycle one read-modify-write
completes in every nine cycles. With this counter and a withdrawal of only 2
cycles the bound is 12. Testbench case: one
flow on every cycle to one bank with a miss of another flow of the same set,
asserting that the write-back comes within 9 cycles of the allocation.

4.3 Write-back latency against the sweep period
-----------------------------------------------

Without the rule that a pending entry is written before the next sweep
starts, the protocol model found a PENDING miss of the old version whose
version message is held back while two sweeps pass. The third sweep writes
the entry back and marks it idle, the count reaches 3, and UPDATE_BEGIN
meets it. The design meets the rule through the bound of section 4.2: 8
pending entries at one write in every 9 cycles take at most 72 cycles,
against at least 410 cycles between the end of a sweep and the next start.
Testbench case: an assertion in the bank testbench that no pending entry
stays longer than 256 cycles.

4.4 Sweep count of 3
--------------------

With UPDATE_BEGIN allowed at a count of 2, or with the count cleared only
by UPDATE_BEGIN, the protocol model found an UPDATE_BEGIN that meets a live
entry of the old version. The first count comes from a sweep that started
before the last old-version result and marked nothing. A count of 3 holds,
as planned (design review, case C1). Testbench case: refused UPDATE_BEGIN at
counts 0, 1 and 2 after an old-version hit, accepted at 3.

4.5 Results of an unconfigured VIP
----------------------------------

Before its first UPDATE_COMMIT a VIP gives NO_BACKEND and the current
version, and the pending entry is discarded (design review, case C2). A flow
that sends one packet before the first UPDATE_BEGIN and one after it
therefore sees versions 0 and 1 with no SLOW_PATH result in between, which
breaks the rule that only SLOW_PATH results let a flow change its version.
The model counts such results as no binding, because the flow has neither a
backend nor an entry. To keep the exception to SLOW_PATH alone, the pool
should also set SLOW_PATH on every result of an unconfigured VIP, and the
flag table of the interface specification should say so. Testbench case: a
flow before and after the first update, checking the flags of both results.

With the discard taken out, the protocol model found a flow whose entry of
version 0 is written back before configuration and then reads the empty
pool-table row of version 0 once the VIP is configured, as the review case
described.

4.6 Rules confirmed
-------------------

The models confirmed four rules of the plan by failing without them. Without
the wait for an empty compare stage, a maintenance write that carries a
sweep step invalidates an idle entry that a lookup hit on the edge before
the write, and the queued touch then points at an invalid way. Without the
``+ 1`` in the ``req_ready`` rule, 3 queued touches overflow when two lookups
are in flight. Without the wait for filter writes, UPDATE_COMMIT lets a
filter write arrive in TRANSIT. Freeing a written pending entry one cycle
after the write is never observed by a compare, and freeing it on the write
edge passes as well, so either is correct and the RTL keeps the later one.
