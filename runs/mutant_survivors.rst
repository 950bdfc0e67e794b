..
   ==========================================================================
   mutant_survivors.rst : survivors of the release run's mutant draws
   ==========================================================================

==================
Surviving mutants
==================

The release run's mutant check left eleven survivors: bank 6, 11, 22, 27,
91 and 97, pool 2, 20 and 91, and engine 32 and 91. The bank and pool
mutants sit in ``u_bank0`` and ``u_pool`` of the engine, whose testbench
runs them. Each survivor is answered here by a bench run that catches it, by
a formal comparison, or by an argument where neither could be had.

1. Method
=========

The bench runs were repeated on commit ``c267dbe`` with the sign-off
command below, and the closing run (``make signoff`` of commit ``64642d9``
in an empty build folder) drew and judged the same mutants::

    signoff run signoff/l4lb_bank.toml --only bench,mutants -j 3 --out build/mutants/bank_head

The formal comparisons are made by ``tools/mutant_equiv.sh CASE WORK``,
which ``make mutant-equiv`` runs on every case under ``tests/mutants`` but
the two undecided ones. A
case names the level whose ports are compared and holds the mutation as sed
edits of a copy of the RTL. The script elaborates the RTL and the mutated
copy, flattens both and forms a miter over the level's outputs, in which
the following hold.

* Both copies start from zero, as in the sign-off's own mutant proofs, and
  ``scan_en`` is held low.
* Every register runs on ``clk``. A register behind a clock gate takes the
  gate's enable as a register enable, which is what the gate's latch gives.
* At the engine's ports the core reset synchronizer and the registers of
  ``aging_clk`` are cut, and their outputs become free inputs. The core reset
  can therefore rise and fall on any cycle.
* Every macro is cut. Its read data is a free input shared by both copies,
  and its pins are compared: the enable in every cycle, the address and
  write enable while enabled, and the write data while writing. The
  contents then follow the same writes, so sharing the read data is sound
  for any contents. A mutant that is harmless only because of what the
  table holds cannot be proved this way.
* A module that the mutation leaves alone may be cut the same way (file
  ``boxes``), with all its inputs compared in every cycle.

ABC's register correspondence (``scorr``) then merges every register pair
that it proves equal. A miter with no register left is closed by a SAT
check, otherwise PDR runs on what is left. ``make test-mutant-equiv`` runs
the script on observable mutations next to the survivors
(``tests/cases/mutant_*``), and each must fail with a counterexample.

2. Results
==========

The survivors and their answers are listed below. Times are wall-clock
times of correspondence and proof, on one core, with up to four runs at
once.

======= ================================= ======================= =========================================
Mutant  Change                            Answer                  Result
======= ================================= ======================= =========================================
bank 6  ``u_aged.value[21]`` stuck at 0   argument, section 3     survives
bank 11 ``hit_mask[12]`` stuck at 0 in    argument, section 3     survives; counterexample of 4 cycles at
        ``live``                                                  the bank's ports with free macro data
bank 22 touch row 6 compare match stuck   bench, run ``aging``    caught
        at 1
bank 27 ``version_valid`` stuck at 1      comparison at the       undecided: 7,432 registers left after
                                          engine's ports          correspondence, PDR did not finish in
                                                                  1,500 s
bank 91 ``!write_grant`` inverted in      bench, run ``aging``    caught
        ``blocked_write``
bank 97 ``force_shift[0]`` stuck at 0     bench, run ``aging``    caught
pool 2  ``tail_lookup[0]`` set by reset   comparison at the       undecided: 3,597 registers left, PDR
                                          engine's ports          reached frame 34 in 900 s (no difference
                                                                  within 33 cycles)
pool 20 write of ``tail_valid[2]`` sent   comparison at the       proved, 657 s, no register left after
        to row 3                          engine's ports          correspondence (see section 4)
pool 91 ``tail_valid[3]`` kept through    comparison at the       proved, 787 s, no register left after
        reset                             engine's ports          correspondence (see section 4)
eng. 32 touch ``compare_ways`` term stuck argument, section 3     survives
        at 0 in ``u_bank2``
eng. 91 ``state != STATE_IDLE`` stuck at  comparison at the       proved, 75 s, 879 registers left after
        1 in the hit mask update          bank's ports            correspondence
======= ================================= ======================= =========================================

Bank 22, 91 and 97 are caught by two runs added after the release build
(the aging run's held sweep and the touch row that keeps a way number). In
the run on ``c267dbe``, and again in the closing run, the bank's check
catches 27 of 30 and 20 of 20 in control logic::

    PASS  mutants      2 of 2 items passed, 348 s
            note: survivor 6 (all): rtl/bank/l4lb_bank_counter.sv:29: u_status.u_aged.value[21] stuck at 0
            note: survivor 11 (all): rtl/bank/l4lb_bank_maintenance.sv:230: u_maintenance.hit_mask[12] stuck at 0 ...
            note: survivor 27 (all): rtl/bank/l4lb_bank.sv:290: version_valid stuck at 1

The pool cases cut the four banks. Bank 27 cuts banks 1 to 3, the pool's
VIP state, member and filter blocks and the result FIFO. The observable
mutations gave the results below.

============================ ============================================ ==========================================
Case                         Change                                       Result
============================ ============================================ ==========================================
mutant_hit_mask_kept         hit mask not cleared by a read (next to      failed, counterexample in frame 7, 75 s
                             engine 91), bank's ports
mutant_tail_version_skip     row 2 of ``tail_version`` never loaded       failed, counterexample in frame 539,
                             (next to pool 20 and 91), engine's ports     1,687 s
mutant_tail_lookup_source    row 1 of ``tail_lookup`` loads row 4, the    undecided, correspondence not finished
                             release's pool mutant 17 (next to pool 2)    in 660 s
mutant_version_valid_low     ``version_valid`` stuck at 0 in bank 0       undecided, PDR stopped at frame 183
                             (next to bank 27), engine's ports            after 600 s, BMC clean to 60 cycles
============================ ============================================ ==========================================

The comparison at the bank's ports and the one at the engine's ports with
the four banks cut were each seen to fail, with these lines from the
logs::

    FAILED (l4lb_bank ports, counterexample in frame 7, 75 s)
    Output 73 of miter ".../mutant_tail_version_skip/reduced" was asserted in frame 539.
    FAILED (l4lb_top ports, counterexample in frame 539, 1687 s)

3. Survivors kept
=================

Bank 6 holds bit 21 of the bank's aged-entry counter at 0. The bit is set
only after 2^21 entries have aged out of one bank, which needs over 2.1
million inserts into that bank at one a cycle at most, while the bench
simulates about 13,000 cycles a second. The counter is cleared only by
reset and has no load path at the ports, and the RTL's scan chains are
stitched only in the layout, so no run within the bench's time limit
reaches the bit.

Bank 11 and engine 32 remove terms that a consistent table never needs. A
lookup that compares in a sweep's window read the set after the sweep's
read and before its write, so it saw the same idle bit. A hit on an idle
entry therefore queues a touch, whose row is in ``consume_ways`` at the
sweep's write because the write waits out a same-set compare, and the
entry stays live without ``hit_mask``. Engine 32 drops a queued touch from
``way_touch_busy``, but a touch names a way that its hit found valid, and
that way stays valid until the touch is consumed, so ``way_valid`` already
keeps it from allocation. Both arguments rest on the macros returning what
was written. The comparison cannot use that, and for bank 11 it finds a
counterexample at the bank's ports in which the sweep and the lookup read
different data from one set.

Bank 27 and pool 2 stay listed with an argument as well. Bank 27 keeps an
entry whose version did not arrive, but the version comes from the pool
for every lookup (``ver_valid`` is loaded from ``stage1_lookup`` and sent to
the bank that holds the slot), so ``version_valid`` is high at every version
write in the engine. It is observable at the bank's own ports. Pool 2 sets
``FLAG_NO_BACKEND`` in ``out_flags`` for one cycle within five cycles of
the end of a reset, when the slot context, reset with the pool, has no
result to merge.

4. Not checked
==============

The configuration of bank 27, which cuts more of the engine, was not seen
to fail: its observable case stayed undecided, so that setup may hide a
difference, and bank 27 stays listed. Pool 2 and its observable case did
not finish either. Pool 20 and 91 are observable at the pool's own ports
and are proved only at the engine's, where ``l4lb_top`` leaves
``pool_out_valid`` unconnected and ``tail_valid`` drives nothing else.
Engine 32 was not run through the script. The cases of bank 27 and pool 2,
and their two observable neighbours, stay runnable under
``make mutant-equiv-undecided``; ``make mutant-equiv`` and
``make test-mutant-equiv`` leave them out. On commit ``c267dbe``,
``make -j3 mutant-equiv`` proved engine 91 at the bank's ports (82 s) and
pool 20 and 91 at the engine's ports (606 s and 624 s, unbounded), and
``make test-mutant-equiv`` failed on both observable neighbours as it must
(frame 7 after 71 s, frame 539 after 1,514 s).

Longer runs of the two undecided cases. On commit ``24d6296``, ``make
mutant-equiv-bank_27 MUTANT_WALL=14400`` and ``make mutant-equiv-pool_2
MUTANT_WALL=14400`` ran side by side for four hours each (one core each,
beside the release 1.0 run). Both ended ``UNDECIDED``, and make failed on
them as it must: bank 27's PDR reached frame 51 and pool 2's frame 34, the
frame that it had reached within 90 s, when the time limit ended them. No
difference was found within those frames, which is a bounded result only;
both mutants stay listed as surviving with the argument of section 3.
