Clock alignment across the hierarchy
====================================

The project's clock check (``make clock-tree``) reads the final netlists and
parasitics of all three levels flat and reports, at SS and FF, the late
arrival of the rising edge of ``clk`` at the register clock pins of the top
and of each partition copy: skew, insertion delay and the offset of each
copy's mean arrival from the top's registers, against the targets of the
Beihai-L4LB Design Specification, section 7.1.

1. Cause
--------

Run on the layouts of run 21 of the run table, the check failed at both
corners. A partition's own tree is about 250 ps long at SS, nearly as long
as the top's, so the top's clock tree was to reach the partitions' clock
pins about 2 ps after the clock port. The far banks' pins are about 100 um
from the port, and the earliest net near them was the root buffer's, so
banks 0, 2 and 3 were clocked 105 to 111 ps after the port and their
registers 67 to 78 ps after the top's. The lines of the SS report were:

::

   clock SS level    registers    root    mean     max    skew insertion  offset
   clock SS top         4353     0.0   286.4   307.0    32.9     307.0    +0.0
   clock SS u_bank0     1342   110.7   361.4   383.9    43.7     273.2   +75.1
   clock SS u_bank2     1342   104.5   353.5   375.9    43.7     271.4   +67.1
   clock SS u_bank3     1342   107.8   364.4   386.9    43.7     279.0   +78.0
   clock SS engine     13788     0.0   311.4   386.9   113.7     386.9
   FAIL clock tree at SS: 4 targets missed

2. Fix
------

After the tree is built, the partitions' clock buffers are first hung as
before, and the worst lateness against their aim is measured (83.7 ps in
the trial, 104.7 ps in the release build). Buffers (BUFx4, LVT) are then
added one at a time between the clock port and the register tree's root
until that lateness is covered (four, 99 ps and 111 ps), and the partitions
are hung again, the near ones on the new nets of that chain. In that second
pass the distance to a net weighs a tenth as much as before, since every
net near a far bank is now late. The partitions aim 20 ps later than the
estimate after the tree, because the top's registers came out 30 ps later
after routing, and the partitions' pins within 10 ps.

3. Figures
----------

The figures of the trial route of the top (its flow's own parasitics, with
the partitions of run 21) are listed below with those before the change.

========================== ============ =============
Figure at SS               Before       Trial route
========================== ============ =============
top registers, mean        286.4 ps     377.5 ps
worst partition offset     +78.0 ps     +16.5 ps
engine skew                113.7 ps     68.9 ps
engine insertion delay     386.9 ps     409.0 ps
flat setup slack           +60.8 ps     +60.8 ps
flat hold slack at FF      +11.6 ps     +11.4 ps
========================== ============ =============

The top's insertion delay grows by about 100 ps, which the port budgets do
not see, because they count from the registers' mean arrival.

The release build (``make signoff`` of commit 8021f48 in an empty build
folder) passes the check at both corners. Its figures at SS and FF are
listed below (``runs/own_checks.txt``).

========================== ============ ============
Figure                     SS           FF
========================== ============ ============
top registers, mean        386.6 ps     225.0 ps
worst partition offset     -20.7 ps     -5.5 ps
skew within a level        43.7 ps      25.4 ps
partition insertion delay  298.9 ps     182.8 ps
engine skew                62.8 ps      34.0 ps
engine insertion delay     407.4 ps     239.7 ps
flat setup slack           +68.7 ps     +318.2 ps
flat hold slack            +34.6 ps     +11.3 ps
========================== ============ ============

Bank 3's insertion delay from its own clock pin is 1.1 ps under its target
of 300 ps. The far banks' pins are reached through a longer wire with a
slower edge, which lengthens their own trees by about 15 ps against the
near banks'. The spoilt case ``clock_slow_bank`` (bank 0's clock buffers
half as slow again) fails the check with bank 0 at +63.6 ps.
