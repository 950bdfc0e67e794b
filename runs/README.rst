..
   ==========================================================================
   README.rst : table of the layout runs and their records
   ==========================================================================

============
Layout runs
============

Each row is one run of the flow at SS with 5% derate and 30 ps setup
uncertainty, in the order they were made. Hold is at FF, and overflow and
DRC count after global and detailed routing (overflow on the real tracks).
A dash marks a figure that the stage reached does not give, or one that
was not kept. Area is the standard-cell area after the stage. Rows of a
sign-off run give the sign-off's own setup and hold slack, the router's
overflow and the DRC deck's markers.

1. Run table
============

The runs are listed below.

=== ========= =============== ========= ========= ========= ======== ===== =========== ==========================================
No. Level     Stage reached   WNS (ps)  TNS (ps)  Hold (ps) Overflow DRC   Area (um2)  Decided
=== ========= =============== ========= ========= ========= ======== ===== =========== ==========================================
1   bank      placement       -130      -47,600   -         -        -     -           maintenance write data 38 levels deep in a
                                                                                        flat netlist, RTL restructured
2   pool      placement       +93.5     0         -         -        -     -           4,681 flops need a fifth scan chain
3   top       placement       -166.7    -166.7    -         -        -     -           scan_in of the aging_clk chain timed on
                                                                                        clk, constraint fixed
4   bank      placement       +71.8     0         -         -        -     1,091.6     compare stage +71.9 ps, short of 100 ps
5   pool      placement       +24.5     0         -         -        -     -           five chains of about 814 flops
6   top       placement       +13.3     0         -         -        -     -           aging_clk group positive
7   bank      placement       +12.7     0         -         -        -     -           compare stage +30.3 ps, version mux
                                                                                        behind the table hit
8   bank      placement       +41.5     0         -         -        -     1,087.4     compare stage +186.0 ps
9   bank      routed          +4.2      0         +14.0     0        0     -           memories clocked 20 ps after the mean:
                                                                                       about 3,500 hold buffers at their write
                                                                                       data
10  pool      routed          +15.2     0         +13.7     -        3     -           M4 markers at abutted memories, columns
                                                                                       now spaced
11  bank      routed          +16.1     0         +14.1     0        0     -           memories clocked 50 ps before the mean:
                                                                                       8,478 cells (was 11,382)
12  pool      routed          +2.4      0         +14.0     0        0     -           1,075 hold endpoints are scan inputs
13  top       routed          +73.9     0         +3.8      -        10    -           M4 markers at the west descriptor pins, M5
                                                                                       straps moved in, partition latency misread
14  bank      routed          +28.3     0         +14.6     -        0     -           free scan_en gave false paths, layout SDCs
                                                                                       added
15  pool      routed          -1.9      -         +12.6     -        0     -           scan_en clock-gating check only
16  bank      sign-off        +67.2     0         +13.8     0        0     1,179.0     FAIL: gatesim (top RTL assertion), mutants
                                                                                       60 %
17  pool      sign-off        +50.6     0         +13.4     0        0     2,777.4     FAIL: structure, gatesim, mutants 76.7 %
18  top       sign-off        +115.6    0         +6.1      0        0     3,355.7     FAIL: IR 4.86 % against 2 %, structure,
                                                                                       levels
19  bank      sign-off        +66.6     0         +13.1     0        0     1,179.1     PASS, bank RTL of f5618ccb05a8
20  pool      sign-off        +50.6     0         +13.4     0        0     2,777.4     PASS, layout of run 17
21  top       sign-off        +121.4    0         +10.9     0        0     3,312.5     PASS: IR 1.16 % with 2 um M8 and M9 straps
                                                                                       at 6 um
22  top       routed          +115.2    0         +3.6      -        0     3,337.6     clock root delay: partitions within 16.5 ps
                                                                                       of the top's registers (was +78.0 ps)
23  bank      sign-off        +66.6     0         +13.1     0        0     1,179.1     PASS, first build of an empty folder
24  pool      sign-off        +35.7     0         +13.6     0        0     2,709.6     FAIL: mutants 76.7 %, rtl (filter engines
                                                                                       read as a memory), registers kept apart
25  bank      sign-off        +66.6     0         +13.1     0        0     1,179.1     PASS, release build of 8021f48
26  pool      sign-off        +46.9     0         +12.5     0        0     2,717.9     PASS, release build, blocked filter
27  top       sign-off        +119.2    0         +11.3     0        0     3,330.6     PASS, release build: clock check, flat timing
                                                                                       and every own check pass
28  bank      routed          +39.4     0         +12.9     -        0     1,155.0     chains stitched again by clock leaf, hold
                                                                                       margin 8 ps: 287 hold buffers (was 727)
29  pool      routed          +40.4     0         +10.1     -        0     2,663.6     same change: 468 hold buffers (was 1,209)
30  top       routed          +120.0    0         +10.6     -        0     -           same change: 2,020 hold buffers, 1,241 of
                                                                                       them added at global routing
31  pool      routed          +40.6     0         +3.0      -        0     -           trial, no hold repair at global routing:
                                                                                       45 endpoints below 0 ps, repair kept
32  top       routed          +120.0    0         -1.2      -        0     -           same trial: 4 endpoints below 0 ps, hold
                                                                                       mended on the routed layout instead
33  top       routed          -68.6     -204.2    +8.2      -        0     -           no timing repair at global routing: wires
                                                                                       from req_ready miss, setup repair restored
34  top       routed          +102.1    0         +8.2      -        0     3,062.4     sign-off subset FAIL: equiv, chain end
                                                                                       hooked above a shared buffer, walk fixed
35  bank      sign-off        +47.2     0         +12.8     0        0     1,155.0     PASS, closing run of 64642d9
36  pool      sign-off        +46.0     0         +9.6      0        0     2,664.3     PASS, closing run
37  top       sign-off        +118.4    0         +9.3      0        0     3,063.0     PASS, closing run: every own check passes
                                                                                       but the clock check (bank 3 at 310.6 ps)
38  bank      sign-off        +35.5     0         +12.8     0        0     1,170.0     PASS, revision 1 (eviction): 155 cells
                                                                                       added, compare stage +126.8 ps
39  bank      sign-off        +47.3     0         +12.8     0        0     1,181.6     PASS, revision 2 (telemetry): 117 added,
                                                                                       13 removed
40  top       routed          +103.5    0         +8.2      -        0     -           trial, partitions' clock pins driven by
                                                                                       BUFx12: bank 3 insertion 295.6 ps (was
                                                                                       310.6), sign-off slack +118.9 / +7.6 ps
41  bank      sign-off        +47.2     0         +12.8     0        0     1,155.0     PASS, release 1.0 run (make signoff of
                                                                                       24d6296); --release PASS
42  pool      sign-off        +46.0     0         +9.6      0        0     2,664.3     PASS, release 1.0 run; --release PASS
43  top       sign-off        +118.9    0         +7.6      0        0     3,062.0     PASS, release 1.0 run: every own check
                                                                                       passes, bank 0 insertion 298.7 ps;
                                                                                       --release PASS
44  bank      sign-off        +35.5     0         +12.8     0        0     1,170.0     PASS, revision 1 in the release 1.0 run:
                                                                                       155 cells added; --release PASS
45  top       sign-off        +118.9    0         +7.6      0        0     3,062.0     PASS, revision 1's top: flat setup +23.5
                                                                                       ps, bank 0 insertion 299.6 ps; --release
                                                                                       PASS
46  bank      sign-off        +47.3     0         +12.8     0        0     1,181.6     PASS, revision 2: 117 cells added, 13
                                                                                       removed; utilization 49.2% (pending);
                                                                                       --release PASS
47  top       sign-off        +118.9    0         +7.6      0        0     3,062.0     PASS, revision 2's top: bank 0 insertion
                                                                                       299.9 ps; --release PASS
48  bank      routed          +66.6     0         +13.1     -        0     1,179.1     rebuild of 8021f48; rows 48 to 51 give the
                                                                                       sign-off slack check: run 25 reproduced,
                                                                                       worst scan_in[2] into u_aged.value[31] SI
49  bank      routed          +60.7     0         +9.1      -        0     1,173.2     trial, 8021f48 with 8 ps hold margin: the
                                                                                       status read's OR chain stays on SLVT,
                                                                                       request_set[7] worst
50  bank      routed          +51.2     0         +14.1     -        0     1,163.2     trial, 24d6296 with 15 ps hold margin: the
                                                                                       re-stitch alone takes the status read's OR
                                                                                       chain to LVT (+51.2 ps)
51  bank      routed          +47.2     0         +12.8     -        0     1,155.0     rebuild of 24d6296: release 1.0 figures
                                                                                       exactly; setup loss traced to the repair
                                                                                       after the re-stitch
52  top       routed          +64.8     0         +8.2      0        0     -           spine of 52 rows, 374.112 x 186.840 um:
                                                                                       trial A, ingress gates early (skew 53.9)
53  top       routed          +104.9    0         +8.3      0        0     -           trial B, local and trunk buffer at each
                                                                                       partition pin, trimmed on global routes:
                                                                                       pool +32.0 ps off the top's registers
54  top       routed          +102.3    0         +8.2      0        0     -           trial C, front end 20 ps early at SS: 666
                                                                                       hold buffers, skew 53.2, engine 461.5 ps
55  top       routed          +86.7     0         +8.2      0        0     -           trial D, trims on placement estimates:
                                                                                       every clock target met
56  top       routed          +114.6    0         +8.4      0        0     -           trial E, front end 20 ps early at FF over
                                                                                       a 160 um wire: 379 hold buffers, skew 88.5
57  top       routed          +118.6    0         +8.1      0        0     -           trial F, front end on repeaters: 704 hold
                                                                                       buffers, skew 63.1
58  top       routed          +113.4    0         +8.1      0        0     -           trial G, with the hash gates, 12 ps early
                                                                                       at FF: skew 38.1, no fewer hold buffers
59  top       routed          +108.6    0         +8.1      0        0     -           trial H, 25 ps early at SS: skew 54.7,
                                                                                       flat hold at FF -5.0 ps; early gates left
                                                                                       out
60  top       routed          +103.6    0         +8.2      0        0     -           trial I, kept clock: every clock target
                                                                                       met, bank insertion 274 to 276 ps
61  top       routed          +125.5    0         +8.1      0        0     -           M5 pairs centred (3.3 um from both edges);
                                                                                       the release 1.1 run's top, line for line
62  bank      sign-off        +47.2     0         +12.8     0        0     1,155.0     PASS, release 1.1 run (make signoff of
                                                                                       32ee215), identical to run 41; --release
                                                                                       PASS
63  pool      sign-off        +46.0     0         +9.6      0        0     2,664.3     PASS, release 1.1 run, identical to run 42;
                                                                                       --release PASS
64  top       sign-off        +141.5    0         +6.0      0        0     3,091.4     PASS, release 1.1 run: 69,899.10 um2, every
                                                                                       own check passes, banks' insertion 274.1 to
                                                                                       274.7 ps; --release PASS
65  bank      sign-off        +35.5     0         +12.8     0        0     1,170.1     PASS, revision 1 in the release 1.1 run,
                                                                                       as run 44; --release PASS
66  top       sign-off        +141.5    0         +6.0      0        0     3,091.4     PASS, revision 1's top with its frozen
                                                                                       table; --release PASS
67  bank      sign-off        +47.3     0         +12.8     0        0     1,181.6     PASS, revision 2, as run 46; utilization
                                                                                       49.2% as a figure; --release PASS
68  top       sign-off        +141.5    0         +6.0      0        0     3,091.4     PASS, revision 2's top: banks' insertion
                                                                                       275.3 to 275.9 ps; --release PASS
69  bank      sign-off        +70.0     0         +10.6     0        0     1,217.7     PASS, release 1.2 run (make signoff of
                                                                                       1094b8e): 434 spares, 200 ps reserve,
                                                                                       chains end at their ports; --release PASS
70  pool      sign-off        +49.6     0         +9.9      0        0     2,720.8     PASS, release 1.2 run: 351 spares;
                                                                                       --release PASS
71  top       sign-off        +76.1     0         +6.2      3        0     3,163.7     PASS, release 1.2 run: 403 spares; 3 gcell
                                                                                       edges short of tracks at global route,
                                                                                       detailed route clean; --release PASS
72  bank      sign-off        +70.9     0         +10.6     0        0     1,217.7     PASS, revision 1 in metal: 111 spares in
                                                                                       use, base layers kept; --release PASS
73  top       sign-off        +76.1     0         +6.2      3        0     3,163.7     PASS, revision 1's top; --release PASS
74  bank      sign-off        +63.2     0         +10.7     0        0     1,217.7     PASS, revision 2 in metal: 67 spares in
                                                                                       use, nine on spare flops; --release PASS
75  top       sign-off        +76.1     0         +6.2      3        0     3,163.7     PASS, revision 2's top; --release PASS
76  bank      routed          -114.6    -3,754.0  +11.9     0        -     -           repair after the tree on failing paths
                                                                                       alone, with the narrowed reserve
77  bank      routed          -83.9     -2,653.0  +11.1     0        -     -           full repair after placement, failing
                                                                                       paths alone after the tree
78  bank      routed          -29.3     -745.9    +6.0      0        -     -           the same, placement repair aimed 150 ps
                                                                                       further; full repair stays
79  bank      routed          +26.6     0         +11.8     0        -     1,213.8     full repair without SLVT, recovery before
                                                                                       hold: 226 hold buffers; revision 1's hand
                                                                                       edit finds no allocation gate
80  bank      routed          +16.0     0         +8.6      0        -     1,219.9     release 1.3 setting: revision nets kept,
                                                                                       revisions +22.8 and +11.2 ps at SS
81  top       routed          +57.4     0         +8.1      0        -     -           spare flops on their nearest leaf: 1,088
                                                                                       hold buffers, spares up to 421.7 ps
82  top       routed          +55.7     0         +8.2      0        -     3,084.7     a clock buffer each spare island: 665,
                                                                                       spares from 253.1 ps
83  top       routed          +65.1     0         +8.1      0        -     -           the same, wire weighed 3 ps a um: 579,
                                                                                       spares up to 400.4 ps
84  top       routed          +28.9     0         +8.3      0        -     3,110.0     all four hold cells allowed: 843
85  top       routed          +47.2     0         +8.3      0        -     3,101.5     the two slowest hold cells: 793; release
                                                                                       1.3 setting
86  top       routed          +52.5     0         +8.2      0        -     3,117.6     ordinary buffers barred from hold repair:
                                                                                       767 (earlier partition views)
87  bank      routed          +34.5     0         +11.2     0        -     1,208.3     full setup repair at placement: 178 hold
                                                                                       buffers, 1.6215 mW own; hand edit fails
88  bank      routed          +31.7     0         +11.0     0        -     1,178.2     as 87 with the revisions' nets kept: 63
                                                                                       hold buffers; revision 1 -34.2 ps at SS,
                                                                                       revision 2's ECO fails (FLW-0074)
89  bank      sign-off        +31.3     0         +7.8      0        0     1,219.9     PASS, release 1.3 run (make signoff of
                                                                                       35432e1): reserve at 52 endpoints,
                                                                                       recovery, 240 hold buffers; --release PASS
90  pool      sign-off        +54.0     0         +9.9      0        0     2,700.4     PASS, release 1.3 run: 338 hold buffers;
                                                                                       --release PASS
91  top       sign-off        +48.7     0         +8.4      0        0     3,101.5     PASS, release 1.3 run: 793 hold cells and
                                                                                       buffers, 279 gcell edges over adjusted
                                                                                       capacity, none short; --release PASS
92  bank      sign-off        +30.0     0         +7.8      0        0     1,219.9     PASS, revision 1 in metal: 109 spares in
                                                                                       use, base layers kept; --release PASS
93  top       sign-off        +48.7     0         +8.4      0        0     3,101.5     PASS, revision 1's top; --release PASS
94  bank      sign-off        +30.0     0         +12.9     0        0     1,219.9     PASS, revision 2 in metal: 68 spares in
                                                                                       use; --release PASS
95  top       sign-off        +48.7     0         +8.4      0        0     3,101.5     PASS, revision 2's top; --release PASS
96  bank      routed          +27.7     0         +8.7      0        -     1,229.9     release 1.4 RTL, first build: the netlist
                                                                                       renumbered, 148 listed revision drivers
                                                                                       swapped to cells of other functions
97  pool      routed          +27.1     0         +9.2      0        -     2,702.5     release 1.4 RTL: lkp_ready cleared from
                                                                                       the reset input
98  top       routed          +30.9     0         +8.1      0        -     3,066.0     release 1.4 RTL: desc_ready gated by the
                                                                                       synchronized reset; sign-off slack only:
                                                                                       +42.8 ps, +6.4 ps
99  bank      routed          +23.1     0         +8.7      0        -     1,231.8     listed drivers restored only with their
                                                                                       function (4 of 148); sign-off slack and
                                                                                       equiv only: +42.7 ps, +8.6 ps, equal
100 bank      ECO             -         -         -         -        -     -           revision 1, copy over the not-free terms:
                                                                                       43 endpoints unlike; 8 response endpoints
                                                                                       broken by kept cells joined anew
101 bank      ECO             -         -         -         -        -     -           the same with shared kept cells built
                                                                                       anew, then with the terms' clones and
                                                                                       complements: 328 and 445 patch gates, no
                                                                                       spare kinds left
102 bank      routed          -225.1    -3,807.5  +8.6      0        -     -           revision 1, copy from the allocation
                                                                                       gates: 0 endpoints unlike, 130 spares,
                                                                                       -250.1 ps after the patch
103 bank      routed          +20.3     0         +7.9      0        -     1,235.5     revision nets taken again, SLVT group
                                                                                       resized: revisions +32.7 and +33.7 ps, 107
                                                                                       and 72 spares
104 bank      sign-off        +51.4     0         +7.7      0        0     1,237.2     PASS, first release run of the new
                                                                                       netlists (make signoff of 4c9e02f)
105 top       sign-off        +65.6     0         +5.3      0        0     3,107.7     PASS in that run; bank 0 +29.9 ps from
                                                                                       the top's registers, +30.6 ps in revision
                                                                                       1, over 30; revision 2's bank failed slew
                                                                                       (496 ps at a new load)
106 top       routed          +47.3     0         +8.3      0        -     3,092.0     partitions aimed 25 ps after the top's
                                                                                       registers: +3.0 to +19.6 ps (flow
                                                                                       parasitics), flat hold +7.9 ps
107 bank      sign-off        +51.4     0         +7.7      0        0     1,237.2     PASS, release 1.4 run (make signoff of
                                                                                       7f941d0): 462 spares, 353 hold buffers;
                                                                                       --release PASS
108 pool      sign-off        +31.1     0         +8.7      0        0     2,704.4     PASS, release 1.4 run: 434 hold buffers;
                                                                                       --release PASS
109 top       sign-off        +59.7     0         +4.6      0        0     3,094.0     PASS, release 1.4 run: partitions +2.9 to
                                                                                       +16.8 ps, 630 hold cells and buffers;
                                                                                       --release PASS
110 bank      sign-off        +50.6     0         +7.7      0        0     -           PASS, revision 1 in metal: 107 spares in
                                                                                       use, base layers kept; --release PASS
111 top       sign-off        +59.7     0         +4.6      0        0     3,094.0     PASS, revision 1's top; --release PASS
112 bank      sign-off        +47.6     0         +9.5      0        0     -           PASS, revision 2 in metal: 73 spares in
                                                                                       use, one for slew; --release PASS
113 top       sign-off        +59.7     0         +4.6      0        0     3,094.0     PASS, revision 2's top; --release PASS
=== ========= =============== ========= ========= ========= ======== ===== =========== ==========================================

2. Records
==========

The runs that decided something have a record of their own:

- Bank compare stage at placement (runs 4, 7 and 8).
- Placed timing excerpts and pictures of each level (``<level>_placed.txt``
  and ``<level>_placed.png``), from the latest placement of each level.
- Routing and sign-off of each level (``<level>_route.rst``), with the
  verdict lines of its last sign-off run (``<level>_signoff.txt``) and a
  picture of that routed layout (``<level>_routed.png``). The verdict lines,
  pictures and ``signoff.csv`` are now those of the release 1.2 run (runs
  69 to 75; ``signoff.csv`` holds the figures of every level of the base
  and of both revisions).
- Clock alignment across the hierarchy (run 22 and the release build).
- Transit filter bandwidth at 50% new flows (bench runs before and after the
  blocked filter, laid out in runs 24 and 26).
- The project's own checks of the release 1.2 run, on the base and on each
  revision (``own_checks.txt``, excerpted from the run's log by
  ``scripts/log_excerpt.sh``), and the head of each level's final timing
  report from its flow (``closing_flow_reports.txt``).
- The verdict lines of ``signoff run ... --release`` on every configuration
  after the release 1.2 run (``release_verdicts.txt``, excerpted by
  ``scripts/release_verdicts.sh``).
- Hold buffers on the scan paths: classification, cause, fix and the
  figures before and after (``scan_hold.rst``; runs 28 to 37).
- Surviving mutants of the release build's draws (``mutant_survivors.rst``).
- The two functional revisions as ECOs on the routed bank
  (``revision1_eviction.rst``, ``revision2_telemetry.rst``; runs 38 and 39,
  and 44 to 47 in the release 1.0 run).
- The bank's setup slack from the release build to release 1.0, traced
  stage by stage on the status read and the request path
  (``bank_status_slack.rst``; runs 48 to 51).
- The top's spine measured on release 1.0, sized, and measured again on
  release 1.1 (``top_spine.rst``; run 61).
- The top's clock for the smaller outline and the hold buffers at the
  descriptor inputs (``top_clock.rst``; runs 52 to 60, trials A to I).
- The records of the release 1.1 run (runs 62 to 68) stand in the history
  at commit 2d4f7ab.
- Spare cells of every level, the trial that fixed their mix and the
  bank's setup reserve, and both revisions laid onto them in metal
  (``spare_cells.rst``; runs 69 to 75, with pictures of each level's
  spares, ``<level>_spares.png``, and of each revision's spares in use,
  ``l4lb_bank_<rev>_spares.png``). The bank's compare stage of the base
  and of each revision, timed against the period
  (``bank_compare_stage.txt``).
- The records of the release 1.2 run (runs 69 to 75): the verdict lines,
  pictures, ``signoff.csv``, ``own_checks.txt``,
  ``closing_flow_reports.txt`` and ``release_verdicts.txt`` are now those
  of that run and of the ``--release`` runs after it.
- Release 1.3's trials of the bank's narrowed reserve, its repair after
  the tree, recovery and the revisions' nets, the hold buffers by cause,
  the top's setup fall and its spare flops' clock, and its global route
  (``release13_trials.rst``; runs 76 to 88). The endpoints behind the
  revisions' spares with their slack in release 1.2
  (``bank_spare_cones.txt``). Own power and area of each level
  (``own_power.rst``).
- The records of the release 1.3 run (runs 89 to 95): the verdict lines,
  pictures, ``signoff.csv``, ``own_checks.txt``,
  ``closing_flow_reports.txt``, ``bank_compare_stage.txt`` and
  ``release_verdicts.txt`` are now those of that run and of the
  ``--release`` runs after it. The hold buffers by class before and after
  (``hold_classes.txt``), the endpoints behind the revisions' spares timed
  in that run (``bank_spare_cones_release13.txt``) and the top's
  global-route use (``l4lb_top_congestion_release13.png``).
- Release 1.4: the ready outputs at reset entry, the restored assertions,
  the macro derates of the flat timing, the bank's new netlist with the
  revisions made again on it, and the first release run's two misses
  (``release14_reset_entry.rst``; runs 96 to 106). The records of the
  release 1.4 run (runs 107 to 113): the verdict lines, pictures,
  ``signoff.csv``, ``own_checks.txt``, ``closing_flow_reports.txt``,
  ``bank_compare_stage.txt``, ``hold_classes.txt`` and
  ``release_verdicts.txt`` are now those of that run and of the
  ``--release`` runs after it, and the endpoints behind the revisions'
  spares timed in that run stand in ``bank_spare_cones_release14.txt``.
