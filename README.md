# Beihai-L4LB

Beihai-L4LB is the stateful layer-4 connection engine of one switch
pipeline. It takes descriptors (5-tuple, VIP index, tag) and typed
configuration packets on a 384-bit stream, keeps every flow on one backend
version for its life, and returns a 160-bit result (backend IPv6 address,
version, flags) for each packet in order, at one packet per cycle. It is
built in ASAP7 at 1.0 GHz as three sign-off levels: the top `l4lb_top`, four
hardened connection banks `l4lb_bank` and one hardened pool partition
`l4lb_pool`, with 22 SRAM macros. Two functional revisions (eviction, then
refused-insert telemetry) are built on the routed banks as scripted ECOs.

<img src="runs/l4lb_top_routed.png" alt="Routed top level" width="480">

## Release 1.0

Release 1.0 is the commit that brings this README. Its figures come from
one `make signoff` of commit `24d6296` in an empty build folder (the
release 1.0 run); from that commit to the release, only the records under
`runs/`, the documents, this README, the two scripts that excerpt the
run's logs and one of the project's own rows of `signoff/pending` changed
(`git diff --stat 24d6296` lists them). No file that the build reads
changed. Of the files that the sign-off reads, `runs/signoff.csv` now
holds the figures that the run recorded (`--record`), which the
`--release` runs compared against, and the sign-off judges none of the
project's own pending rows.

The run rebuilt every level to GDS, then both revisions from the base's
routed layout, and gave SIGNOFF PASS at every level of the base and of
each revision in both modes (func and shift), inside the frozen outlines.
Every own check of the project passed on the base and on revision 1, and
each failed on its spoilt case in the same run. On revision 2 every own
check passed but one floorplan target: its bank's utilization at
synthesis is 49.2% against 48% within 1 point, in the frozen outline, so
the run ends with `Not passed: check-floorplan-l4lb_bank(rev2)` and the
item stands in `signoff/pending`. `signoff run ... --release` gave
SIGNOFF PASS on all seven configurations: bank, pool and top of the base,
and bank and top of each revision (`runs/release_verdicts.txt`). Open
items are listed under Status.

## Targets and results

Figures come from the release 1.0 run, whose reports are excerpted under
`runs/` (`*_signoff.txt`, `signoff.csv`, `own_checks.txt`,
`closing_flow_reports.txt`, `release_verdicts.txt`, and the revisions'
records). A dash marks a figure that a revision does not change.

| Target | Limit | Base | Revision 1 | Revision 2 | Source |
|---|---|---|---|---|---|
| Setup at SS (5% OCV, 30 ps uncertainty), 1.0 GHz | >= 0 | bank +47.2 ps, pool +46.0 ps, top +118.9 ps | bank +35.5 ps, top +118.9 ps | bank +47.3 ps, top +118.9 ps | sign-off `slack` |
| Hold at FF (10 ps uncertainty), func and shift | >= 0 | bank +12.8 ps, pool +9.6 ps, top +7.6 ps | bank +12.8 ps, top +7.6 ps | bank +12.8 ps, top +7.6 ps | sign-off `slack` |
| Flat timing across the hierarchy | >= 0 | setup +50.0 ps at SS, hold +6.1 ps at FF | setup +23.5 ps at SS, hold +6.1 ps at FF | setup +45.9 ps at SS, hold +7.6 ps at FF | `make flat-timing` |
| Skew within a level, SS | <= 50 ps | banks 43.7 to 43.8 ps, pool 21.4 ps, top 21.8 ps | banks 44.3 ps, pool 21.4 ps, top 21.8 ps | banks 44.7 ps, pool 21.4 ps, top 21.8 ps | `make clock-tree` |
| Partition insertion delay, SS | <= 300 ps | 252.1 to 298.7 ps (bank 0 298.7 ps, bank 3 295.6 ps) | 252.1 to 299.6 ps (bank 0 299.6 ps) | 252.1 to 299.9 ps (bank 0 299.9 ps) | `make clock-tree` |
| Partition mean arrival against the top's registers | within 30 ps | -21.3 to +5.6 ps at SS, -5.0 to +7.5 ps at FF | -20.4 to +5.6 ps at SS, -4.6 to +8.0 ps at FF | -19.3 to +5.7 ps at SS, -3.9 to +8.6 ps at FF | `make clock-tree` |
| Engine skew and insertion delay, SS | <= 100 ps, <= 450 ps | 68.7 ps, 411.4 ps | 69.3 ps, 412.2 ps | 69.6 ps, 412.6 ps | `make clock-tree` |
| Bank compare-stage slack at SS | >= 100 ps | +138.4 ps | +126.8 ps | +126.5 ps | flow reports of the bank |
| Throughput, 25% new flows | >= 99% | 99.95% | 99.95% | 99.95% | bench `+test=workload` |
| Throughput, 50% new flows (one insert per eight cycles per bank) | >= 99% | 99.53% in NORMAL, 99.88% with the busy VIP in PENDING | 99.53% and 99.88% | 99.53% and 99.88% | bench `+test=workload` |
| Latency, accept to result | <= 16 cycles | 16 worst, 14 mean | 16 worst, 14 mean | 16 worst, 14 mean | bench `+test=workload`, sign-off `bench` |
| Bank utilization at synthesis | 48% within 1 | 48.3% | 48.9% | 49.2% (missed, pending) | `make check-floorplan-l4lb_bank` |
| Pool utilization | 54% within 1 | 54.4% | - | - | `make check-floorplan-l4lb_pool` |
| Top outline | near 2:1, channels <= 8 um | 388.8 x 194.4 um (2.00:1), 4.32 um | - | - | `make check-floorplan-l4lb_top` |
| Die area | frozen outlines: bank 7,887.67, pool 9,878.01, top 75,582.73 um2 | bank 7,887.66, pool 9,878.01, top 75,582.72 um2 | same outlines | same outlines | sign-off goal `die_area_um2` |
| Cells added or moved by a revision | <= 2% of the bank | - | 155 added, 0 moved (limit 163) | 117 added, 13 removed, 0 moved (limit 166) | sign-off goals of the revision |
| SLVT share | <= 35% | bank 0.9%, pool 3.2%, top 3.4% | bank 2.5%, pool 3.2%, top 3.4% | bank 2.8%, pool 3.2%, top 3.4% | `make check-targets` |
| Static IR drop | top 2%, partition 1%, 3% per rail | top 1.22%, bank 0.40%, pool 0.39%, rail 1.62% | top 1.22%, bank 0.40%, pool 0.39%, rail 1.62% | top 1.22%, bank 0.40%, pool 0.39%, rail 1.62% | sign-off `ir`, `make check-targets` |
| Power at TT | (reported) | bank 29.10 mW, pool 37.28 mW, top 159.96 mW | bank 29.13 mW, top 160.11 mW | bank 29.16 mW, top 160.24 mW | sign-off `power` |
| DRC, LVS, routing | clean | clean at every level | clean | clean | sign-off `drc`, `lvs`, `routing` |
| Equivalence | routed netlist equal to the RTL | sign-off `equiv` and `rtl` pass at every level; `rtl` rests 2 (bank), 16 (pool) and 128 (top) of its compare points on 20,000 random cycles, not on a proof | routed bank proved equal to the patched RTL by the equivalence script; `equiv` and `rtl` pass (`rtl`: 2 points on random cycles) | same (`rtl`: 3 points on random cycles) | sign-off `equiv`, `rtl`; equivalence script in the ECO stage |
| Coverage (engine) | 90% lines and branches | 99.8% / 99.7% | 99.8% / 99.7% | 99.8% / 99.7% | sign-off `coverage` |
| Mutants caught | 85% all, 70% control | engine 96.7% / 95%, bank 90% / 100%, pool 93.3% / 95% | engine 96.7% / 95%, bank 90% / 100% | engine 96.7% / 95%, bank 90% / 100% | sign-off `mutants` |
| Scan | full, chains <= 1,000 flops | 29 chains, longest 797, every chain shifts | 29 chains, every chain shifts | 29 chains, every chain shifts | `make scan-shift`, floorplan checks |
| Four-state reset check | no unknown control output | pass | pass | pass | `make xcheck` |
| Hold buffers | as few as the design allows, each with a cause | bank 287, pool 468, top 908 (release build: 727, 1,209, 4,107) | the bank's 287 kept; the ECO stage mends hold on the 43 endpoints that the change reaches | same, on 42 endpoints | `make hold-classes`, `runs/scan_hold.rst`, revision records |
| Cells | estimate about 114,000 placed; planned size corrected to the frozen RTL's counts | 55,227 at synthesis, 67,235 routed | bank 8,319 placed | bank 8,423 placed | flow reports, sign-off `size` |

The requirements' cell count was an estimate. With WAYS at its largest
allowed value (16) the engine measures 55,227 cells at synthesis and
67,235 routed (release 1.0 run), and the planned size is corrected to these
counts, with nothing padded or cut (Beihai-L4LB Design Specification,
section 11). The sign-off's `cells` limit is the size check's ceiling,
not a planned size.

The banks' insertion delay leaves little margin under the project's
300 ps target: bank 0's is 298.7 ps in the base (1.3 ps under), 299.6 ps
after revision 1 (0.4 ps under) and 299.9 ps after revision 2 (0.1 ps
under). A further revision that hangs flops on these trees has no margin
left there.

## RTL freeze

The RTL is frozen at commit `3af8d98`, its last change to `rtl/`. The
outlines follow from the synthesized cell area at the specification's
utilization (Beihai-L4LB Design Specification, section 12).

| Level | Cells at synthesis | Utilization less macros | Outline (um) |
|---|---|---|---|
| `l4lb_bank` | 7,093 | 48.3% (target 48%) | 46.224 x 170.640 |
| `l4lb_pool` | 14,399 | 54.4% (target 54%) | 57.888 x 170.640 |
| `l4lb_top` | 12,456, partitions as black boxes | none | 388.800 x 194.400 (2.00:1), channels 4.32 |

From the freeze on, an RTL change needs a reason from a report, a review or
a failing test, given in its commit. No commit has changed `rtl/` since.
The functional revisions change copies of it through the patches in
`eco/`.

## Revisions

Both functional revisions of the specification (section 10) are patches
of the RTL and the testbench under `eco/`, which make applies to copies in
the build folder, and scripted ECO stages on the routed bank
(`make REV=rev1 eco-build`, then `REV=rev2`). Revision 1 (eviction) starts
from the base's routed bank, revision 2 (refused-insert telemetry) from
revision 1's. Each stage resynthesizes the patched RTL, brings the changed
cones into the routed database, places the new cells in free space with the
others locked, hangs new flops on existing clock leaves and in existing
chains, and routes incrementally. The pool and the top's own layout are the
base's; each revision's top gets a GDS and Liberty views with its banks.
Revision 1 is delivered only with the customer's approval of the eviction
policy (specification, section 10.1); without it the customer receives
the base, and revision 2 is not built on the base alone. What each
revision changes for the integrator, and which views belong to which, is in
`doc/integration.rst`, section 10. The records are
`runs/revision1_eviction.rst` and `runs/revision2_telemetry.rst`.

| Figure | Base | Revision 1 | Revision 2 |
|---|---|---|---|
| Bank cells added / removed / moved (limit 2%) | - | 155 / 0 / 0 (163) | 117 / 13 / 0 (166) |
| Equivalence to the patched RTL | - | proved by the equivalence script; sign-off `equiv` and `rtl` pass | same |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS (`frozen` included) | SIGNOFF PASS (`frozen` included) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| `--release` runs, bank and top | PASS, PASS (pool PASS) | PASS, PASS | PASS, PASS |
| Own checks (flat timing, clock, targets, four-state, scan shift, floorplan, top against the base's layout) | pass | pass | pass but the bank's utilization (49.2%, pending) |
| Bank function checks and mutants (all / control) | 90% / 100% | 90% / 100%, bench 15 of 15 | 90% / 100%, bench 15 of 15 |

`make handoff` builds the views of the base under `build/handoff/` and of
each revision under `build/handoff/<rev>/`, with the routed databases and a
manifest naming the source of each file. It ran in the release 1.0 run's
build folder after the `--release` runs and wrote every file of the base
and of both revisions.

## Status

Closed:

- The whole engine at full size: RTL of the top, four banks (WAYS = 16) and
  the pool with 22 macros, the testbench (12 runs, also in four states),
  the reference model and the two Murphi models, which all pass.
- Every level routed, streamed to GDS and signed off in the release 1.0
  run, inside the frozen outlines that the specification's limits hold as
  die-area goals, with the top reading the partitions' own views and
  passing runs; both revisions built on the routed banks by scripts,
  proved equivalent to their patched RTL and signed off at every level;
  `signoff run ... --release` passed on every configuration; the hand-off
  views of the base and of each revision (`make handoff`).
- The project's own checks pass on the base and on revision 1, and on
  revision 2 but its bank's utilization (below); in the same run each
  failed on its spoilt case under `tests/cases/` (these run once, on the
  base, and the revision-top check's on each revision):
  flat timing, skew, insertion delay and offsets across the hierarchy,
  SLVT share and IR-drop split, the four-state reset check, the scan shift
  through all 29 chains with its `scan_en` timing assertion, the floorplan
  and scan targets, and the check of each revision's top against the
  base's layout (`runs/own_checks.txt`).
- Hold buffers on scan paths. Chains stitched by location before the clock
  tree crossed leaves at random, and most hold buffers sat at SI pins
  (bank 404, pool 770, top 2,437 in the release build). The chains are now
  stitched again by clock-tree leaf once the tree is built, the flow's hold
  margin is 8 ps from measured figures, and the top mends hold on the
  routed layout instead of on the global-route estimate. The release 1.0
  run holds 287, 468 and 908 hold buffers; `runs/scan_hold.rst` gives the
  classification, the causes, the fix and what remains.
- Bank 3's insertion delay, 310.6 ps in the first closing run, is 295.6 ps
  since the top drives the partitions' clock pins with a BUFx12; the
  largest, bank 0's, is 298.7 ps (1.3 ps under the target).
- Every finding of the design reviews is closed but R5 (eviction of a live
  flow), whose consequence the specification (section 10.1) states for the
  customer's approval. Revision 1's bench cases evict a live flow and meet
  a hit and an eviction on consecutive cycles.
- Surviving mutants of the release build's draws
  (`runs/mutant_survivors.rst`). Bank 22, 91 and 97 are caught by bench
  cases added after the release build. `make mutant-equiv` (Yosys and ABC,
  `tools/mutants.mk`) proves engine 91 equal to the RTL at the bank's
  ports and pool 20 and 91 equal at the engine's ports, without a depth
  bound, on commit `c267dbe`; `make test-mutant-equiv` fails as it must on
  an observable mutation next to each.

Open, or with a caveat (`signoff/pending` lists the first two):

- Revision 2's bank reaches 49.2% standard-cell utilization at synthesis
  in the frozen outline, over the specification's 48% within 1 point that
  sized the outline; the outline is frozen, so the figure stays.
- The revisions' tops carry no `[frozen]` table, because the sign-off
  refuses a start that is the layout itself, compared by content (a `tool:`
  row); `make check-revision-top` stands in, and fails on its spoilt case.
- Surviving mutants listed with an argument only. Bank 27 and pool 2: the
  comparisons did not finish, also with a four-hour limit on commit
  `24d6296` (bank 27 reached PDR frame 51 and pool 2 frame 34 with no
  difference found, a bounded result only; `runs/mutant_survivors.rst`),
  and they stay runnable under `make mutant-equiv-undecided`. Bank 27 matters only when a version is
  missing at a write, which the pool never allows, and pool 2 only in the
  cycles right after a reset, when the context has nothing to merge.
  Bank 6 needs over 2.1 million inserts into one bank before bit 21 of the
  AGED counter moves, which no bench run within the time limit reaches.
  Bank 11 and engine 32 remove terms that are never needed while the table
  returns what was written.
- Remaining hold buffers, by cause (`runs/scan_hold.rst`): the memories'
  50 ps hold in the bank, paths from input ports with a minimum delay of
  zero into late, gated capture clocks (the top's descriptor inputs into
  `u_ingress`, the pool's configuration inputs), and a few scan and
  register links that cross clock leaves.
- Bank 0's insertion delay is 0.1 ps under its 300 ps target after
  revision 2 (298.7 ps in the base), so the banks' trees have no room
  left for more flops.
- Revision 1: the case of a hit inside a sweep step's window whose way is
  then evicted has no directed test and is reached by the random runs only
  by chance.
- The bank's setup slack fell from +66.6 ps (release build) to +47.2 ps on
  its status read path, which the hold changes do not touch; the
  difference was not traced.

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
| `scripts/` | CI driver, target and revision-top checks, and the scripts that excerpt run logs into `runs/` |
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
| `make model` | the Murphi models (installs rumur) |
| `make hold-classes` | hold buffers of each signed-off level by the endpoints they serve |
| `make mutant-equiv` | the formal comparisons of surviving mutants, and `test-mutant-equiv` their observable neighbours |
| `make layout-all` | synthesis and placement of every level, and the partitions' views |
| `make signoff` | every level to GDS, its full sign-off, and the project's own checks (flat timing, clock tree, targets, four-state reset, scan shift, floorplan), each with its spoilt case; then each functional revision from the base's layout, with the sign-off of its bank and top, the same own checks and the check of its top against the base's layout. In the release 1.0 run it took about 2 h 30 min and ended with `Not passed: check-floorplan-l4lb_bank(rev2)`, the pending utilization item |
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT, routed netlist, parasitics and constraints of each level under `build/handoff/`, and each revision's with its routed databases and a manifest under `build/handoff/<rev>/` |

`build/` is made by the flow; every result in it is rebuilt from committed
files, and a stage reruns only when the content of its inputs changes.
