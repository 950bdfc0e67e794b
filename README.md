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

## Release 1.1

Release 1.1 is the commit that brings this README. It is a derivative of
release 1.0 in a smaller top: the same RTL, testbench, partitions and
functional revisions, with the top's outline cut from 388.800 x 194.400 um
(75,582.72 um2) to 374.112 x 186.840 um (69,899.10 um2, 7.5% less), under
the specification's goal of 70,000 um2 at 2:1. Its figures come from one
`make signoff SIGNOFF_FLAGS=--record` of commit `32ee215` in an empty build
folder (the release 1.1 run), followed by `signoff run ... --release` on
all seven configurations and `make handoff` in the same folder. From that
commit to the release only records, documents, this README and two
scripts that excerpt or draw the run's files changed (`git diff --stat
32ee215`); no file that the build reads changed, and `runs/signoff.csv`
holds the figures that the run recorded.

The run rebuilt every level to GDS, then both revisions from the base's
routed layout, and gave SIGNOFF PASS at every level of the base and of
each revision in both modes (func and shift), the partitions inside their
frozen outlines and the top inside 70,000 um2. Every own check of the
project passed on the base and on both revisions, and each failed on its
spoilt case in the same run; `make signoff` ended with every step passed,
after 2 h 18 min. `signoff run ... --release` then gave SIGNOFF PASS on
all seven configurations (`runs/release_verdicts.txt`), and `make handoff`
wrote every view of the base and of both revisions. `signoff/pending` is
empty.

What changed:

- The top's spine, which sets the die's height at 2:1, is 52 rows
  (14.04 um) instead of 80, sized from the nets measured across each cut
  of the release 1.0 top's spine (at most 459 under the row). The
  release 1.1 top uses at most 445 of the 802 free tracks at a cut, and
  its global route is over the adjusted capacity on 167 gcell edges,
  against 1,060 (`runs/top_spine.rst`, with pictures of the global-route
  use).
- Each partition's clock pin is driven by a local buffer beside it and a
  trunk buffer at the tree. The banks' insertion delay is 274.1 to
  274.7 ps (298.7 ps at most in release 1.0) and 275.3 to 275.9 ps after
  revision 2, 24.1 ps under the 300 ps target where at least 5 ps were
  asked; the engine insertion delay is 405.8 ps against 411.4 ps
  (`runs/top_clock.rst`). The top's hold buffers are not fewer: 1,061
  against 908, with the cause and the trials under Status.
- The top's M5 supply pairs are centred on the die, 3.3 um from either
  edge, clear of the descriptor and result pins at the new width.
- The bank and the pool are rebuilt by the release 1.1 run identical to
  release 1.0 (routed DEF and netlist line for line), and both revisions
  start from them.

Release 1.0 is commit `e055810`, whose README names its run. It stays
buildable from its own commit (`git checkout e055810`, then `make
signoff`).

## Targets and results

Release 1.0 figures come from the make signoff of `24d6296`, release 1.1
figures from the make signoff of `32ee215`, each excerpted under `runs/`
(`*_signoff.txt`, `signoff.csv`, `own_checks.txt`,
`closing_flow_reports.txt`, `release_verdicts.txt`, and the revisions'
records; the release 1.0 excerpts stand in the history at `e055810`). A
dash marks a figure that a revision does not change. The partitions and
the revised banks are the same in both releases, so their figures are too.

| Target | Limit | Release 1.0 | Release 1.1 | Revision 1, 1.1 (1.0) | Revision 2, 1.1 (1.0) | Source |
|---|---|---|---|---|---|---|
| Setup at SS (5% OCV, 30 ps uncertainty), 1.0 GHz | >= 0 | bank +47.2 ps, pool +46.0 ps, top +118.9 ps | bank +47.2 ps, pool +46.0 ps, top +141.5 ps | bank +35.5 ps (same), top +141.5 ps (+118.9 ps) | bank +47.3 ps (same), top +141.5 ps (+118.9 ps) | sign-off `slack` |
| Hold at FF (10 ps uncertainty), func and shift | >= 0 | bank +12.8 ps, pool +9.6 ps, top +7.6 ps | bank +12.8 ps, pool +9.6 ps, top +6.0 ps | bank +12.8 ps, top +6.0 ps (+7.6 ps) | bank +12.8 ps, top +6.0 ps (+7.6 ps) | sign-off `slack` |
| Flat timing across the hierarchy | >= 0 | setup +50.0 ps at SS, hold +6.1 ps at FF | setup +50.0 ps at SS, hold +6.1 ps at FF | setup +23.5 ps at SS, hold +6.1 ps at FF (+23.5 ps, +6.1 ps) | setup +45.9 ps at SS, hold +6.1 ps at FF (+45.9 ps, +7.6 ps) | `make flat-timing` |
| Skew within a level, SS | <= 50 ps | banks 43.7 to 43.8 ps, pool 21.4 ps, top 21.8 ps | banks 43.7 to 43.8 ps, pool 21.4 ps, top 26.0 ps | banks 44.3 ps, top 26.0 ps (banks 44.3 ps, top 21.8 ps) | banks 44.7 ps, top 26.0 ps (banks 44.7 ps, top 21.8 ps) | `make clock-tree` |
| Partition insertion delay, SS | <= 300 ps, and at least 5 ps under it after revision 2 (release 1.1) | 252.1 to 298.7 ps | 249.7 to 274.7 ps | 249.7 to 275.6 ps (252.1 to 299.6 ps) | 249.7 to 275.9 ps (252.1 to 299.9 ps) | `make clock-tree` |
| Partition mean arrival against the top's registers | within 30 ps | -21.3 to +5.6 ps at SS, -5.0 to +7.5 ps at FF | -13.6 to +13.3 ps at SS, +1.1 to +11.7 ps at FF | -12.7 to +13.3 ps at SS, +1.5 to +12.1 ps at FF (-20.4 to +5.6 ps, -4.6 to +8.0 ps) | -11.6 to +13.3 ps at SS, +2.2 to +12.8 ps at FF (-19.3 to +5.7 ps, -3.9 to +8.6 ps) | `make clock-tree` |
| Engine skew and insertion delay, SS | <= 100 ps, <= 450 ps | 68.7 ps, 411.4 ps | 62.4 ps, 405.8 ps | 63.0 ps, 406.7 ps (69.3 ps, 412.2 ps) | 63.4 ps, 407.0 ps (69.6 ps, 412.6 ps) | `make clock-tree` |
| Bank compare-stage slack at SS | >= 100 ps | +138.4 ps | +138.4 ps | +126.8 ps (same) | +126.5 ps (same) | flow reports of the bank |
| Throughput, 25% new flows | >= 99% | 99.95% | 99.95% | 99.95% (same) | 99.95% (same) | bench `+test=workload` |
| Throughput, 50% new flows (one insert per eight cycles per bank) | >= 99% | 99.53% in NORMAL, 99.88% with the busy VIP in PENDING | same | same | same | bench `+test=workload` |
| Latency, accept to result | <= 16 cycles | 16 worst, 14 mean | 16 worst, 14 mean | same | same | bench `+test=workload`, sign-off `bench` |
| Bank utilization at synthesis | 48% within 1 (base); a revision keeps the base's outline | 48.3% | 48.3% | outline kept; 48.9% as a figure (48.9%, within 1 point) | outline kept; 49.2% as a figure (49.2%, missed and pending) | `make check-floorplan-l4lb_bank` |
| Pool utilization | 54% within 1 | 54.4% | 54.4% | - | - | `make check-floorplan-l4lb_pool` |
| Top outline | near 2:1, channels <= 8 um | 388.8 x 194.4 um (2.00:1), 4.32 um | 374.112 x 186.840 um (2.00:1), 4.32 um | - | - | `make check-floorplan-l4lb_top` |
| Die area | bank 7,887.67, pool 9,878.01 um2 (frozen outlines); top 75,582.73 um2 (1.0), 70,000 um2 (1.1) | bank 7,887.66, pool 9,878.01, top 75,582.72 um2 | bank 7,887.66, pool 9,878.01, top 69,899.10 um2 | same outlines | same outlines | sign-off goal `die_area_um2` |
| Cells added or moved by a revision | <= 2% of the bank | - | - | 155 added, 0 moved, limit 163 (same) | 117 added, 13 removed, 0 moved, limit 166 (same) | sign-off goals of the revision |
| SLVT share | <= 35% | bank 0.9%, pool 3.2%, top 3.4% | bank 0.9%, pool 3.2%, top 2.3% | bank 2.5%, top 2.3% (3.4%) | bank 2.8%, top 2.3% (3.4%) | `make check-targets` |
| Static IR drop | top 2%, partition 1%, 3% per rail | top 1.22%, bank 0.40%, pool 0.39%, rail 1.62% | top 1.04%, bank 0.40%, pool 0.39%, rail 1.44% | top 1.04%, rail 1.44% (top 1.22%, rail 1.62%) | top 1.04%, rail 1.44% (top 1.22%, rail 1.62%) | sign-off `ir`, `make check-targets` |
| Power at TT | (reported) | bank 29.10 mW, pool 37.28 mW, top 159.96 mW | bank 29.10 mW, pool 37.28 mW, top 160.03 mW | bank 29.13 mW, top 160.18 mW (160.11 mW) | bank 29.16 mW, top 160.31 mW (160.24 mW) | sign-off `power` |
| DRC, LVS, routing | clean | clean at every level | clean at every level | clean | clean | sign-off `drc`, `lvs`, `routing` |
| Equivalence | routed netlist equal to the RTL | sign-off `equiv` and `rtl` pass at every level; `rtl` rests 2 (bank), 16 (pool) and 128 (top) of its compare points on 20,000 random cycles, not on a proof | same | routed bank proved equal to the patched RTL by the equivalence script; `equiv` and `rtl` pass (`rtl`: 2 points on random cycles) | same (`rtl`: 3 points on random cycles) | sign-off `equiv`, `rtl`; equivalence script in the ECO stage |
| Coverage (engine) | 90% lines and branches | 99.8% / 99.7% | 99.8% / 99.7% | 99.8% / 99.7% | 99.8% / 99.7% | sign-off `coverage` |
| Mutants caught | 85% all, 70% control | engine 96.7% / 95%, bank 90% / 100%, pool 93.3% / 95% | same | engine 96.7% / 95%, bank 90% / 100% | engine 96.7% / 95%, bank 90% / 100% | sign-off `mutants` |
| Scan | full, chains <= 1,000 flops | 29 chains, longest 797, every chain shifts | 29 chains, longest 797, every chain shifts | every chain shifts | every chain shifts | `make scan-shift`, floorplan checks |
| Four-state reset check | no unknown control output | pass | pass | pass | pass | `make xcheck` |
| Hold buffers | as few as the design allows, each with a cause | bank 287, pool 468, top 908 | bank 287, pool 468, top 1,061 (1,020 of them at the descriptor inputs) | the bank's 287 kept, the ECO stage mends hold on the endpoints that the change reaches (same) | same | `make hold-classes`, `runs/top_clock.rst`, revision records |
| Cells | estimate about 114,000 placed; planned size corrected to the frozen RTL's counts | 55,227 at synthesis, 67,235 routed | 55,227 at synthesis, 67,500 routed | bank 8,319 placed (same) | bank 8,423 placed (same) | flow reports, sign-off `size` |

The requirements' cell count was an estimate. With WAYS at its largest
allowed value (16) the engine measures 55,227 cells at synthesis and
67,500 routed (release 1.1 run), and the planned size is corrected to
these counts, with nothing padded or cut (Beihai-L4LB Design
Specification, section 11). The sign-off's `cells` limit is the size
check's ceiling, not a planned size.

## RTL freeze

The RTL is frozen at commit `3af8d98`, its last change to `rtl/`. The
outlines follow from the synthesized cell area at the specification's
utilization (Beihai-L4LB Design Specification, section 12).

| Level | Cells at synthesis | Utilization less macros | Outline (um) |
|---|---|---|---|
| `l4lb_bank` | 7,093 | 48.3% (target 48%) | 46.224 x 170.640 |
| `l4lb_pool` | 14,399 | 54.4% (target 54%) | 57.888 x 170.640 |
| `l4lb_top` | 12,456, partitions as black boxes | none | 388.800 x 194.400 (2.00:1) at the freeze, 374.112 x 186.840 (2.00:1) from release 1.1; channels 4.32 |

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
chains, and routes incrementally. The pool is the base's. Each revision's
top layout (routed database, netlist, parasitics and LEF) is the base's, and only its GDS and Liberty views carry the
revised banks. Its sign-off holds the ports, the netlist and the clock
tree to the base top's routed netlist in a `[frozen]` table, and `make
REV=<rev> check-revision-top` holds the bank abstracts (outline, pins and
pin order) to the base's LEF and the top's GDS merge to the base's routed
DEF. A revision's bank is held to the base's die and core by `make
REV=<rev> check-floorplan-l4lb_bank`, which reports its utilization at
synthesis (48.9% after revision 1, 49.2% after revision 2) as a figure
only, since the starting utilization sized the outline at the freeze and
a revision keeps that outline and adds at most 2% of the bank's cells.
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
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (`frozen` included) | SIGNOFF PASS (`frozen` included) |
| `--release` runs, bank and top | PASS, PASS (pool PASS) | PASS, PASS | PASS, PASS |
| Own checks (flat timing, clock, targets, four-state, scan shift, floorplan, top against the base's layout) | pass | pass | pass |
| Bank function checks and mutants (all / control) | 90% / 100% | 90% / 100%, bench 15 of 15 | 90% / 100%, bench 15 of 15 |

`make handoff` builds the views of the base under `build/handoff/` and of
each revision under `build/handoff/<rev>/`, with the routed databases and a
manifest naming the source of each file. It ran in the release 1.1 run's
build folder after the run and wrote every file of the base and of both
revisions.

## Status

Closed:

- The whole engine at full size: RTL of the top, four banks (WAYS = 16) and
  the pool with 22 macros, the testbench (12 runs, also in four states),
  the reference model and the two Murphi models, which all pass.
- Every level routed, streamed to GDS and signed off in the release 1.1
  run, the top in its smaller outline (69,899.10 um2 against the
  specification's 70,000 um2) and the partitions in their frozen outlines;
  both revisions built on the routed banks by scripts, proved equivalent to
  their patched RTL and signed off at every level; `signoff run ... --release` passed on every configuration; the
  hand-off views of the base and of each revision (`make handoff`).
- The project's own checks pass on the base and on both revisions, and in
  the same run each failed on its spoilt case under `tests/cases/` (these
  run once, on the base, and the revision checks' on each revision): flat
  timing, skew, insertion delay and offsets across the hierarchy, SLVT
  share and IR-drop split, the four-state reset check, the scan shift
  through all 29 chains with its `scan_en` timing assertion, the floorplan
  and scan targets, a revision's outline against the base's, and the check
  of each revision's top against the base's layout
  (`runs/own_checks.txt`).
- The top's spine measured and sized (`runs/top_spine.rst`), and the
  top's clock designed for the new floorplan, with 24 ps or more of
  insertion-delay margin at every partition after revision 2
  (`runs/top_clock.rst`).
- The revisions' tops carry a `[frozen]` table against the base top's
  routed netlist, which the sign-off accepts as a start; the pending row
  for it is gone.
- A revision's floorplan check holds its bank to the base's outline and
  reports the utilization as a figure, which the 2% limit on a revision's
  cells bounds; the pending row on revision 2's utilization is gone, since
  it misread the requirement.
- The bank's setup slack from +66.6 ps (release build) to +47.2 ps traced
  stage by stage (`runs/bank_status_slack.rst`): the chains stitched again
  by clock leaf end up to 108 um from their scan outputs, so the repair
  after the clock tree starts from 28 setup misses (worst -95.1 ps at
  `scan_out[2]`), resizes 2,574 cells instead of 839, and takes the status
  read's chain of OR gates from SLVT to LVT (73.6 ps).
- Every finding of the design reviews is closed but R5 (eviction of a live
  flow), whose consequence the specification (section 10.1) states for the
  customer's approval, and the plan of release 1.1 was reviewed the same
  way (`doc/design_review.rst`, section 3).
- Surviving mutants of the release build's draws
  (`runs/mutant_survivors.rst`). Bank 22, 91 and 97 are caught by bench
  cases added after the release build. `make mutant-equiv` (Yosys and ABC,
  `tools/mutants.mk`) proves engine 91 equal to the RTL at the bank's
  ports and pool 20 and 91 equal at the engine's ports, without a depth
  bound, on commit `c267dbe`; `make test-mutant-equiv` fails as it must on
  an observable mutation next to each.
- Revision 1: a hit inside a sweep step's window whose way is then
  evicted has a directed case in the revision's `aging` run. It fails when
  the eviction select ignores a queued touch or a claim, or takes the
  highest idle way, and the function checks and mutants of both revisions
  pass with it (Revision 1: eviction ECO, section 6).

Open, or with a caveat (`signoff/pending` is empty):

- The top holds 1,061 hold buffers, against 908 in release 1.0, and 1,020
  of them serve the descriptor inputs into the ingress registers. Inputs
  keep a minimum delay of 0 from the mean arrival of the top's registers,
  and the hold check meets 5% derates on both clock paths of about 210 ps
  at FF with no common path credited. Hanging the ingress gates early on
  the tree cut the count to 379 to 769 in trials, but each such trial
  broke the level's 50 ps skew target, a partition's 30 ps offset, the
  engine's insertion delay or the flat hold at FF (`runs/top_clock.rst`).
  Delay cells of more than one buffer's delay in the hold repair were not
  tried.
- The flaw behind the bank's setup fall stays in the flow: the repair after
  the clock tree mends the scan outputs' wires by resizing cells on paths
  that already met timing, which cost the status read 73.6 ps. The bank's
  flow scripts did not change in this release, because both revisions
  start from the bank that they build.
- The top's clock script repeats the tree walk of the partitions' clock
  script, and the root delay chain of that shared script is now used by no
  level; the shared script did not change in this release, for the same
  reason.
- Surviving mutants listed with an argument only. Bank 27 and pool 2: the
  comparisons did not finish, also with a four-hour limit on commit
  `24d6296` (bank 27 reached PDR frame 51 and pool 2 frame 34 with no
  difference found, a bounded result only; `runs/mutant_survivors.rst`),
  and they stay runnable under `make mutant-equiv-undecided`. Bank 27
  matters only when a version is missing at a write, which the pool never
  allows, and pool 2 only in the cycles right after a reset, when the
  context has nothing to merge. Bank 6 needs over 2.1 million inserts into
  one bank before bit 21 of the AGED counter moves, which no bench run
  within the time limit reaches. Bank 11 and engine 32 remove terms that
  are never needed while the table returns what was written.
- Remaining hold buffers in the partitions, by cause (`runs/scan_hold.rst`):
  the memories' 50 ps hold in the bank, the pool's configuration inputs,
  and a few scan and register links that cross clock leaves.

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
| `make signoff` | every level to GDS, its full sign-off, and the project's own checks (flat timing, clock tree, targets, four-state reset, scan shift, floorplan), each with its spoilt case; then each functional revision from the base's layout, with the sign-off of its bank and top, the same own checks, the check of its bank's outline and of its top against the base's layout. In the release 1.1 run it took 2 h 18 min and ended with every step passed |
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT, routed netlist, parasitics and constraints of each level under `build/handoff/`, and each revision's with its routed databases and a manifest under `build/handoff/<rev>/` |

`build/` is made by the flow; every result in it is rebuilt from committed
files, and a stage reruns only when the content of its inputs changes.
