# Beihai-L4LB

Beihai-L4LB is the stateful layer-4 connection engine of one switch
pipeline. It takes descriptors (5-tuple, VIP index, tag) and typed
configuration packets on a 384-bit stream, keeps every flow on one backend
version for its life, and returns a 160-bit result (backend IPv6 address,
version, flags) for each packet in order, at one packet per cycle. It is
built in ASAP7 at 1.0 GHz as three sign-off levels: the top `l4lb_top`, four
hardened connection banks `l4lb_bank` and one hardened pool partition
`l4lb_pool`, with 22 SRAM macros. Every level holds spare cells, and two
functional revisions (eviction, then refused-insert telemetry) are made on
the routed bank as changes in metal alone, joining the bank's spares.

<img src="runs/l4lb_top_routed.png" alt="Routed top level" width="480">

## Release 1.4

Release 1.4 is the commit that brings this README. It is a derivative of
release 1.3 that changes the RTL of all three levels at the entry of a core
reset, puts back two RTL assertions, and times the macros at their 10%
derate in the flat timing. With the bank's new netlist both revisions were
made again in metal on the new base bank. Its figures come from one `make
signoff SIGNOFF_FLAGS=--record` of commit `7f941d0` in an empty build
folder (the release 1.4 run), followed by `signoff run ... --release` on
all seven configurations and `make handoff` in the same folder. From that
commit to the release only records, documents, this README,
`signoff/pending` and the tools' README changed (`git diff --stat
7f941d0`).

The run rebuilt every level to GDS, then both revisions from the base's
routed bank as changes in metal, and gave SIGNOFF PASS at every level of
the base and of each revision in both modes (func and shift), in the
outlines of release 1.1. Both revisions' banks passed their `[frozen]`
table with the base layers kept against the base's routed bank, and their
spares in use stay within 2% of the bank's own cells. `make signoff` ended
after 1 h 24 min with every step passed but `check-targets` on the base and
on both revisions, which fails on the aims that `signoff/pending` lists.
`signoff run ... --release` then gave SIGNOFF PASS on all seven
configurations (`runs/release_verdicts.txt`), and `make handoff` wrote
every view of the base and of both revisions.

What changed:

- No ready output is high on the edge at which the logic behind it takes
  the core reset (Beihai-L4LB Interface Specification, section 6).
  `desc_ready` is the ingress's ready flop gated by the synchronized core
  reset, so it is low from the second edge after `rst_n` falls, one edge
  before the top's registers are reset. The bank's `req_ready` and the
  pool's `lkp_ready` are cleared from each partition's reset input, one
  edge before its reset register resets the logic behind them. No
  synchronizer's first stage feeds other logic. The reset run of the
  testbench offers a descriptor on every cycle across 20 falls of `rst_n`
  and fails when one is taken from the third edge on; it failed on the RTL
  before the change (11 of the 20 cases, `runs/release14_reset_entry.rst`).
- The assertions `member_write_alone` (pool) and `pool_out_in_step` (top)
  are back, each held off until a reset has been seen. `make
  test-assertions` fires each on a seeded fault, in four states and from a
  random two-state start, and requires the RTL to pass the same runs.
- The flat timing reads the macros' derates (`constraints/l4lb_macros.sdc`)
  after the top's constraints and measures each of the 22 macros at 1.10
  late and 0.90 early; a spoilt case without the file fails.
- The bank's netlist changed with its reset term. The revisions' nets
  (`flow/l4lb_bank/revision_nets.txt`) were listed again from both
  revisions' ECO reports on it, and recovery now restores a listed driver
  only where its cell has the listed function. Revision 1's hand edit copies
  the allocation logic from each way's allocation gate, the ECO builds anew
  a kept cell that logic which stays still reads, mends a new load's slew
  with a spare buffer, and the bank's SLVT spare group by the way
  allocation was sized to the patch on the new netlist.
- The partitions' clocks aim 25 ps after the top's registers, not 30 ps
  (specification, section 7.1).
- The documents give the latency without contention against its limit, the
  banks' limit on acceptance above 0.5 new flows per cycle, the layout's
  compare-stage limits, and the rules that a reader could not settle
  (aging period and AGING_SET during a sweep, sweeps under load, the lookup
  key, ignored bits, the filter clear window, the QUEUES edge, results
  around a core reset).

Release 1.3 is commit `385ccd2`, whose README names its run, release 1.2
is `c5c94be`, release 1.1 `2d4f7ab` and release 1.0 `e055810`. Each stays
buildable from its own commit (`git checkout 385ccd2`, then `make
signoff`).

## Targets and results

Release 1.3 figures come from the make signoff of `35432e1` (the release
1.3 run), release 1.4 figures from the make signoff of `7f941d0` (the
release 1.4 run), each excerpted under `runs/` (`*_signoff.txt`,
`signoff.csv`, `own_checks.txt`, `closing_flow_reports.txt`,
`release_verdicts.txt`, `bank_compare_stage.txt`, `hold_classes.txt`,
`own_power.rst` and the records; the release 1.3 excerpts stand in the
history at `385ccd2`). A dash marks a figure that a revision does not
change.

| Target | Limit | Release 1.3 | Release 1.4 | Revision 1, 1.4 (1.3) | Revision 2, 1.4 (1.3) | Source |
|---|---|---|---|---|---|---|
| Setup at SS (5% OCV, 30 ps uncertainty), 1.0 GHz | >= 0 | bank +31.3 ps, pool +54.0 ps, top +48.7 ps | bank +51.4 ps, pool +31.1 ps, top +59.7 ps | bank +50.6 ps (+30.0 ps), top +59.7 ps (+48.7 ps) | bank +47.6 ps (+30.0 ps), top +59.7 ps (+48.7 ps) | sign-off `slack` |
| Hold at FF (10 ps uncertainty), func and shift | >= 0 | bank +7.8 ps, pool +9.9 ps, top +8.4 ps | bank +7.7 ps, pool +8.7 ps, top +4.6 ps | bank +7.7 ps (+7.8 ps), top +4.6 ps (+8.4 ps) | bank +9.5 ps (+12.9 ps), top +4.6 ps (+8.4 ps) | sign-off `slack` |
| Flat timing across the hierarchy, macros at 10% | >= 0 | setup +40.8 ps at SS, hold +7.8 ps at FF (macros at 5%) | setup +41.7 ps at SS, hold +7.1 ps at FF, 22 macros at 1.10 and 0.90 | setup +41.7 ps, hold +7.1 ps | setup +41.7 ps, hold +7.1 ps | `make flat-timing` |
| Skew within a level, SS | <= 50 ps | banks 34.6 ps, pool 41.4 ps, top 34.4 ps | banks 42.2 ps, pool 30.2 ps, top 27.9 ps | banks 42.5 ps | banks 41.9 ps | `make clock-tree` |
| Partition insertion delay, SS | <= 300 ps, and at least 5 ps under it after revision 2 | 240.5 to 253.3 ps | 245.8 to 249.5 ps | 246.9 to 249.5 ps | up to 249.5 ps | `make clock-tree` |
| Partition mean arrival against the top's registers | within 30 ps | +2.6 to +20.1 ps at SS, +2.6 to +21.7 ps at FF | +2.9 to +16.8 ps at SS, +11.7 to +16.3 ps at FF | +3.6 to +17.6 ps at SS, +12.0 to +16.3 ps at FF | bank 0 +4.3 ps at SS, all within 30 ps | `make clock-tree` |
| Engine skew and insertion delay, SS | <= 100 ps, <= 450 ps | 55.5 ps, 371.0 ps | 56.2 ps, 357.2 ps | 56.4 ps, 358.3 ps | 55.9 ps, 358.1 ps | `make clock-tree` |
| Bank compare-stage slack at SS, against the period | >= 100 ps | +175.8 ps | +198.9 ps | +133.1 ps (+163.8 ps) | +134.1 ps (+163.4 ps) | `runs/bank_compare_stage.txt` |
| Throughput, 25% new flows | >= 99% | 99.95% | 99.95% | same | same | bench `+test=workload` |
| Throughput, 50% new flows (one insert per eight cycles per bank) | >= 99% | 99.53% in NORMAL, 99.88% with the busy VIP in PENDING | same | same | same | bench `+test=workload` |
| Latency, accept to result | <= 16 cycles without contention | 13 cycles to `res_valid` and 14 to the taking edge without contention. Queueing at dispatch or in the result FIFO adds to it under load, with no bound of 16 (14.0 mean at 25% new flows) | same | same | same | bench `+test=workload`, sign-off `bench` |
| Reset entry: no descriptor taken from the edge at which the core reset acts | none | descriptors taken on that edge (found after the release) | none in 20 cases; the old RTL took one in 11 | same | same | bench `+test=reset` |
| Bank utilization at synthesis | 48% within 1 (base); a revision keeps the base's outline | 48.3% | 48.3% | outline kept | outline kept | `make check-floorplan-l4lb_bank` |
| Pool utilization | 54% within 1 | 54.4% | 54.4% | - | - | `make check-floorplan-l4lb_pool` |
| Top outline | near 2:1, channels <= 8 um | 374.112 x 186.840 um (2.00:1), 4.32 um | same | - | - | `make check-floorplan-l4lb_top` |
| Die area | bank 7,887.67, pool 9,878.01 um2 (frozen outlines); top 70,000 um2 | bank 7,887.66, pool 9,878.01, top 69,899.10 um2 | same | same outlines | same outlines | sign-off goal `die_area_um2` |
| Spare cells | about 5% of a bank's placed cells, about 2% in the pool and the top | bank 434 (6.04% of its 7,185 design cells at placement), pool 351, top 403 | bank 462 (6.45% of its 7,161 design cells at placement), pool 351, top 403 | - | - | `spares.rpt` of placement, `runs/spare_cells.rst` |
| Spares that a revision brings into use, with cells added or moved | <= 2% of the bank's cells without spares | - | - | 107 in use, 0 added, 0 moved, limit 172 (109, limit 168) | 73 in use, 0 added, 0 moved, limit 172 (68, limit 168) | `make REV=<rev> check-spare-budget` |
| Cells added, moved, resized or removed by a revision; base layers | none; base layers the base's | - | - | 0; `frozen` with `base_layers` passes | 0; `frozen` with `base_layers` passes | sign-off `frozen`, goal `eco_cells` |
| Masks that a revision changes | metal only | - | - | M2 to M6, V1 to V5 (same) | M2 to M6, V1 to V5 (same) | `make REV=<rev> mask-diff`, hand-off manifest |
| SLVT share | <= 35% | bank 3.5%, pool 2.3%, top 0.2% | bank 3.4%, pool 1.3%, top 0.2% | bank 3.4% | bank 3.4% | `make check-targets` |
| Bank SLVT outside its two spare groups (release 1.3 aim) | <= 2% of its cells | 1.1% | 0.9% | 0.9% | 0.9% | `make check-targets` |
| Static IR drop | top 2%, partition 1%, 3% per rail | top 1.33%, bank 0.25%, pool 0.39%, rail 1.72% | top 1.25%, bank 0.25%, pool 0.42%, rail 1.67% | same | same | sign-off `ir`, `make check-targets` |
| Power at TT, sign-off | (reported) | bank 29.15 mW, pool 37.36 mW, top 160.50 mW (the whole engine) | bank 29.21 mW, pool 37.38 mW, top 160.61 mW | bank 29.25 mW, top 160.77 mW | bank 29.26 mW | sign-off `power` |
| Own power at TT and own cell area, without partitions and macros (release 1.3 aim) | not above release 1.2's (bank 1.6410 mW, 1,254.13 um2; pool 3.3508 mW, 2,759.47 um2; top 6.5618 mW, 3,288.01 um2) | bank 1.6652 mW, 1,256.27 um2; pool 3.3207 mW, 2,739.04 um2; top 6.5285 mW, 3,225.87 um2 | bank 1.6871 mW, 1,273.64 um2; pool 3.3422 mW, 2,743.07 um2; top 6.3933 mW, 3,218.37 um2 | bank 1.7201 mW (1.7000 mW), 1,273.64 um2 | bank 1.7242 mW (1.7034 mW), 1,273.64 um2 | `make own-power`, `make check-targets`, `runs/own_power.rst` |
| DRC, LVS, routing | clean | clean at every level | clean at every level | clean | clean | sign-off `drc`, `lvs`, `routing` |
| Equivalence | routed netlist equal to the RTL | sign-off `equiv` and `rtl` pass at every level | same | routed bank proved equal to the patched RTL by the equivalence script; `equiv` and `rtl` pass | same | sign-off `equiv`, `rtl`; equivalence script in the ECO stage |
| Coverage (engine) | 90% lines and branches | 99.8% / 99.7% | 99.8% / 99.7% | passed | passed | sign-off `coverage` |
| Mutants caught | 85% all, 70% control | engine 96.7% / 95%, bank 90% / 100%, pool 93.3% / 95% | engine 96.7% / 95%, bank 90% / 100%, pool 96.7% / 100% | bank 90% / 100% | bank 90% / 100% | sign-off `mutants` |
| RTL assertions | fire on a seeded fault, quiet on the RTL | removed | both fire on their faults in four states and from a random two-state start | - | - | `make test-assertions` |
| Scan | full, chains <= 1,000 flops | 29 chains, longest 806, every chain shifts | same | every chain shifts | every chain shifts | `make scan-shift`, floorplan checks |
| Four-state reset check | no unknown control output | pass | pass | pass | pass | `make xcheck` |
| Hold buffers (release 1.3 aims: top 629, bank 287, pool 357) | as few as the design allows, each with a cause | bank 240 (185 at the memories), pool 338, top 793 | bank 353 (321 at the memories), pool 434, top 630 (607 on data inputs) | the bank's kept | same | `make hold-classes`, `runs/hold_classes.txt` |
| Cells | estimate about 114,000 placed; planned size corrected to the frozen RTL's counts | 55,227 at synthesis, 70,404 placed and routed | 55,129 at synthesis, 71,155 placed and routed | bank unchanged, no cell added | bank unchanged | sign-off `size` (`placed_cells`, four banks, pool and top) |

The requirements' cell count was an estimate. With WAYS at its largest
allowed value (16) the engine measures 55,129 cells at synthesis and
71,155 placed and routed in the release 1.4 run (sign-off's `placed_cells`
of four banks, the pool and the top; 70,404 in release 1.3), 2,384 of
them spare gates and flops (67,500 without spares in release 1.1), and the planned
size is corrected to these counts, with nothing padded or cut (Beihai-L4LB
Design Specification, section 11). The sign-off's `cells` limit is the
size check's ceiling, not a planned size.

## RTL freeze

The RTL was frozen at commit `3af8d98`. The outlines follow from the
synthesized cell area at the specification's utilization (Beihai-L4LB
Design Specification, section 12), as listed below for the freeze.

| Level | Cells at synthesis | Utilization less macros | Outline (um) |
|---|---|---|---|
| `l4lb_bank` | 7,093 | 48.3% (target 48%) | 46.224 x 170.640 |
| `l4lb_pool` | 14,399 | 54.4% (target 54%) | 57.888 x 170.640 |
| `l4lb_top` | 12,456, partitions as black boxes | none | 388.800 x 194.400 (2.00:1) at the freeze, 374.112 x 186.840 (2.00:1) from release 1.1; channels 4.32 |

From the freeze on, an RTL change needs a reason from a report, a review or
a failing test, given in its commit. Commit `431990b` (release 1.4) is the
only one since: a descriptor was taken on the edge that reset the ingress
register, which the reset run of the testbench now shows on the old RTL. It
changes the ready outputs' reset terms of all three levels and puts back
two assertions. The bank then synthesizes to 7,068 cells, the pool to
14,378 and the top to 12,479, within the frozen outlines (bank 48.3%,
pool 54.4%).
The functional revisions change copies of it through the patches in
`eco/`.

## Revisions

Both functional revisions of the specification (section 10) are patches
of the RTL and the testbench under `eco/`, which make applies to copies in
the build folder, and scripted ECO stages on the routed bank (`make
REV=rev1 eco-build`, then `REV=rev2`). Revision 1 (eviction) starts from
the base's routed bank, revision 2 (refused-insert telemetry) from
revision 1's. From release 1.2 each is a change in metal: the stage
resynthesizes the patched RTL, brings the changed logic into the routed
database, puts each new gate on a free spare of its own kind near the
logic that it joins (a gate with no such spare is mapped onto the kinds
still free) and each new flop on a spare flop, which is clocked and
chained already, and routes the changed nets again. Hold would be mended
with spare buffers, and neither revision needed one. A net of the base that
a change loads anew and that then breaks its slew limit takes the new loads
behind a spare buffer by its driver, which revision 2 needed once. No cell is added, moved,
resized or removed, and gates that a change replaces stay in place with
their inputs tied. Both revisions' bank sign-offs hold every cell, its
place, the fill and the base layers to the base's routed bank in a
`[frozen]` table, so revision 2 is a change in metal only if revision 1
is. `make REV=<rev> check-spare-budget` holds the spares brought into use,
with any cell added or moved, to 2% of the bank's 8,636 cells without
spares, and `make REV=<rev> mask-diff` compares the revision's bank GDS
with the base's layer by layer, fails if a layer below the first metal
differs, and lists the masks that the revision changes. The pool is the
base's. Each revision's top layout (routed database, netlist, parasitics
and LEF) is the base's, and only its GDS and Liberty views carry the
revised banks. Its sign-off holds the ports, the netlist and the clock
tree to the base top's routed netlist in a `[frozen]` table, and `make
REV=<rev> check-revision-top` holds the bank abstracts (outline, pins and
pin order) to the base's LEF and the top's GDS merge to the base's routed
DEF. Revision 1 is delivered only with the customer's approval of the
eviction policy (specification, section 10.1); without it the customer
receives the base, and revision 2 is not built on the base alone. What
each revision changes for the integrator, which views and masks belong to
which, and the list of spare cells are in `doc/integration.rst`, section
10. The records are `runs/revision1_eviction.rst`,
`runs/revision2_telemetry.rst` and `runs/spare_cells.rst`.

| Figure | Base | Revision 1 | Revision 2 |
|---|---|---|---|
| Spares brought into use (limit 172), cells added / moved / resized | - | 107, 0 / 0 / 0 | 73 (one a buffer for a new load's slew), 0 / 0 / 0 |
| Masks changed (layer-by-layer GDS comparison with the base) | - | M2 to M6, V1 to V5 | M2 to M6, V1 to V5 |
| Equivalence to the patched RTL | - | proved by the equivalence script; sign-off `equiv` and `rtl` pass | proved with the spare flops named back by their registers; sign-off `equiv` and `rtl` pass |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS (`frozen` with `base_layers` included) | SIGNOFF PASS (`frozen` with `base_layers` included) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (`frozen` included) | SIGNOFF PASS (`frozen` included) |
| `--release` runs, bank and top | PASS, PASS (pool PASS) | PASS, PASS | PASS, PASS |
| Own checks (flat timing, clock, targets, four-state, scan shift, floorplan, top against the base's layout, spare budget, masks) | pass, but for the release 1.3 aims of `check-targets` that `signoff/pending` lists | the same | the same |
| Bank function checks and mutants (all / control) | 90% / 100% | 90% / 100%, bench 15 of 15 | 90% / 100%, bench 15 of 15 |

`make handoff` builds the views of the base under `build/handoff/` and of
each revision under `build/handoff/<rev>/`, with the routed databases, each
level's `spares.txt` (instance, cell, place and orientation of every spare
cell) and a manifest naming the source of each file and the masks that the
revision changes. It ran in the release 1.4 run's build folder after the
run and wrote every file of the base and of both revisions.

## Status

Closed:

- The whole engine at full size: RTL of the top, four banks (WAYS = 16) and
  the pool with 22 macros, the testbench (12 runs, also in four states),
  the reference model and the two Murphi models, which all pass.
- Every level routed with its spare cells, streamed to GDS and signed off
  in the release 1.4 run, the top in its outline of 69,899.10 um2 and the
  partitions in their frozen outlines; both revisions made in metal on
  the new base bank by scripts, proved equivalent to their patched RTL and
  signed off at every level, with the base layers held to the base's bank;
  `signoff run ... --release` on every configuration; the hand-off views of
  the base and of each revision, with the spare lists and the changed
  masks (`make handoff`).
- Reset entry: no ready output of any level is high on the edge at which
  the logic behind it takes the core reset, and the testbench checks it at
  the ports across 20 falls of `rst_n` (`runs/release14_reset_entry.rst`).
- The RTL assertions on the member-write spacing and on the pool's result
  against the slot context, each seen to fire on a seeded fault and to stay
  quiet on the RTL, in four states and from a random two-state start.
- Flat timing with the macros at their 10% derate, checked on each macro.
- The bank's SLVT outside its spare groups is 0.9% (aim 2%), and the
  pool's and the top's own power and area are below release 1.2's.
- The project's own checks pass on the base and on both revisions but for
  the aims in `signoff/pending`, and each failed on its spoilt case in the
  same run (`runs/own_checks.txt`).
- Every finding of the design reviews is closed but R5 (eviction of a live
  flow), whose consequence the specification (section 10.1) states for the
  customer's approval.

Open (`signoff/pending` lists the first five, each in a row of its own):

- The top holds 630 hold cells and buffers against the aim of 629 (793 in
  release 1.3); the partitions' earlier clock aim took the count from 824.
- Each bank holds 353 hold buffers against the aim of 287 (240 in release
  1.3), 321 of them at the memory inputs: on the new netlist recovery
  returned 469 of the 3,601 threshold swaps of the repair after the tree,
  against 810 in release 1.3. No attempt was made in this release.
- The pool holds 434 hold buffers against the aim of 357 (338): recovery at
  global routing changed no cell, with setup 6.4 ps over its margin, and
  why was not traced.
- The repair after the bank's clock tree still sizes cells on paths that
  meet: 5,049 cells (3,601 to another threshold voltage) after the tree
  and 1,592 (674) at global routing, against 3,067 (2,509) and 2,128
  (1,535) in release 1.2.
- The bank's own area is 1,273.64 um2 against 1,254.13 um2 and its own
  power 1.6871 mW against 1.6410 mW (release 1.2), with 28 more spares and
  113 more hold buffers than in release 1.3. The revisions' banks are over
  their release 1.2 figures by the same cause.
- On the new netlist the revisions lose up to 265.3 ps at the endpoints
  behind their spares, 10.3 ps beyond the 255 ps reserve that release 1.2's
  revisions set (`runs/bank_spare_cones_release14.txt`). Both still meet
  setup at SS (+50.6 ps and +47.6 ps), but the reserve no longer covers the
  largest loss (specification, section 9.9).
- Each revision's spares are counted against the 2% limit on their own:
  revision 2 brings 73 into use on top of revision 1's 107, 180 against the
  base, over 172 for the two together.
- The top's setup fall of release 1.3 and its global-route overflow above
  release 1.1's are explained only in part (`runs/release13_trials.rst`,
  section 5); the release 1.4 top's setup at SS is +59.7 ps.
- No change was mapped onto the pool's or the top's spares, so their mix
  and pitch rest on each level's cell histogram and the distance figures
  only (`runs/spare_cells.rst`, section 4).
- The acceptance of about 98.5% at 0.68 new flows per cycle and the 24,000
  packets without a sweep in one bank, which the specification (sections
  3.6 and 9.8) and the integration notes give, come from cases run outside
  the project's testbench runs and were not run again here.
- Surviving mutants listed with an argument only (`runs/mutant_survivors.rst`):
  bank 27 and pool 2 undecided by the formal comparisons, bank 6, bank 11 and
  engine 32 and 91 as argued there. The release 1.4 draws left the same
  engine survivors (32 and 91) and bank survivors (6, 11, 27).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, models, integration notes |
| `rtl/` | SystemVerilog RTL: `common/` (package, macro and clock-gate wrappers, synchronizers), `bank/`, `pool/`, `top/` |
| `tb/` | self-checking top-level testbench, scan shift and four-state benches, and simulation models of the macros and clock gate |
| `model/` | Python reference model and the Murphi models (`make model`) |
| `constraints/` | SDC of each level in the functional and scan shift modes |
| `flow/` | floorplan, pin, macro, power grid, scan, clock tree, routing, view and check scripts, and per-level settings |
| `tools/` | everything that names a tool: synthesis script, make includes, equivalence script, and which tool runs each step |
| `signoff/` | sign-off configuration of each level, the specification's limits, and the pending list |
| `designs/` | design descriptions of the hardened partitions |
| `tests/cases/` | spoilt inputs on which the project's own checks must fail |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `scripts/` | CI driver, target, revision-top, spare-budget and mask checks, the hand-off list of spare cells, and the scripts that excerpt run logs and draw pictures into `runs/` |
| `eco/` | the functional revisions: RTL and testbench patches, hand edits and ECO settings |

## Building and checking

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, the tools listed in `tools/README.rst`, and the `signoff`
command, which is the project's sign-off. The test command is

    make ci

which runs the sign-off's function checks of every level (with coverage and
mutants of the whole engine) and of both revisions' bank and top, the bank
through global placement with its
constraint, macro and supply checks, equivalence of the placed bank with its
RTL, the early sign-off of every level, the floorplan and scan target check,
and each of the project's own checks on a spoilt input. Other targets:

| Target | Does |
|---|---|
| `make bench` | every testbench run in the four-state simulator |
| `make test-assertions` | each RTL assertion on its seeded fault, in four states and from a random two-state start, and the RTL without faults in the same runs |
| `make model` | the Murphi models (installs rumur) |
| `make hold-classes` | hold buffers of each signed-off level by the endpoints they serve |
| `make mutant-equiv` | the formal comparisons of surviving mutants, and `test-mutant-equiv` their observable neighbours |
| `make layout-all` | synthesis and placement of every level, and the partitions' views |
| `make signoff` | every level to GDS, its full sign-off, and the project's own checks (flat timing, clock tree, targets, four-state reset, scan shift, floorplan), each with its spoilt case; then each functional revision from the base's layout, with the sign-off of its bank and top, the same own checks, the check of its bank's outline and of its top against the base's layout, its spare budget and its masks against the base's. In the release 1.4 run it took 1 h 24 min and ended with every step passed but `check-targets`, on the aims that `signoff/pending` lists; it also writes each level's own power and area (`make own-power`) and its hold buffers by class (`make hold-classes`) |
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT, routed netlist, parasitics, constraints and the list of spare cells of each level under `build/handoff/`, and each revision's with its routed databases and a manifest with its changed masks under `build/handoff/<rev>/` |
| `make -f flow/flow.mk record-route-<level>` | the routed picture, the picture of the level's spares and the sign-off's verdict lines of a level under `runs/`; `record-spares-revisions` draws each revision's spares in use, `record-compare-stage` times the bank's compare stage against the period, `record-spare-cones` times the endpoints behind the revisions' spares in the base and each revision (with `CONE_SDC_OUT`, it writes the reserve of `flow/l4lb_bank/spare_reserve.sdc`), and `record-revision-nets` lists the nets that the revisions load from their ECO reports |
| `make own-power` | each level's own power at TT and own cell area from its sign-off run, split by group |

`build/` is made by the flow; every result in it is rebuilt from committed
files, and a stage reruns only when the content of its inputs changes.
