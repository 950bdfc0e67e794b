..
   ==========================================================================
   top_clock.rst : top clock of the smaller outline, and port hold
   ==========================================================================

===============================
Top clock and hold at the ports
===============================

The release 1.1 top keeps the clock structure of release 1.0: the top's
register tree starts behind a chain of buffers at its root, and each
partition's clock pin hangs on the chain or tree at the point whose
arrival, with the partition's own latency, brings its registers to the
top's mean arrival. Two things were asked of the new clock: at least 5 ps
of insertion-delay margin at every partition after revision 2, through the
driver and wire at its clock pin, and fewer hold buffers at the descriptor
inputs, where 898 of release 1.0's 908 served the ingress registers.

All trials below were made on the 52-row spine with the partitions of
release 1.0 (``make -f flow/flow.mk route-l4lb_top`` in a trial build
folder), and measured with the project's own checks on the trial's routed
top (``make clock-tree``, ``make flat-timing``, ``make hold-classes``)
pointed at it, beside the partitions' release 1.0 sign-off runs. The
trials' own parasitics were the flow's extraction of the routed top, not
the sign-off's. The
trials' scripts were variants of ``flow/l4lb_top/clock_top.tcl`` that were
not committed, except the last.

1. Partition clock pins
=======================

In release 1.0 one BUFx12 per partition stood at the tree net and drove
about 100 um of wire to the partition's clock pin. At SS the edge at the
pin was slow enough that bank 0's own tree took 281.3 ps in its view and
298.7 ps read flat, 299.9 ps after revision 2. Now a local BUFx12 stands
beside each clock pin and a trunk buffer at the tree net drives the wire
to it. The trunk's net and size (BUFx6f to BUFx16f) are chosen so that the
pin's arrival comes nearest the aim, from the three nets of the chain or
tree nearest the time needed. Each trunk loads the root chain, so all
partitions are hung three times in a row.

The aims are estimated with placement parasitics. On the routed top of
trial I these came within 6.4 ps of the extracted arrivals at the
partitions' pins, where an estimate on global routes read up to 21 ps late, and trimming on global
routes (trial B) left the pool 32 ps late. The top's own registers come
about 18 ps later after routing than estimated, so the partitions aim
15 ps after them. The last chain stage is taken out again where it would
overshoot by more than it falls short, which saves about 10 ps of
insertion on every register.

2. Hold at the descriptor inputs
================================

Inputs keep a minimum delay of 0 from the mean arrival of the top's
registers, as the specification's port budget says. The hold check of an
input launches at the reference register's early clock and captures at the
ingress register's late clock, with no common path credited between the
two. In release 1.0 the path from ``desc_data[117]`` into
``u_ingress.skid[117]`` read as below at FF.

======================================= ============
Item                                    ps
======================================= ============
reference register, early clock         194.5
ingress register, late clock            225.9
check skew                              31.4
uncertainty and library hold            10.9
data delay, input buffer and wire       23 to 51
flow's hold margin                      8
======================================= ============

About 20 ps of the check skew are the 5% derates on the two clock paths of
about 210 ps, and about 10 ps the gated ingress registers' later arrival.
With the median library hold of 7.6 ps, a port path of 23 ps therefore
needs about 34 ps more, two or three hold buffers a bit.

The ingress gates (and those of the stages that copy the descriptor on)
were hung early on the tree in the trials listed below, each as one group
on a trunk of its own. A register that captures an input needs about 30 ps
of lead at FF to need no hold buffer. A path of wire gives the group a
larger lead at SS than at FF, and a path of repeated buffers the same
share of the latency at both, so the lead at SS is 50 ps or more. The level's skew target
is 50 ps at SS, and the rest of the tree spreads over about 23 ps.

===== ================================================ ===== ===== ========= ======= ======== ========
Trial Front-end gates and aim                          Top   Flat  Partition Engine  Hold     Of them
                                                       skew  hold  offsets   inser-  buffers  at the
                                                       SS    FF    SS        tion SS (top)    ingress
===== ================================================ ===== ===== ========= ======= ======== ========
A     ingress gates, 30 ps ahead at SS, one buffer      53.9  6.9   -26.0 to  456.2   1,253    1,080
      each; partitions by one trunk buffer                          +34.9
B     none; partitions trimmed on global routes         26.0  0.2   +1.0 to   427.8   1,141    1,118
                                                                    +32.0
C     ingress, stage-1 and dispatch gates on one local  53.2  3.1   -1.5 to   461.5   666      496
      buffer, 20 ps ahead at SS, on global routes                   +37.8
D     the same gates, a local buffer each, 15 ps ahead  34.5  8.4   -18.7 to  401.3   1,131    1,085
      at SS, on placement estimates                                 +3.6
E     the same, 20 ps ahead at FF; 160 um trunk wire    88.5  8.5   -14.9 to  402.3   379      243
                                                                    +9.3
F     the same with a buffer every 60 um, 15 ps ahead   63.1  8.1   -0.4 to   437.8   704      575
      at FF                                                         +11.6
G     as F with the hash gates, 12 ps ahead at FF       38.1  8.2   -10.1 to  437.6   1,086    1,017
                                                                    +2.9
H     as F, 25 ps ahead at SS                           54.7  -5.0  -16.6 to  423.7   769      588
                                                                    +13.1
I     none; local and trunk buffers, placement          23.8  6.8   -14.4 to  403.7   1,172    1,146
      estimates (kept)                                              +2.4
===== ================================================ ===== ===== ========= ======= ======== ========

Skew and offsets are in ps at SS, flat hold is the worst hold slack at FF
read flat, and the targets are 50 ps of skew within a level, 30 ps of
offset, 450 ps of engine insertion and 0 ps of flat hold. Every trial that
cut the ingress buffers by a third or more (C, E, F, H) broke a target:
the level's skew (C, E, F, H), a partition's offset (C), the engine
insertion delay (C) or the flat hold at FF (H). Of the others, A and B
broke targets too, and in D and G, which met every target, the ingress
registers came out too little ahead of the mean in the routed layout to
save buffers. In H the flat reading times the
inputs from the mean of all registers, partitions included, and a port
path that the top's own repair left 8 ps over at its own reference came
out 5 ps short. The early gates were therefore left out, and the ingress
registers keep the tree's own latency.

3. Results
==========

The release 1.1 run (``make signoff`` of 32ee215 in an empty build folder)
builds trial I with the M5 pairs centred (run 61). Its clock, read flat by
``make clock-tree``, is compared with release 1.0 below, at SS.

====================================== ================ ================
Figure                                 Release 1.0      Release 1.1
====================================== ================ ================
insertion delay, banks 0 to 3          284.5 to 298.7   274.1 to 274.7
insertion delay, pool                  252.1            249.7
insertion delay after revision 2       up to 299.9      275.3 to 275.9
partition offsets from the top         -21.3 to +5.6    -13.6 to +13.3
skew of the top's registers            21.8             26.0
engine insertion delay                 411.4            405.8
engine skew                            68.7             62.4
====================================== ================ ================

The hold buffers of the top, sorted by ``make hold-classes`` on each run's
sign-off netlist and FF parasitics, are listed below by the kind of the
endpoint that each serves.

============================ ============ ============
Kind                         Release 1.0  Release 1.1
============================ ============ ============
scan input (SI)              38           10
scan enable (SE)             2            4
data (D)                     868          1,047
of them into the ingress     868          1,020
of them into stage 1         0            24
macro and port               0            0
total                        908          1,061
hold slack at FF (sign-off)  +7.6 ps      +6.0 ps
============================ ============ ============

The ingress registers' median check skew is 31.0 ps (skid) and 30.1 ps
(packet), against 31.5 and 30.9 ps in release 1.0, and their median data
delay, without the hold buffers, 21.5 and 39.3 ps, against 23.4 and
42.1 ps. The paths are shorter by about 2 ps for the same skew, and the
repair added 152 buffers more on them.

4. Failed or unchecked
======================

The hold buffers at the descriptor inputs are not fewer than in release
1.0. Their cause is the zero minimum input delay against derated clock
paths of about 210 ps at FF, and no placement or tree position of the
ingress gates that meets the level's skew target removes it. A smaller
count would need the input's minimum delay above 0, which the port budget
does not give, or delay cells of more than one buffer's delay in the hold
repair, which was not tried. The trials were judged by the project's own
checks and the flow's reports, not by sign-off.
