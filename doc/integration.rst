..
   ==========================================================================
   integration.rst : notes for placing the engine in the chip
   ==========================================================================

==================================
Beihai-L4LB Integration Notes
==================================

Beihai-L4LB is one hardened top, ``l4lb_top``, of 374.112 x 186.840 um with
four ``l4lb_bank`` partitions and one ``l4lb_pool`` partition inside it. The
chip holds one engine in each of its eight switch pipelines. The engine sits
between the parser, on its west edge, and the traffic manager, on its east
edge. Its ports, formats and registers are defined in the Beihai-L4LB
Interface Specification, and its design in the Beihai-L4LB Design
Specification.

1. Clocks
=========

The engine needs the two clocks listed below. They are asynchronous to each
other, and the engine makes its own crossing between them.

=========== =========== ====== ==================================================
Clock       Frequency   Side   Source
=========== =========== ====== ==================================================
clk         1.0 GHz     south  the pipeline's core clock
aging_clk   156.25 MHz  south  the switch time base
=========== =========== ====== ==================================================

In shift mode both clocks run at 100 MHz. The engine has no divided clock
and no generated clock at its ports.

The clock tree inside the engine reaches the registers of ``clk`` at a mean
of 380 ps after the port at SS and 224 ps at FF, with 62 ps and 35 ps
between the earliest and the latest register (release 1.1 run, ``make
signoff`` of commit 32ee215, ``make clock-tree``; after revision 2, 380 ps and 225 ps, with 63 ps and 35 ps). The port budgets count from that mean
arrival, and the top's Liberty view carries the latency.

2. Resets
=========

``rst_n`` and ``aging_rst_n`` are asynchronous and active low. Each is
synchronized inside the engine by two flops in its own domain and used
synchronously. Each must be held low for at least eight cycles of its own
clock while that clock runs. They may be released in either order, and no
order between them is needed at power-up.

The core reset clears every valid bit, the transit filter and the pool
table, and resets the VIP state, the counters and the sweep period. The
member table keeps its contents. ``desc_ready`` and ``res_valid`` fall
within three edges of ``rst_n`` falling, and a packet whose result has not
been taken by then returns none (Beihai-L4LB Interface Specification,
section 6). ``desc_ready`` rises about 260 cycles after ``rst_n`` is
released, when the clearing is done. The sweep period returns to 0, so the
host must send AGING_SET again after a core reset.

The aging reset is independent of the core reset. It restarts only the
time-base divider, and may be applied at any time, in mid-traffic too. The
engine ignores the time base while that reset is low and for two cycles
after, so the reset adds no tick and starts or stops no sweep. The divider
counts again from zero, so the next tick comes 64 ``aging_clk`` cycles after
the release, and a tick that falls due on the edge where the reset is
applied is dropped. ``desc_ready`` is low while either reset is applied, and
for the few cycles that the engine's synchronizers take to see the
release.

3. Port timing
==============

The budgets below are the delays outside the engine, from the clock edge,
that the chip may use. The engine's constraints drive every input from a
BUFx2 cell and load the outputs as listed.

================================= ======= ========== ==========================================
Ports                             Side    Outside    Load
                                          (ps)
================================= ======= ========== ==========================================
``desc_valid``, ``desc_data``     west    350        none (input)
``desc_ready``                    west    350        5 fF
``res_valid``, ``res_data``       east    450        10 fF
``res_ready``                     east    450        none (input)
every other port                  south   300        5 fF
================================= ======= ========== ==========================================

``res_valid`` comes from a flop, and ``desc_ready`` from a flop through one
gate with the synchronized core reset. The budgets assume the
parser against the west edge and the traffic manager across the pipeline
from the east edge.

4. Hand-off views
=================

The project's Makefile builds the views below for every level, from the
routed database of each level, and ``make handoff`` collects them under
``build/handoff/<level>/``. The chip uses the top's views, and the
partitions' views are given for reference and for flat timing.

=========== ==================================================================
View        Contents
=========== ==================================================================
GDS         the layout, with the partitions merged into the top
LEF         the abstract, with signal pins on M4 and M5, obstructions on
            M1 to M8 and the supply pins on the M9 straps
Liberty     timing at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT, each
            written in a run of its own
netlist     the routed netlist, hierarchical at the top
SPEF        the extracted parasitics of each level
SDC         the constraints of each mode, func and shift
=========== ==================================================================

The macros have a typical timing view only. Timing derates them by 10%, so
figures through a macro are estimates until a characterized view exists.

5. Power
========

The engine has one supply, VDD, and its ground, VSS, with no power domains.
Power enters at feed points on the M9 straps of the top, every 50 um for
each rail, 32 points per rail. The chip grid must reach every feed
point. The engine's static drop budget of 3% of the supply on each rail is
counted from the feed points, 2% in the top and 1% inside each partition.
The chip's own drop to the feed points is outside that budget.

The 22 macros are counted at 81 mW in all (4.0 mW for each of the 18
256x128 macros, 2.5 mW for each of the three 256x64 and 1.5 mW for the
256x32). The logic power is taken from the workload run's activity.

6. Scan
=======

The engine has full scan through 29 chains, each of at most 1,000 flops, on
``scan_in[28:0]`` and ``scan_out[28:0]``. Bits 4i+3 to 4i belong to bank i,
bits 20 to 16 to the pool, and bits 27 to 21 to the top's chains on
``clk``. Bit 28 is the top's chain of the nine flops of the ``aging_clk``
domain. The modes are listed below.

====== =========================== ======== ====================================
Mode   Clocks                      scan_en  Note
====== =========================== ======== ====================================
func   clk 1.0 GHz, aging_clk      low      normal operation
       156.25 MHz
shift  both at 100 MHz             high     every clock gate is open, and a
                                            load takes at most 1,000 cycles
====== =========================== ======== ====================================

``scan_en`` must stay low in func mode.

The layout times ``scan_en`` over two functional cycles, so each change of
``scan_en`` must be made at least 2 ns before the next rising clock edge.
The tester changes it with the clocks held low, one shift period before the
next rising edge. The scan shift testbench (``make scan-shift``) asserts the
2 ns limit on the routed netlist of every level.

7. Throughput and latency
=========================

The engine accepts one packet per cycle. Without contention ``res_valid``
rises 13 cycles after the edge that accepts a packet, against a limit of
16, and with ``res_ready`` high the result is taken on the next edge, 14
cycles after acceptance. Under load, queueing at dispatch or in the result
FIFO adds to this, with no bound of 16 (Design Specification, section 9.1).

``desc_ready`` falls in the cases listed below. Outside them the engine
takes a packet in every cycle.

=================================================== =============================================
Case                                                Stall
=================================================== =============================================
after a core reset                                  about 260 cycles
UPDATE_BEGIN, UPDATE_COMMIT or UPDATE_END           about 11 cycles each, more while filter
                                                    writes of a PENDING VIP are queued
one bank receives every lookup, with maintenance    2 cycles for each insert, 2 of every 10
                                                    cycles at one miss in eight lookups
more than 0.5 new flows per cycle over four banks   while a bank receives more than one insert
                                                    per eight cycles, in NORMAL as in PENDING.
                                                    About 1.5% of cycles at 0.68 new flows per
                                                    cycle
a VIP in PENDING with many new flows                while its filter write queue is nearly full.
                                                    The queue's own limit, about 0.72 new flows
                                                    per cycle, lies above that of the banks
MEMBER_WRITE after MEMBER_WRITE                     up to 8 cycles, because consecutive ones
                                                    leave dispatch at least 9 cycles apart
result stream held                                  after 20 packets, 16 results waiting or in
                                                    flight and 4 packets in the front end
=================================================== =============================================

The testbench's measured throughput is given in the Beihai-L4LB Design
Specification, section 9.8. The goal of 99% is met at 25% and at 50% new
flows, also with all traffic on one VIP in PENDING.

8. Result stream
================

The receiver of ``res_data`` must follow these rules:

- take exactly one result for each accepted packet, in acceptance order,
  and match them by order or by tag,
- expect ``res_data`` to hold while ``res_valid`` is high and
  ``res_ready`` low,
- keep ``res_ready`` high to reach the stated throughput, because the
  engine holds only 16 results,
- send a result with SLOW_PATH to the slow path, whatever its address,
- treat a result with NO_BACKEND as having no backend (its address is
  zero),
- pass configuration results (CONFIG) to the host, which reads REFUSED and
  UNKNOWN and the status data in address bits 31:0.

A refused UPDATE_BEGIN is normal. It is refused while another VIP is being
updated, during the filter clear that follows an UPDATE_END (its timing is
given in the Beihai-L4LB Interface Specification, section 2.2), and until
two sweeps have run since the last result of the VIP's old version. The
host retries it later.

9. Bring-up
===========

After a core reset the host writes the member table with MEMBER_WRITE, and
configures each VIP by UPDATE_BEGIN to version 1, POOL_WRITE of version 1,
UPDATE_COMMIT and UPDATE_END. The VIPs are configured one at a time, and an
UPDATE_BEGIN refused during the previous VIP's filter clear is sent again.
Until its first UPDATE_COMMIT a VIP returns results with SLOW_PATH and
NO_BACKEND, and its flows are not kept. The 512 member entries take about
4,600 cycles, because each MEMBER_WRITE waits 9 cycles after the one
before. The host then sets the sweep period with AGING_SET, in ticks of
409.6 ns.

A later update of a VIP needs two whole sweeps since the last result of its
old version. Aging must therefore be running, because with a period of 0 no
sweep starts and every later UPDATE_BEGIN of a VIP is refused. A sweep also
needs free edges in every bank. With every lookup in one bank at one miss
in eight no sweep completes, so no entry ages and every UPDATE_BEGIN is
refused while that load lasts (Design Specification, section 3.6).

10. Revisions
=============

The engine is delivered in three revisions, each laid out inside the same
outlines with the same pins, macros and clock tree. Revision 1 changes the
routed bank of the base by a scripted ECO, and revision 2 changes the
routed bank of revision 1. The pool is the base's in all three. The top
layout of a revision is also the base's, which means its routed database,
netlist, parasitics and LEF. Only the top's GDS and Liberty views are
written again for a revision, because they carry the revised banks. The
changes seen at the engine's ports are listed below.

========== ================================ ===================================================
Revision   Change                           Seen by the integrator
========== ================================ ===================================================
base       frozen design                    status register 7 reads zero. An insert into a
                                            full set is refused and the result carries
                                            SLOW_PATH
1          eviction (Design Specification,  an insert into a full set takes the lowest idle way
           section 10.1)                    that no touch or pending entry holds. An evicted
                                            flow that is still live misses on its next packet,
                                            takes a new flow's version and may move to another
                                            backend, with no flag in its result. Register 7
                                            still reads zero
2          refused-insert telemetry         status register 7 holds REFUSED_COUNT (bits 7:0,
           (section 10.2), on revision 1    saturating at 255) and REFUSED_SEEN (bit 31,
                                            sticky). Both clear with the core reset only
========== ================================ ===================================================

Revision 1 is delivered only with the customer's approval of the eviction
policy of the Design Specification, section 10.1. Without it the base is
delivered, and revision 2 is not built on the base alone.

The views of each revision come from ``make handoff``, the base's in
``build/handoff/<level>/`` and each revision's in
``build/handoff/<rev>/<level>/`` with the routed databases. A revision's
``manifest.txt`` names the source of each file. The views that a revision
shares with the base are listed below.

=========== ====================================== ===================================
Level       Own to each revision                   Same as the base
=========== ====================================== ===================================
l4lb_bank   GDS, Liberty, netlist, SPEF, routed    LEF (pins, pin order, outline),
            database                               macros and clock tree
l4lb_pool   none                                   every view
l4lb_top    GDS (with the revision's banks),       routed database, netlist, SPEF and
            Liberty                                LEF
=========== ====================================== ===================================

What a revision shares with the base is checked for each revision by the
checks below, which ``make signoff`` runs after the revision's layout.

============================================== ==================================================
Check                                          Holds the revision to
============================================== ==================================================
sign-off of the bank, frozen parts             the base's routed bank, for both revisions
                                               (ports, pins, pin order, outline, clock tree,
                                               placement and base layers: the same cells in the
                                               same places, fill too), with no cell added or moved
``make REV=<rev> check-spare-budget``          at most 2% of the bank's cells without spares
                                               brought into use, added or moved
``make REV=<rev> mask-diff``                   the base bank's GDS on every layer below the first
                                               metal
``make REV=<rev> check-floorplan-l4lb_bank``   the base bank's die and core. The bank's
                                               utilization is reported as a figure only
sign-off of the top, frozen parts              the base top's routed netlist (ports, every cell
                                               and connection, clock tree)
``make REV=<rev> check-revision-top``          the base top's routed DEF, read unchanged by the
                                               revision's top and by its GDS merge, and the bank
                                               abstracts, whose outline, pins and pin order must
                                               match the base's LEF
============================================== ==================================================

Both revisions pass every one of these in the release 1.4 run (``make
signoff`` of commit 7f941d0).

10.1 Spare cells and changed masks
----------------------------------

Every level holds spare cells in small islands across its core: gates and
scan flops named ``spare_<island>_<n>``, whose inputs are tied low by TIELOx1
cells named ``spare_<island>_tie`` or ``spare_<island>_t<k>_tie``. A
revision is a metal-only change of the bank. It joins spare cells into its
logic and adds, moves, resizes or removes no cell, so the layers below the
first metal stay the base's. The spares that a revision brings into use,
with any cell that it adds or moves, stay within 2% of the bank's standard
cells without spares, as its ECO report counts them (``make REV=<rev>
check-spare-budget``).

``make handoff`` writes ``spares.txt`` beside the views of each level, for
the base and for each revision. Its first line gives the number of spares
and the routed DEF that they are listed from. Each further line gives one
spare's instance name, its cell, the x and y of its origin in um and its
orientation as the DEF writes it. A revision's list holds the spares that
it has brought into use and those still free, under the same names.

``make REV=<rev> mask-diff`` compares the revision's bank GDS with the
base's, layer by layer over the whole flattened layout, and writes
``mask_diff.txt`` beside the revision's routed bank. It has one line for
each layer of either file, with its GDS layer and datatype, its name from
the platform's layer properties, its class, the number of shapes and labels in each
file, the area of the difference in um2 and the verdict. A layer differs
when its merged shapes or its labels differ. The shape counts can differ
where the same metal is cut into other pieces, so only the verdict tells.
The class is metal for M1 to M9 and V0 to V9, with every datatype (drawing,
pin, label), and base for all other layers: wells, fins, gates, active,
implants, local interconnect, threshold layers, cell boundaries, the die
area and any layer that the platform does not name. V0, which joins the
cells' local interconnect to M1, is counted as metal, since it is cut with
the metals. A base layer that differs fails the check. The revision's
``manifest.txt`` repeats the layers that differ, which are the masks that
the revision changes; every other mask of the bank is the base's.

In the release 1.4 run both revisions change the same ten masks of the
bank as in releases 1.2 and 1.3: M2, M3, M4, M5 and M6 and the vias V1, V2,
V3, V4 and V5. Every base layer, V0 and M1 are the base's. The spares that
each brings into use are 107 (revision 1) and 73 (revision 2, one of them
a buffer for a new load's slew) of the bank's 462, within 172 each (2% of
the bank's 8,636 cells without spares).
