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

``model/bank_pipeline.m`` is the bank RTL cycle by cycle. One rule firing is
one edge of ``clk``, and every signal that the RTL decodes in a cycle is
computed from the state before the edge. At each edge the environment
chooses the request (only while ``req_ready`` was high), an ``age_start``
pulse (only while no sweep runs) and ``ver_discard`` for the lookup whose
version arrives. The version of a lookup is the tag of its own flow, so a
version written into the wrong entry is seen as wrong data. The model holds
every table of the bank and only the stalls and bypasses of the RTL. Its
stages are listed in this table.

=========== ===================================================================
Edge        State loaded
=========== ===================================================================
D           request register
D+1         macro read data of the set (the lookup owns the macro)
D+2         compare result, pending row allocated, touch queued, row index kept
D+3         ``ver_`` input register with the row index
D+4         row version written, or row freed on discard
r           maintenance read of the set at a free macro edge, work chosen
w >= r+2    merged write at a free edge, pending row freed on the same edge
=========== ===================================================================

The engine follows the RTL's rules. Work is chosen at the read in the order
inserts, touches, sweep steps, and an insert takes the lowest row that holds
its version, one row per write. Every write takes all queued touches. A sweep
write is held while a lookup is in the compare stage, and it marks a way hit
after its read valid and idle. A cycle is blocked when the engine has work
and is idle while a lookup owns the macro edge, or when its write is not
granted. The fourth blocked cycle in a row withdraws ``req_ready`` in the
pattern low, high, low for a read and low, low for a write, and the count
restarts whenever the engine is not blocked.

The main run has one set of 2 ways, 2 flows, 8 pending rows, 8 queued
touches and the ``req_ready`` rule with its two lookups in flight. The other
runs of the same file change one size or the environment each, as listed in
section 3.

The checked properties are listed below.

================================ ==============================================
Property                         Check
================================ ==============================================
lookup sees earlier entries      a lookup misses only a flow that has no entry,
                                 pending or written, allocated before it
one entry per digest             no digest twice in the set, none both pending
                                 and in the table, no way claimed twice, no
                                 lookup that hits both a way and a row
no write-back before version     the version field of a row is undefined until
                                 D+4, so any read of it earlier (a write-back
                                 or a hit reported without ``rsp_pending``)
                                 stops the check
right data                       every hit returns its own flow's version
touch against sweep              a sweep never invalidates an entry hit after
                                 its read, and a touch is never applied to an
                                 invalid way or another flow
aging bound                      an entry is gone at the end of the second
                                 sweep that starts after its flow's last lookup
no loss                          no miss finds the pending buffer full, and no
                                 touch finds the queue full
write-back latency               while a row holds its version, the next
                                 write-back comes within 19 edges of the
                                 version write or of the previous write-back
no deadlock                      from every state the bank can drain (rumur
                                 liveness)
================================ ==============================================

Cover points confirm that the model reaches a hit on a pending row one and
two edges after allocation (version not arrived) and later (version known),
a hit on the edge of the row's write-back, a touch while a sweep step is
open, a touch posted on the edge of a write, an insert or touch write with
a lookup in the compare stage, a sweep write after a hit in its window, a
sweep that invalidates, a discard, a refused insert and the forced slot for
a read and for a write. rumur counts a cover point that is never reached as
an error.

The bank model leaves out STATUS_READ and the counters, the clearing after
reset (the model starts with the sets cleared), the other sets and so the
order of work between sets, the clock gates, and ``ver_valid`` low at D+3,
which the bank treats as a discard. With one set every set compare of the
RTL is true, so a sweep write waits for any lookup in the compare stage.
The response ORs the table and row versions, and the model checks the
condition that makes this exact (never both hit) instead of modelling the OR.

3. Runs
=======

``make model`` runs the models below on 4 threads each. The figures are
from one run on the 15-core machine while other jobs were running, so the
times vary from run to run.

=================== ========= ======= ==================================================
Run                 States    Time    Change and result
=================== ========= ======= ==================================================
version_protocol    1,787,365 57 s    pass
bank_pipeline       1,564,351 51 s    none, pass
bank_drain          582,283   54 s    no write-back counter, liveness, pass
bank_small_buffers  217,215   9 s     3 pending rows, 3 touches, pass
bank_one_way        50,307    3 s     1 way, pass
bank_full_load      89,465    1 s     a lookup on every edge that ``req_ready``
                                      allows, write-back within 16 edges, pass
bank_inserts_only   1,071     0 s     as bank_full_load without sweeps, write-back
                                      within 8 edges, pass
=================== ========= ======= ==================================================

The liveness check runs in bank_drain, bank_small_buffers and
bank_one_way. At the main size it takes more than 300 s with the write-back
counter in the state, so bank_drain goes without the counter. At 3 pending
rows the read is never blocked four times in a row, so that run drops the
cover point of the forced slot for a read.

The write-back bounds are tight. In scratch copies, a bound of 18 edges
fails in the main size, 15 at full load and 7 with inserts only. The
counterexample of the main size is a sweep step read just before the
version arrives, whose write is then held by lookups in the compare stage,
followed by the insert held in the same way.

Each model was seen to fail on a seeded fault in a scratch copy. With the
hold for a lookup in the compare stage taken out of the sweep write, the
bank model stops after 133,433 states. A lookup hits an idle entry in the
cycle of a sweep write, the write invalidates the entry, and the queued
touch then meets an invalid way at the next write. With the sweep count no
longer cleared by results of the old version, the protocol model stops
after 552,150 states at an UPDATE_BEGIN that finds an entry of the old
version still valid.

4. Findings and decisions
=========================

Sections 4.1 to 4.6 were found on the plan, before the RTL was written, and
each ends with the RTL's answer. Section 4.7 was found on the RTL and is answered there. Each
finding gives the counterexample, the rule that the design must follow, and
the testbench case that covers it.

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

Rule. A maintenance write that carries a sweep step writes every touched
way and every way hit after its read valid and idle. Testbench case: a miss
and a hit on an idle entry of one set on the edge of ``age_start`` and on
the edges just after the sweep's read of that set, checking that the entry
survives the first sweep and is gone after the second.

RTL answer. Adopted for touches and hits. The RTL never merges a write-back
into a sweep step, because a sweep step is chosen only when no insert or
touch waits. A write-back whose version arrives after the read of a sweep
step is left to a later write with idle clear, which section 4.7 reports.

4.2 Forced slot too short for a read and a write
------------------------------------------------

The plan withdrew ``req_ready`` for 2 cycles after the engine had waited 5.
Two cycles without a request give two free macro edges in a row, but a
maintenance write comes at least two edges after its read and must not meet
a lookup of its set in the compare stage. With one flow hitting on every
cycle, the first slot gave only the read, and the write came in the second
slot, up to 15 cycles after the work arrived.

Rule. The forced slot must give the read and the write of one operation
within a bounded time under a lookup on every cycle, at one insert in every
eight cycles. Testbench case: one flow on every cycle to one bank with a
miss of another flow of the same set, checking the write-back time.

RTL answer. The count starts again after every granted read or write and
triggers at the fourth blocked cycle. A waiting read withdraws ``req_ready``
low, high, low (read, lookup, write), a waiting write low, low. The model
gives a write-back within 8 edges of the version or of the previous
write-back with inserts only at full load, so one insert per eight cycles.
With a sweep step ahead of the insert it gives 16 edges at full load and 19
under any traffic (section 2).

4.3 Write-back latency against the sweep period
-----------------------------------------------

Without the rule that a pending entry is written before the next sweep
starts, the protocol model found a PENDING miss of the old version whose
version message is held back while two sweeps pass. The third sweep writes
the entry back and marks it idle, the count reaches 3, and UPDATE_BEGIN
meets it. Testbench case: an assertion in the bank testbench that no
pending entry stays longer than 256 cycles.

RTL answer. Met through the bound of section 4.2. Eight pending entries at
one write-back in every 19 edges take at most 152 edges after the first
version, against at least 410 cycles between the end of a sweep and the
next start.

4.4 Sweep count of 3
--------------------

With UPDATE_BEGIN allowed at a count of 2, or with the count cleared only
by UPDATE_BEGIN, the protocol model found an UPDATE_BEGIN that meets a live
entry of the old version. The first count comes from a sweep that started
before the last old-version result and marked nothing. A count of 3 holds,
as planned (design review, case C1). Testbench case: refused UPDATE_BEGIN at
counts 0, 1 and 2 after an old-version hit, accepted at 3.

RTL answer. The pool accepts UPDATE_BEGIN only at a count of 3, as the
interface specification gives it (section 2.2).

4.5 Results of an unconfigured VIP
----------------------------------

Before its first UPDATE_COMMIT a VIP gives NO_BACKEND and the current
version, and the pending entry is discarded (design review, case C2). A flow
that sends one packet before the first UPDATE_BEGIN and one after it
therefore sees versions 0 and 1 with no SLOW_PATH result in between, which
breaks the rule that only SLOW_PATH results let a flow change its version.
The model counts such results as no binding, because the flow has neither a
backend nor an entry. Testbench case: a flow before and after the first
update, checking the flags of both results.

With the discard taken out, the protocol model found a flow whose entry of
version 0 is written back before configuration and then reads the empty
pool-table row of version 0 once the VIP is configured, as the review case
described.

RTL answer. The pool sets SLOW_PATH on every result of an unconfigured VIP,
and the flag table of the interface specification says so.

4.6 Rules confirmed
-------------------

The models confirmed these rules by failing without them.

- Without the hold for a lookup in the compare stage, a sweep write
  invalidates an idle entry that a lookup hit on the edge before the write
  (section 3). The RTL holds only sweep writes, and the model passes with
  insert and touch writes going ahead, because the lookup's touch stays
  queued and its allocation stays a claim.
- Without the ``+ 1`` in the ``req_ready`` rule, 3 queued touches overflow
  when two lookups are in flight.
- Without the wait for filter writes, UPDATE_COMMIT lets a filter write
  arrive in TRANSIT.

Freeing a written pending entry on the edge of its write is never observed
by a compare, because the lookup that compares in that cycle read the set
before the write, and the RTL frees it there.

4.7 Insert written back after the sweep step of its set
-------------------------------------------------------

The bank model fails on the aging bound with the RTL's rules. The main run
stops on a trace in which ``age_start`` comes on the edge of a new flow's
allocation. A scratch copy that counts only the sweeps starting after that
edge gives the trace in this table, with edges counted from reset. Flow A is
the only flow that matters.

===== ======================================================================
Edge  Event
===== ======================================================================
1     lookup of A captured (D)
3     A misses, row 0 allocated on way 0 (D+2)
4     ``age_start``, sweep 1 starts
5     row 0 gets its version (D+4), and on the same edge the engine reads
      the set for sweep 1, because before the edge row 0 has no version and
      no other work waits
7     sweep 1 writes the set with way 0 still invalid and ends
8     engine reads the set for the insert of row 0
10    A written back, valid and idle clear, and sweep 2 starts
11    engine reads the set for sweep 2
13    sweep 2 marks A idle and ends, with A valid
===== ======================================================================

A is gone only in sweep 3, one sweep later than the interface specification
allows (section 4.3). Only set 0 is exposed, because a sweep reads set 1 at the
earliest four edges after its start, when the insert already waits and goes
first. The versions stay correct, since the protocol model includes a
write-back after its set's sweep step and UPDATE_BEGIN needs a count of 3.

Rule. A sweep step must not be read while a pending row of its set waits
for its version. In a scratch copy of the model with this rule (a sweep step
chosen only when no row waits for its version), the main run passes with
the two-sweep bound and the write-back bound of 19 edges, without the
liveness check. Testbench case: a
miss in set 0 with ``age_start`` on the edge of its allocation and one edge
later, checking that the entry is gone after the second sweep.

RTL answer. The maintenance engine holds a sweep step while a pending row
of its set has no version, and the model follows it. A sweep that starts on
the edge of a lookup's compare does not start after the lookup, so the model
does not count it for that flow, as the interface specification's wording
gives. With both, every bank run passes with the two-sweep bound, the
liveness run included. A rule that also held the step while a lookup of the
set compared starved the sweep under a lookup of one set on every edge
(bank_full_load lost every sweep cover point), and was dropped. The
testbench run ``+test=aging`` covers the case above in its last part (also
run alone as ``+test=aging_set0``), with allocations in set 0 from three
edges before to three edges after the sweep start. With the
hold taken out of a scratch copy of the RTL, that run fails on the two entries
allocated on the start edge and one edge before it, which are still valid
after the second sweep.
