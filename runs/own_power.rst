..
   ==========================================================================
   own_power.rst : power and area of each level's own cells
   ==========================================================================

==================================
Own power and area of every level
==================================

The top's sign-off power holds the whole engine: its own cells, the four
banks and the pool, each bank and the pool with its macros. Release 1.2
signed off 160.461 mW at the top, of which 6.562 mW are the top's own
cells. This record splits the power of each level's own cells, without
partition instances and macros, into clock tree, registers, combinational
logic and hold buffers, gives their leakage and area, and sets them as the
bounds that release 1.3 must keep.

1. Runs
=======

The figures come from the release 1.2 rebuild, with the power check of the
sign-off run alone on each routed level. The runs are listed below.

========= ================================================================== ==========
Level     Command                                                            Result
========= ================================================================== ==========
bank      ``signoff run signoff/l4lb_bank.toml --only power``                29.128 mW
pool      ``signoff run signoff/l4lb_pool.toml --only power``                37.387 mW
top       ``signoff run signoff/l4lb_top.toml --only power``                 6.5618 mW
========= ================================================================== ==========

Each run wrote to ``build/signoff/r12power/LEVEL``. The power check runs
alone: it exports the layout, extracts the TT parasitics and runs the
workload by itself. The bank's and the pool's totals equal those of the
release 1.2 run. A top run alone finds no partition run beside it, so it
counts the partitions at what their Liberty states, which is nothing, and
its total is the top's own power. In the release run each partition counts
with its own run's power, and the top reads 160.461 mW.

::

   PASS  power        4 of 4 items passed, 111 s
           note: the power of l4lb_bank, l4lb_pool is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=6.5618

The target check needs the IR figures as well, so each level ran once more
with ``--only power,ir`` into ``build/signoff/r12ir/LEVEL``. Those runs gave
the same own figures to the last digit.

2. Rules
========

``make own-power`` runs ``scripts/own_power.py`` on each level's sign-off
run. It reads the power of every instance from the run's instance table,
the connections from the run's final netlist and the cell sizes, pin
directions and pin uses from the kit's cell LEFs. The rules for each group
are given below, in the order in which they are applied.

================== ==========================================================
Group              Rule
================== ==========================================================
left out           macros (``fakeram*``) and partition instances
                   (``l4lb_bank``, ``l4lb_pool``), and fill and decap cells
                   (LEF class CORE SPACER), which draw no power
hold buffers       instance name matches ``^hold[0-9]+$``
clock tree         buffers and inverters of the clock network, and the
                   clock gates (``ICG*``)
registers          every other cell with a pin of LEF use CLOCK, spare flops
                   included
well taps          LEF class CORE WELLTAP
combinational      every other cell, tie cells and unused spare gates
                   included
================== ==========================================================

A buffer or inverter is a cell with one signal input and one signal output.
The clock network starts at every net that reaches a pin of use CLOCK, and
goes back through buffers and inverters to the first other driver. From
there it goes forward into buffers and inverters whose outputs feed only
clock pins, macro or partition pins and further such cells. This takes in
the buffers before the macros' and partitions' clock pins, which their LEFs
mark SIGNAL. On all three levels this network holds exactly the cells named
``clkbuf_*``, ``macro_clkbuf_*`` and ``clock_*``: 107 in the bank, 251 in
the pool and 259 in the top.

Each group's power is its total, internal, switching and leakage added.
The leakage row below is the sum of the groups' leakage and is part of
the totals above it. Own area is the LEF area of every own cell, taps and
tie cells included.

The clock tree, the registers, and the combinational logic with the hold
buffers equal the sign-off's clock, sequential and combinational figures of
each run, to rounding.

3. Figures
==========

The own cells of each level are given below, at TT on the workload's
activity: release 1.2 from the rebuild of section 1, release 1.3 from the
release 1.3 run (``make signoff SIGNOFF_FLAGS=--record`` of commit
35432e1, ``make own-power``).

=================================== ========= ========= ========= ========= ========= =========
Figure                              Bank 1.2  Bank 1.3  Pool 1.2  Pool 1.3  Top 1.2   Top 1.3
=================================== ========= ========= ========= ========= ========= =========
clock tree (mW)                     0.3624    0.3633    1.0474    1.0462    1.3020    1.3490
registers (mW)                      0.5544    0.5429    1.6102    1.6101    2.3679    2.3744
combinational (mW)                  0.7043    0.7494    0.6661    0.6521    2.8239    2.7799
hold buffers (mW)                   0.0198    0.0096    0.0272    0.0123    0.0680    0.0251
own power (mW)                      1.6410    1.6652    3.3508    3.3207    6.5618    6.5285
of it leakage (mW)                  0.0119    0.0067    0.0119    0.0111    0.0114    0.0049
own cell area (um2)                 1,254.13  1,256.27  2,759.47  2,739.04  3,288.01  3,225.87
sign-off power_mw, run alone        29.128    -         37.387    -         6.5618    -
sign-off power_mw, release run      29.128    29.152    37.387    37.358    160.461   160.495
=================================== ========= ========= ========= ========= ========= =========

The pool's and the top's own power and area fell. The bank's leakage fell
by 44%, with SLVT outside its spare groups down from 7.5% to 1.1% of its
cells, but its combinational power rose by 0.045 mW, so its own power
rose by 0.0242 mW and its area by 2.14 um2 (``signoff/pending``, record
Release 1.3 trials, section 3). The top's clock tree draws 0.047 mW more,
with 317 cells against 281. The top's sign-off figure rose by 0.034 mW,
because the four banks' rise outweighs the fall of the pool and the top's
own cells.

The cell counts and areas of each group in release 1.2 are given below.

=============== ======= ========== ======= ========== ======= ==========
Group           Bank    Bank um2   Pool    Pool um2   Top     Top um2
=============== ======= ========== ======= ========== ======= ==========
clock tree      130     23.23      399     90.06      281     52.01
registers       1,381   503.91     3,966   1,445.65   4,455   1,623.86
combinational   6,852   654.13     12,141  1,153.50   13,240  1,383.66
hold buffers    463     36.46      357     31.62      1,258   104.14
well taps       1,248   36.39      1,325   38.64      4,264   124.34
own cells       10,074  1,254.13   18,188  2,759.47   23,498  3,288.01
=============== ======= ========== ======= ========== ======= ==========

The clock tree holds 23 clock gates in the bank, 148 in the pool and 22 in
the top. The runs leave out 4 macros and 7,093 fill and decap cells in the
bank, 6 macros and 15,260 fill and decap cells in the pool, and 5
partitions and 77,503 fill and decap cells in the top.

4. Release 1.3 aims
===================

``make check-targets`` holds the aims of release 1.3 beside the SLVT share
and the IR-drop split. The own power and area of each level may not rise
above the release 1.2 figures of section 3. Run on the power and IR runs of
the release 1.2 rebuild, it printed the lines below.

::

   PASS  slvt_share l4lb_top: 3.1% of 19234 cells (at most 35.0%)
   PASS  slvt_share l4lb_bank: 9.8% of 8826 cells (at most 35.0%)
   PASS  slvt_share l4lb_pool: 2.7% of 16863 cells (at most 35.0%)
   PASS  ir_drop top: 0.43% (at most 2.0%)
   PASS  ir_drop l4lb_bank: 0.29% (at most 1.0%)
   PASS  ir_drop l4lb_pool: 0.39% (at most 1.0%)
   PASS  ir_drop rail, top and worst partition: 0.82% (at most 3.0%)
   FAIL  slvt_outside_spare_clusters l4lb_bank: 7.5% of 8826 cells, spare_11_ and spare_12_ left out (at most 2.0%)
   FAIL  hold_buffers l4lb_top: 1258 (at most 629)
   FAIL  hold_buffers l4lb_bank: 463 (at most 287)
   PASS  hold_buffers l4lb_pool: 357 (at most 357)
   PASS  own_power l4lb_top: 6.5618 mW (at most 6.5618 mW, release 1.2)
   PASS  own_area l4lb_top: 3288.01 um2 (at most 3288.01 um2, release 1.2)
   PASS  own_power l4lb_bank: 1.6410 mW (at most 1.6410 mW, release 1.2)
   PASS  own_area l4lb_bank: 1254.13 um2 (at most 1254.13 um2, release 1.2)
   PASS  own_power l4lb_pool: 3.3508 mW (at most 3.3508 mW, release 1.2)
   PASS  own_area l4lb_pool: 2759.47 um2 (at most 2759.47 um2, release 1.2)

Release 1.2 misses three of the new aims, as expected. The bank holds 865
SLVT cells, of which 206 stand in its two spare clusters, the islands that
the placement numbers last. The other 659 are 7.5% of its cells. The top
holds twice its aim of hold buffers and the bank 463 against 287.

The spoilt case of the check fails every new aim, each level's line
included (``make test-check-targets``, 13 failures found).

In the release 1.3 run the check printed the lines below for the base.

::

   PASS  slvt_outside_spare_clusters l4lb_bank: 1.1% of 8860 cells, spare_11_ and spare_12_ left out (at most 2.0%)
   FAIL  hold_buffers l4lb_top: 793 (at most 629)
   PASS  hold_buffers l4lb_bank: 240 (at most 287)
   PASS  hold_buffers l4lb_pool: 338 (at most 357)
   PASS  own_power l4lb_top: 6.5285 mW (at most 6.5618 mW, release 1.2)
   PASS  own_area l4lb_top: 3225.87 um2 (at most 3288.01 um2, release 1.2)
   FAIL  own_power l4lb_bank: 1.6652 mW (at most 1.6410 mW, release 1.2)
   FAIL  own_area l4lb_bank: 1256.27 um2 (at most 1254.13 um2, release 1.2)
   PASS  own_power l4lb_pool: 3.3207 mW (at most 3.3508 mW, release 1.2)
   PASS  own_area l4lb_pool: 2739.04 um2 (at most 2759.47 um2, release 1.2)

5. Not checked
==============

The IR drops of section 4 come from runs that count the partitions at
nothing, so the top's 0.43% is well below the 1.07% of the release run.
They only show that the check reads its inputs, and the release runs'
figures stand.

The revisions' banks of release 1.2 were measured with the power check
alone (1.6723 and 1.6768 mW, 1,254.13 um2 each). The revisions' tops were
not, since their power check fails alone. Each revision's top keeps the
base top's cells and is held to the base top's release 1.2 figures.

5. Release 1.4
==============

The own cells of each level in the release 1.4 run (``make signoff
SIGNOFF_FLAGS=--record`` of commit 7f941d0, ``make own-power``) are given
below beside release 1.3's.

=================================== ========= ========= ========= ========= ========= =========
Figure                              Bank 1.3  Bank 1.4  Pool 1.3  Pool 1.4  Top 1.3   Top 1.4
=================================== ========= ========= ========= ========= ========= =========
clock tree (mW)                     0.3633    0.3766    1.0462    1.0535    1.3490    1.3134
registers (mW)                      0.5429    0.5434    1.6101    1.6079    2.3744    2.3693
combinational (mW)                  0.7494    0.7589    0.6521    0.6657    2.7799    2.6917
hold buffers (mW)                   0.0096    0.0083    0.0123    0.0151    0.0251    0.0190
own power (mW)                      1.6652    1.6871    3.3207    3.3422    6.5285    6.3933
own cell area (um2)                 1,256.27  1,273.64  2,739.04  2,743.07  3,225.87  3,218.37
sign-off power_mw, release run      29.152    29.209    37.358    37.380    160.495   160.609
=================================== ========= ========= ========= ========= ========= =========

The bank's own power and area rose again, with the new netlist, 28 more
spares and 353 hold buffers against 240 (``signoff/pending``). The pool's
rose by 0.0215 mW and 4.03 um2 but stays below release 1.2's, and the
top's fell, with 630 hold cells and buffers against 793.
