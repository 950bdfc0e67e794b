Transit filter bandwidth at 50% new flows
=========================================

One insert per eight cycles in each of four banks is 50% new flows at one
descriptor per cycle. The testbench's workload run measures that load with
all traffic on one VIP in PENDING, where every miss sets the flow's three
bits in the transit filter. The runs below are of ``make bench`` (the
four-state simulator) and of the sign-off's bench check on the RTL.

1. Cause
--------

Each filter index had its own 256x64 single-port macro, so every miss took a
read and a write of all three macros. At 0.5 misses per cycle that is one
access per macro per cycle, the whole capacity, and the 16-entry queue kept
``lkp_ready`` low for about a fifth of the cycles.

2. Fix
------

A flow's three bits now lie in one row of one macro (macro
(index1[13:6] ^ index2[13:6]) mod 3, row index0[13:6]), and each macro has
its own read-modify-write engine behind the in-order queue. A miss costs one
read and one write of one macro. A cycle model of the queue, made for the
review of the change, gives about 0.75 writes per cycle served and more than
99.99% accepted at 0.5 misses per cycle. The cost is a somewhat higher
false-positive rate of the filter (1.5% against 1.1% after 4,096 PENDING
misses), which gives such a flow the old version for its whole life.

3. Figures
----------

The figures before and after the change are listed below.

================================================= ========== ========== ========== ==========
Run and load                                      Before,    Before,    After,     After,
                                                  make bench sign-off   make bench sign-off
================================================= ========== ========== ========== ==========
``workload`` 25% new flows, NORMAL                99.88%     99.95%     99.88%     99.95%
``workload`` 50% new flows, NORMAL                99.79%     99.53%     99.79%     99.53%
``workload`` 50% new flows, one VIP in PENDING    78.78%     80.67%     99.85%     99.88%
``transit`` 100% new flows, the VIP in PENDING    50.40%     50.40%     75.84%     75.67%
================================================= ========== ========== ========== ==========

The workload run now fails when any of its three figures is below 99%; on
the previous filter it fails with ``throughput_50pct_pending 78.78% below
99%``. The pool grew from 14,087 to 14,399 cells at synthesis, and its
routed setup slack at SS in the flow went from +48.3 ps to +27.8 ps, on the
member index multiply, which the change does not touch.

4. Not checked
--------------

The 50% NORMAL figure is 0.53 points above the goal on one seed, so a small
change of the stimulus could take it below. The false-positive rate is a
computed figure; the bench checks one false positive built on purpose, not
the rate.
