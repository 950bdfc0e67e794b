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

## Release 1.2

Release 1.2 is the commit that brings this README. It is a derivative of
release 1.1 with the same RTL, testbench, outlines and functional
revisions. Every level's base layout now holds spare cells, the bank's
flow fault behind its setup fall in release 1.0 is mended at its cause,
and both revisions are made again as changes in metal: each joins spares
of the base's routed bank into its logic and adds, moves, resizes or
removes no cell, so every layer below the first metal stays the base's.
Its figures come from one `make signoff SIGNOFF_FLAGS=--record` of commit
`1094b8e` in an empty build folder (the release 1.2 run), followed by
`signoff run ... --release` on all seven configurations and `make
handoff` in the same folder. From that commit to the release only records,
documents, this README and the record scripts changed (`git diff --stat
1094b8e`): `scripts/spares_map.py` and `flow/common/stage_timing.tcl`,
which draw the spares and time the bank's compare stage on the run's
files, and three record targets in `flow/flow.mk` that call them and that
no build step depends on. `runs/signoff.csv` holds the figures that the
run recorded.

The run rebuilt every level to GDS with its spares, then both revisions
from the base's routed bank, and gave SIGNOFF PASS at every level of the
base and of each revision in both modes (func and shift), in the outlines
of release 1.1. Both revisions' banks passed their `[frozen]` table with
the base layers kept against the base's routed bank, and their spares in
use stay within 2% of the bank's own cells. Every own check of the project
passed on the base and on both revisions, and each failed on its spoilt
case in the same run; `make signoff` ended with every step passed, after
2 h 17 min. `signoff run ... --release` then gave SIGNOFF PASS on all
seven configurations (`runs/release_verdicts.txt`), and `make handoff`
wrote every view of the base and of both revisions, with the list of each
level's spare cells and each revision's changed masks. `signoff/pending`
is empty.

What changed:

- Spare cells at every level (Beihai-L4LB Design Specification, section
  8.5; `runs/spare_cells.rst`): 434 in each bank (5.65% of its design
  cells at placement), 351 in the pool and 403 in the top (2.25% and
  2.73%; 2.1% of their routed cells),
  placed after the design's own cells and before the clock tree, inputs
  tied and outputs unloaded. Islands of a fixed mix taken from each
  level's own cells, with AND, OR, AO and OA gates and buffers of two
  drives, lie on a grid over the rows; the top also has islands along the
  spine's south rows and below the channels. Spare flops are clocked from
  the ungated tree, take `scan_en` and stand in the scan chains. The bank
  also holds two SLVT groups beside its allocation and status logic, set
  from a trial that mapped both revisions onto a base with spares.
- A setup reserve of 200 ps at SS in the base bank on the paths that the
  revisions change (specification, section 9.9), held by the layout's
  constraints and derived from the same trial.
- The bank's flow fault mended at its cause (`runs/bank_status_slack.rst`,
  section 8): the scan re-stitch after the clock tree ends each chain
  beside its scan output (1.8 to 5.6 um, against up to 114 um) and drives
  links over 10 um with a buffer, so the repair after the tree no longer
  starts from misses at the scan outputs. The bank's setup at SS is
  +70.0 ps (release 1.1: +47.2 ps; +79.0 ps in a build of the mend without
  spares or reserve). The top's clock script now uses the partitions'
  tree walk, and the shared script's unused root-delay section is gone.
- Both revisions are changes in metal (`runs/revision1_eviction.rst` and
  `runs/revision2_telemetry.rst`, sections on release 1.2): the ECO stage
  maps the changed logic onto the spares' kinds, takes each gate from a
  free spare near its cone and each new flop from a spare flop, and routes
  again. Revision 1 brings 111 spares into use and revision 2 67,
  against a limit of 167 (2% of the bank's 8,392 cells without
  spares), with no cell added, moved, resized or removed; `make REV=<rev>
  check-spare-budget` holds the count. The masks that each changes are
  read from its GDS against the base's (`make REV=<rev> mask-diff`):
  both change M2 to M6 and V1 to V5 of the bank, and no layer below the
  first metal.
- Revision 1's testbench patch has the directed case of a hit inside a
  sweep step's window whose way is then evicted.
- The top's partitions aim 30 ps later than its registers (15 ps in
  release 1.1), since the top's spare flops in the islands come late on
  its tree; the flat hold at FF is +6.2 ps in the run.

Release 1.1 is commit `2d4f7ab`, whose README names its run, and release
1.0 is commit `e055810`. Each stays buildable from its own commit (`git
checkout 2d4f7ab`, then `make signoff`).

## Targets and results

Release 1.1 figures come from the make signoff of `32ee215`, release 1.2
figures from the make signoff of `1094b8e`, each excerpted under `runs/`
(`*_signoff.txt`, `signoff.csv`, `own_checks.txt`,
`closing_flow_reports.txt`, `release_verdicts.txt`, `bank_compare_stage.txt`
and the records; the release 1.1 excerpts stand in the history at
`2d4f7ab`, those of release 1.0 at `e055810`). A dash marks a figure that a
revision does not change.

| Target | Limit | Release 1.1 | Release 1.2 | Revision 1, 1.2 (1.1) | Revision 2, 1.2 (1.1) | Source |
|---|---|---|---|---|---|---|
| Setup at SS (5% OCV, 30 ps uncertainty), 1.0 GHz | >= 0 | bank +47.2 ps, pool +46.0 ps, top +141.5 ps | bank +70.0 ps, pool +49.6 ps, top +76.1 ps | bank +70.9 ps (+35.5 ps), top +76.1 ps (+141.5 ps) | bank +63.2 ps (+47.3 ps), top +76.1 ps (+141.5 ps) | sign-off `slack` |
| Hold at FF (10 ps uncertainty), func and shift | >= 0 | bank +12.8 ps, pool +9.6 ps, top +6.0 ps | bank +10.6 ps, pool +9.9 ps, top +6.2 ps | bank +10.6 ps (+12.8 ps), top +6.2 ps (+6.0 ps) | bank +10.7 ps (+12.8 ps), top +6.2 ps (+6.0 ps) | sign-off `slack` |
| Flat timing across the hierarchy | >= 0 | setup +50.0 ps at SS, hold +6.1 ps at FF | setup +48.7 ps at SS, hold +6.2 ps at FF | setup +48.7 ps, hold +6.2 ps (+23.5 ps, +6.1 ps) | setup +48.7 ps, hold +6.2 ps (+45.9 ps, +6.1 ps) | `make flat-timing` |
| Skew within a level, SS | <= 50 ps | banks 43.7 to 43.8 ps, pool 21.4 ps, top 26.0 ps | banks 40.8 ps, pool 41.4 ps, top 34.5 ps | banks 40.9 ps, top 34.5 ps (44.3 ps, 26.0 ps) | banks 39.4 ps, top 34.5 ps (44.7 ps, 26.0 ps) | `make clock-tree` |
| Partition insertion delay, SS | <= 300 ps, and at least 5 ps under it after revision 2 | 249.7 to 274.7 ps | 253.5 to 254.5 ps | 253.5 to 256.1 ps (249.7 to 275.6 ps) | 253.5 to 256.8 ps (249.7 to 275.9 ps) | `make clock-tree` |
| Partition mean arrival against the top's registers | within 30 ps | -13.6 to +13.3 ps at SS, +1.1 to +11.7 ps at FF | -4.4 to +17.5 ps at SS, +1.8 to +14.1 ps at FF | -3.2 to +18.7 ps at SS, +2.5 to +14.8 ps at FF (-12.7 to +13.3 ps, +1.5 to +12.1 ps) | -2.0 to +20.0 ps at SS, +2.5 to +15.5 ps at FF (-11.6 to +13.3 ps, +2.2 to +12.8 ps) | `make clock-tree` |
| Engine skew and insertion delay, SS | <= 100 ps, <= 450 ps | 62.4 ps, 405.8 ps | 62.8 ps, 387.4 ps | 62.9 ps, 389.0 ps (63.0 ps, 406.7 ps) | 61.3 ps, 389.8 ps (63.4 ps, 407.0 ps) | `make clock-tree` |
| Bank compare-stage slack at SS, against the period | >= 100 ps | +138.4 ps | +254.8 ps | +223.2 ps (+126.8 ps) | +222.2 ps (+126.5 ps) | flow reports of the bank, `runs/bank_compare_stage.txt` |
| Throughput, 25% new flows | >= 99% | 99.95% | 99.95% | 99.95% (same) | 99.95% (same) | bench `+test=workload` |
| Throughput, 50% new flows (one insert per eight cycles per bank) | >= 99% | 99.53% in NORMAL, 99.88% with the busy VIP in PENDING | same | same | same | bench `+test=workload` |
| Latency, accept to result | <= 16 cycles | 16 worst, 14 mean | 16 worst, 14 mean | same | same | bench `+test=workload`, sign-off `bench` |
| Bank utilization at synthesis | 48% within 1 (base); a revision keeps the base's outline | 48.3% | 48.3% | outline kept; 48.9% as a figure (48.9%) | outline kept; 49.2% as a figure (49.2%) | `make check-floorplan-l4lb_bank` |
| Pool utilization | 54% within 1 | 54.4% | 54.4% | - | - | `make check-floorplan-l4lb_pool` |
| Top outline | near 2:1, channels <= 8 um | 374.112 x 186.840 um (2.00:1), 4.32 um | same | - | - | `make check-floorplan-l4lb_top` |
| Die area | bank 7,887.67, pool 9,878.01 um2 (frozen outlines); top 70,000 um2 | bank 7,887.66, pool 9,878.01, top 69,899.10 um2 | same | same outlines | same outlines | sign-off goal `die_area_um2` |
| Spare cells | about 5% of a bank's placed cells, about 2% in the pool and the top | none | bank 434 (5.65% of its 7,678 design cells at placement), pool 351 (2.25%), top 403 (2.73%) | - | - | `spares.rpt` of placement, `runs/spare_cells.rst` |
| Spares that a revision brings into use, with cells added or moved | <= 2% of the bank's cells without spares (167) | - | - | 111 in use, 0 added, 0 moved (1.1: 155 cells added) | 67 in use, 0 added, 0 moved (1.1: 117 added, 13 removed) | `make REV=<rev> check-spare-budget` |
| Cells added, moved, resized or removed by a revision; base layers | none; base layers the base's | - | - | 0; `frozen` with `base_layers` passes | 0 (13 gates left unused); `frozen` with `base_layers` passes | sign-off `frozen`, goal `eco_cells` |
| Masks that a revision changes | metal only | - | - | M2 to M6, V1 to V5 | M2 to M6, V1 to V5 | `make REV=<rev> mask-diff`, hand-off manifest |
| SLVT share | <= 35% | bank 0.9%, pool 3.2%, top 2.3% | bank 9.8%, pool 2.7%, top 3.1% | bank 9.8%, top 3.1% (2.5%, 2.3%) | bank 9.8%, top 3.1% (2.8%, 2.3%) | `make check-targets` |
| Static IR drop | top 2%, partition 1%, 3% per rail | top 1.04%, bank 0.40%, pool 0.39%, rail 1.44% | top 1.07%, bank 0.29%, pool 0.39%, rail 1.46% | top 1.07%, rail 1.46% (top 1.04%, rail 1.44%) | top 1.07%, rail 1.46% (top 1.04%, rail 1.44%) | sign-off `ir`, `make check-targets` |
| Power at TT | (reported) | bank 29.10 mW, pool 37.28 mW, top 160.03 mW | bank 29.13 mW, pool 37.39 mW, top 160.46 mW | bank 29.17 mW, top 160.61 mW (29.13 mW, 160.18 mW) | bank 29.17 mW, top 160.64 mW (29.16 mW, 160.31 mW) | sign-off `power` |
| DRC, LVS, routing | clean | clean at every level | clean at every level | clean | clean | sign-off `drc`, `lvs`, `routing` |
| Equivalence | routed netlist equal to the RTL | sign-off `equiv` and `rtl` pass at every level; `rtl` rests 2 (bank), 16 (pool) and 128 (top) of its compare points on 20,000 random cycles, not on a proof | same | routed bank proved equal to the patched RTL by the equivalence script; `equiv` and `rtl` pass (`rtl`: 2 points on random cycles) | same, with the spare flops named back by their registers (`rtl`: 2 points; 1.1: 3) | sign-off `equiv`, `rtl`; equivalence script in the ECO stage |
| Coverage (engine) | 90% lines and branches | 99.8% / 99.7% | 99.8% / 99.7% | 99.8% / 99.7% | 99.8% / 99.7% | sign-off `coverage` |
| Mutants caught | 85% all, 70% control | engine 96.7% / 95%, bank 90% / 100%, pool 93.3% / 95% | same | engine 96.7% / 95%, bank 90% / 100% | engine 96.7% / 95%, bank 90% / 100% | sign-off `mutants` |
| Scan | full, chains <= 1,000 flops | 29 chains, longest 797, every chain shifts | 29 chains, longest 806, every chain shifts; spare flops chained | every chain shifts | every chain shifts | `make scan-shift`, floorplan checks |
| Four-state reset check | no unknown control output | pass | pass | pass | pass | `make xcheck` |
| Hold buffers | as few as the design allows, each with a cause | bank 287, pool 468, top 1,061 (1,020 of them at the descriptor inputs) | bank 463, pool 357, top 1,258 | the bank's kept; 0 spare buffers added for hold | same | `make hold-classes`, `runs/top_clock.rst`, revision records |
| Cells | estimate about 114,000 placed; planned size corrected to the frozen RTL's counts | 55,227 at synthesis, 67,500 routed | 55,227 at synthesis, 71,159 routed (tie cells aside), 2,280 of them spare gates and flops | bank unchanged, no cell added (1.1: 8,319 placed) | bank unchanged (1.1: 8,423 placed) | flow reports, sign-off `size` |

The requirements' cell count was an estimate. With WAYS at its largest
allowed value (16) the engine measures 55,227 cells at synthesis and
71,159 routed, tie cells aside, in the release 1.2 run, 2,280 of them spare
gates and flops (67,500 without spares in release 1.1), and the planned
size is corrected to these counts, with nothing padded or cut (Beihai-L4LB
Design Specification, section 11). The sign-off's `cells` limit is the
size check's ceiling, not a planned size.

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
the build folder, and scripted ECO stages on the routed bank (`make
REV=rev1 eco-build`, then `REV=rev2`). Revision 1 (eviction) starts from
the base's routed bank, revision 2 (refused-insert telemetry) from
revision 1's. From release 1.2 each is a change in metal: the stage
resynthesizes the patched RTL, brings the changed logic into the routed
database, puts each new gate on a free spare of its own kind near the
logic that it joins (a gate with no such spare is mapped onto the kinds
still free) and each new flop on a spare flop, which is clocked and
chained already, and routes the changed nets again. Hold would be mended
with spare buffers; neither revision needed one. No cell is added, moved,
resized or removed, and gates that a change replaces stay in place with
their inputs tied. Both revisions' bank sign-offs hold every cell, its
place, the fill and the base layers to the base's routed bank in a
`[frozen]` table, so revision 2 is a change in metal only if revision 1
is. `make REV=<rev> check-spare-budget` holds the spares brought into use,
with any cell added or moved, to 2% of the bank's 8,392 cells without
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
| Spares brought into use (limit 167), cells added / moved / resized | - | 111, 0 / 0 / 0 | 67, 0 / 0 / 0 |
| Masks changed (layer-by-layer GDS comparison with the base) | - | M2 to M6, V1 to V5 | M2 to M6, V1 to V5 |
| Equivalence to the patched RTL | - | proved by the equivalence script; sign-off `equiv` and `rtl` pass | proved with the spare flops named back by their registers; sign-off `equiv` and `rtl` pass |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS (`frozen` with `base_layers` included) | SIGNOFF PASS (`frozen` with `base_layers` included) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (`frozen` included) | SIGNOFF PASS (`frozen` included) |
| `--release` runs, bank and top | PASS, PASS (pool PASS) | PASS, PASS | PASS, PASS |
| Own checks (flat timing, clock, targets, four-state, scan shift, floorplan, top against the base's layout, spare budget, masks) | pass | pass | pass |
| Bank function checks and mutants (all / control) | 90% / 100% | 90% / 100%, bench 15 of 15 | 90% / 100%, bench 15 of 15 |

`make handoff` builds the views of the base under `build/handoff/` and of
each revision under `build/handoff/<rev>/`, with the routed databases, each
level's `spares.txt` (instance, cell, place and orientation of every spare
cell) and a manifest naming the source of each file and the masks that the
revision changes. It ran in the release 1.2 run's build folder after the
run and wrote every file of the base and of both revisions.

## Status

Closed:

- The whole engine at full size: RTL of the top, four banks (WAYS = 16) and
  the pool with 22 macros, the testbench (12 runs, also in four states),
  the reference model and the two Murphi models, which all pass.
- Every level routed with its spare cells, streamed to GDS and signed off
  in the release 1.2 run, the top in its outline of 69,899.10 um2 and the
  partitions in their frozen outlines; both revisions made in metal on
  the routed banks by scripts, proved equivalent to their patched RTL and
  signed off at every level, with the base layers held to the base's bank;
  `signoff run ... --release` passed on every configuration; the hand-off
  views of the base and of each revision, with the spare lists and the
  changed masks (`make handoff`).
- The project's own checks pass on the base and on both revisions, and in
  the same run each failed on its spoilt case under `tests/cases/` (these
  run once, on the base, and the revision checks' on each revision): flat
  timing, skew, insertion delay and offsets across the hierarchy, SLVT
  share and IR-drop split, the four-state reset check, the scan shift
  through all 29 chains with its `scan_en` timing assertion, the floorplan
  and scan targets, a revision's outline against the base's, the check of
  each revision's top against the base's layout, the spare budget and the
  layer-by-layer mask comparison (`runs/own_checks.txt`).
- Spare cells at every level, with their mix, pitch, farthest spare and
  the bank's setup reserve derived in the specification (sections 8.5 and
  9.9) from a trial that mapped both revisions onto a base with spares
  (`runs/spare_cells.rst`, section 1). The spare flops stand in the scan
  chains, and full scan, the chain-length target and the scan shift hold.
- The bank's flow fault mended at its cause (`runs/bank_status_slack.rst`,
  section 8): the chains end 1.8 to 5.6 um from their scan outputs and the
  repair after the tree no longer starts from misses at them. The top's
  clock script shares the partitions' tree walk, and the unused root-delay
  section of the shared script is gone.
- Revision 1's directed case of a hit inside a sweep step's window whose
  way is then evicted is in its testbench patch, and the revisions'
  function checks and mutants pass with it (Revision 1: eviction ECO,
  section 6).
- Every finding of the design reviews is closed but R5 (eviction of a live
  flow), whose consequence the specification (section 10.1) states for the
  customer's approval. The plans of releases 1.1 and 1.2 were reviewed the
  same way (`doc/design_review.rst`, sections 3 and 4, the latter with E1
  to E5 and the run or check that covers each).
- Surviving mutants of the release build's draws
  (`runs/mutant_survivors.rst`). Bank 22, 91 and 97 are caught by bench
  cases added after the release build. `make mutant-equiv` (Yosys and ABC,
  `tools/mutants.mk`) proves engine 91 equal to the RTL at the bank's
  ports and pool 20 and 91 equal at the engine's ports, without a depth
  bound, on commit `c267dbe`; `make test-mutant-equiv` fails as it must on
  an observable mutation next to each.

Open, or with a caveat (`signoff/pending` is empty):

- The top's setup at SS fell from +141.5 ps to +76.1 ps. Its worst path
  now runs from the `res_ready` input into the result FIFO's count in the
  east strip: the input's delay counts from the mean arrival of the top's
  registers (343 ps), and the FIFO's clock leaf is 42 ps earlier. The
  top's skew grew from 26.0 to 34.5 ps with its 93 spare flops on the
  tree. The cause was not traced further.
- The top's global route is over the adjusted capacity on 531 gcell edges
  (609 tracks), 3 of them short of their real tracks, against 167 edges in
  release 1.1; 277 of the 280 gcells in the router's report lie where the
  spine meets the west strip. Detailed routing is clean and the spine
  under the row uses at most 448 of its 802 tracks, but why the dispatch's
  nets crowd that corner more was not traced (`runs/top_spine.rst`,
  section 4).
- Hold buffers rose: bank 463 (287 in release 1.1; 387 of them at the
  memories, against 180), top 1,258 (1,061; 1,234 on data inputs), while
  the pool fell to 357 (468). The cause of the bank's and the top's rise
  was not traced; the top's count was already open in release 1.1, where
  hanging the ingress gates early on the tree cut it in trials but broke
  another clock target each time (`runs/top_clock.rst`).
- The bank's repair after the clock tree still resizes many cells: 3,067,
  2,509 of them to another threshold voltage, starting from 79 endpoints
  below the setup reserve, and the bank's SLVT share is 9.8% (0.9% in
  release 1.1; the spares' SLVT groups are 2.3 points of it). The repair's
  log names an option that limits it to the cells of failing paths, which
  was not tried.
- Each revision's spares are counted against the 2% limit on their own,
  as each revision's added cells were in release 1.1: revision 2 brings 67
  into use on top of revision 1's 111, so revision 2's bank holds 178
  spares in use against the base, over 167 for the two together.
- The flow's own report of the bank's compare stage reads against the
  setup reserve's 800 ps (+54.8 ps in the base). The figure against the
  period in the table comes from `make -f flow/flow.mk
  record-compare-stage`, run on the release 1.2 run's build folder after
  the run, as were the pictures of the spares (`scripts/spares_map.py`);
  both scripts were committed after `1094b8e` and change no result of
  the build.
- No change was mapped onto the pool's or the top's spares, so their mix
  and pitch rest on each level's cell histogram and the distance figures
  only (`runs/spare_cells.rst`, section 4).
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
| `make model` | the Murphi models (installs rumur) |
| `make hold-classes` | hold buffers of each signed-off level by the endpoints they serve |
| `make mutant-equiv` | the formal comparisons of surviving mutants, and `test-mutant-equiv` their observable neighbours |
| `make layout-all` | synthesis and placement of every level, and the partitions' views |
| `make signoff` | every level to GDS, its full sign-off, and the project's own checks (flat timing, clock tree, targets, four-state reset, scan shift, floorplan), each with its spoilt case; then each functional revision from the base's layout, with the sign-off of its bank and top, the same own checks, the check of its bank's outline and of its top against the base's layout, its spare budget and its masks against the base's. In the release 1.2 run it took 2 h 17 min and ended with every step passed |
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT, routed netlist, parasitics, constraints and the list of spare cells of each level under `build/handoff/`, and each revision's with its routed databases and a manifest with its changed masks under `build/handoff/<rev>/` |
| `make -f flow/flow.mk record-route-<level>` | the routed picture, the picture of the level's spares and the sign-off's verdict lines of a level under `runs/`; `record-spares-revisions` draws each revision's spares in use and `record-compare-stage` times the bank's compare stage against the period |

`build/` is made by the flow; every result in it is rebuilt from committed
files, and a stage reruns only when the content of its inputs changes.
