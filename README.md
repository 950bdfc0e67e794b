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

## Release 1.3

Release 1.3 is the commit that brings this README. It is a derivative of
release 1.2 with the same RTL, testbench, outlines, spares and functional
revisions. It narrows the bank's extra setup reserve to the endpoints
that the revisions' spares reach, returns cells with slack to RVT and to
smaller drives after timing repair, lets hold repair take the library's
hold cells, and traces the falls that release 1.2 left open. Its figures
come from one `make signoff SIGNOFF_FLAGS=--record` of commit `35432e1`
in an empty build folder (the release 1.3 run), followed by `signoff run
... --release` on all seven configurations and `make handoff` in the same
folder. From that commit to the release only records, documents, this
README, `signoff/pending`, the tools' README and the output file of the
spare-cone record target in `flow/flow.mk`, which no build step uses,
changed (`git diff --stat 35432e1`).

The run rebuilt every level to GDS, then both revisions from the base's
routed bank as changes in metal, and gave SIGNOFF PASS at every level of
the base and of each revision in both modes (func and shift), in the
outlines of release 1.1. Both revisions' banks passed their `[frozen]`
table with the base layers kept against the base's routed bank, and their
spares in use stay within 2% of the bank's own cells. `make signoff` ended
after 1 h 16 min with every step passed but `check-targets` on the base
and on both revisions, which fails on the aims that `signoff/pending`
lists. `signoff run ... --release` then gave SIGNOFF PASS on all seven configurations
(`runs/release_verdicts.txt`), and `make handoff` wrote every view of the
base and of both revisions, with the list of each level's spare cells and
each revision's changed masks.
`signoff/pending` lists four open items of the project's own, each after
three attempts: the top's hold buffers, the repair after the bank's clock
tree, and the bank's own area and power.

What changed:

- The bank's extra setup reserve (Beihai-L4LB Design Specification,
  section 9.9) applies only at the 52 endpoints whose fan-in cone holds a
  spare that either revision brings into use, found and timed in release
  1.2's routed revisions (`runs/bank_spare_cones.txt`). It is the largest
  loss, 225.3 ps (revision 2 measured from the base), plus a margin of 30
  ps: 255 ps. Every other endpoint of the compare stage keeps the 100 ps
  of section 9.4, since the eviction policy still awaits approval.
- Recovery after global routing's setup repair returns cells on paths with
  slack to RVT and to smaller drives, ahead of hold repair, within the
  setup and hold margins (bank 10 ps, pool 15 ps, top 40 ps at SS). It
  keeps spares, the clock tree and every cell on a net that either
  revision loads or routes again, listed from release 1.2's ECO reports
  (`flow/l4lb_bank/revision_nets.txt`), gives each listed driver back its
  release 1.2 cell, and repairs add no buffer on those nets.
- Repairs in the bank take no SLVT cell. Its SLVT share outside the two
  spare groups fell from 7.5% to 1.1% of its cells.
- Hold repair may take the library's hold cells (the top only its two
  slowest). Hold buffers fell to 240 in each bank (463), 338 in the pool
  (357) and 793 in the top (1,258). The bank's memory-input class, traced to
  release 1.2's repair speeding up the short paths into the memories,
  fell from 387 to 185 (180 in release 1.1; `runs/hold_classes.txt`).
- Placement keeps no buffer of its own in the bank, so that revision 1's
  hand edit still finds each way's allocation gate on the read data.
- `make own-power` gives each level's own power at TT and cell area,
  without partitions and macros, split into clock tree, registers,
  combinational logic, hold buffers and leakage (`runs/own_power.rst`),
  and `make check-targets` holds the bank's SLVT outside its spare groups,
  the hold buffers and the own power and area to the aims of this release.
- The trials that set these, the three failing-path repairs that missed,
  the top's setup fall and spare-flop clock trials, and the top's global
  route are in `runs/release13_trials.rst`.

Release 1.2 is commit `c5c94be`, whose README names its run, release 1.1
is `2d4f7ab` and release 1.0 `e055810`. Each stays buildable from its own
commit (`git checkout c5c94be`, then `make signoff`).

## Targets and results

Release 1.2 figures come from the make signoff of `1094b8e`, release 1.3
figures from the make signoff of `35432e1` (the release 1.3 run), each
excerpted under `runs/` (`*_signoff.txt`, `signoff.csv`,
`own_checks.txt`, `closing_flow_reports.txt`, `release_verdicts.txt`,
`bank_compare_stage.txt`, `hold_classes.txt`, `own_power.rst` and the
records; the release 1.2 excerpts stand in the history at `c5c94be`). The
own power and area of release 1.2 and its hold classes come from the
release 1.2 layout rebuilt from `c5c94be` in an empty build folder, with
sign-off's power and parasitics checks run alone (`runs/own_power.rst`).
A dash marks a figure that a revision does not change.

| Target | Limit | Release 1.2 | Release 1.3 | Revision 1, 1.3 (1.2) | Revision 2, 1.3 (1.2) | Source |
|---|---|---|---|---|---|---|
| Setup at SS (5% OCV, 30 ps uncertainty), 1.0 GHz | >= 0 | bank +70.0 ps, pool +49.6 ps, top +76.1 ps | bank +31.3 ps, pool +54.0 ps, top +48.7 ps | bank +30.0 ps (+70.9 ps), top +48.7 ps (+76.1 ps) | bank +30.0 ps (+63.2 ps), top +48.7 ps (+76.1 ps) | sign-off `slack` |
| Hold at FF (10 ps uncertainty), func and shift | >= 0 | bank +10.6 ps, pool +9.9 ps, top +6.2 ps | bank +7.8 ps, pool +9.9 ps, top +8.4 ps | bank +7.8 ps (+10.6 ps), top +8.4 ps (+6.2 ps) | bank +12.9 ps (+10.7 ps), top +8.4 ps (+6.2 ps) | sign-off `slack` |
| Flat timing across the hierarchy | >= 0 | setup +48.7 ps at SS, hold +6.2 ps at FF | setup +40.8 ps at SS, hold +7.8 ps at FF | setup +39.7 ps, hold +7.8 ps (+48.7 ps, +6.2 ps) | setup +39.2 ps, hold +8.4 ps (+48.7 ps, +6.2 ps) | `make flat-timing` |
| Skew within a level, SS | <= 50 ps | banks 40.8 ps, pool 41.4 ps, top 34.5 ps | banks 34.6 ps, pool 41.4 ps, top 34.4 ps | banks 35.4 ps, top 34.4 ps (40.9 ps, 34.5 ps) | banks 34.8 ps, top 34.4 ps (39.4 ps, 34.5 ps) | `make clock-tree` |
| Partition insertion delay, SS | <= 300 ps, and at least 5 ps under it after revision 2 | 253.5 to 254.5 ps | 240.5 to 253.3 ps | 241.5 to 253.3 ps (253.5 to 256.1 ps) | 241.7 to 253.3 ps (253.5 to 256.8 ps) | `make clock-tree` |
| Partition mean arrival against the top's registers | within 30 ps | -4.4 to +17.5 ps at SS, +1.8 to +14.1 ps at FF | +2.6 to +20.1 ps at SS, +2.6 to +21.7 ps at FF | +2.6 to +21.7 ps at SS, +2.6 to +22.6 ps at FF (-3.2 to +18.7 ps, +2.5 to +14.8 ps) | +2.6 to +22.1 ps at SS, +2.6 to +22.9 ps at FF (-2.0 to +20.0 ps, +2.5 to +15.5 ps) | `make clock-tree` |
| Engine skew and insertion delay, SS | <= 100 ps, <= 450 ps | 62.8 ps, 387.4 ps | 55.5 ps, 371.0 ps | 56.6 ps, 372.0 ps (62.9 ps, 389.0 ps) | 56.7 ps, 372.1 ps (61.3 ps, 389.8 ps) | `make clock-tree` |
| Bank compare-stage slack at SS, against the period | >= 100 ps | +254.8 ps | +175.8 ps | +163.8 ps (+223.2 ps) | +163.4 ps (+222.2 ps) | `runs/bank_compare_stage.txt` |
| Throughput, 25% new flows | >= 99% | 99.95% | 99.95% | 99.95% (same) | 99.95% (same) | bench `+test=workload` |
| Throughput, 50% new flows (one insert per eight cycles per bank) | >= 99% | 99.53% in NORMAL, 99.88% with the busy VIP in PENDING | same | same | same | bench `+test=workload` |
| Latency, accept to result | <= 16 cycles without contention | 13 cycles to `res_valid` and 14 to the taking edge without contention. Queueing at dispatch or in the result FIFO adds to it under load, with no bound of 16 (14.0 mean at 25% new flows) | same | same | same | bench `+test=workload`, sign-off `bench` |
| Bank utilization at synthesis | 48% within 1 (base); a revision keeps the base's outline | 48.3% | 48.3% | outline kept; 48.9% as a figure (48.9%) | outline kept; 49.2% as a figure (49.2%) | `make check-floorplan-l4lb_bank` |
| Pool utilization | 54% within 1 | 54.4% | 54.4% | - | - | `make check-floorplan-l4lb_pool` |
| Top outline | near 2:1, channels <= 8 um | 374.112 x 186.840 um (2.00:1), 4.32 um | same | - | - | `make check-floorplan-l4lb_top` |
| Die area | bank 7,887.67, pool 9,878.01 um2 (frozen outlines); top 70,000 um2 | bank 7,887.66, pool 9,878.01, top 69,899.10 um2 | same | same outlines | same outlines | sign-off goal `die_area_um2` |
| Spare cells | about 5% of a bank's placed cells, about 2% in the pool and the top | bank 434 (5.65% of its 7,678 design cells at placement), pool 351 (2.25%), top 403 (2.73%) | the same spares: bank 434 (6.04% of its 7,185 design cells at placement), pool 351 (2.25%), top 403 (2.73%) | - | - | `spares.rpt` of placement, `runs/spare_cells.rst` |
| Spares that a revision brings into use, with cells added or moved | <= 2% of the bank's cells without spares | - | - | 109 in use, 0 added, 0 moved, limit 168 (111, limit 167) | 68 in use, 0 added, 0 moved, limit 168 (67, limit 167) | `make REV=<rev> check-spare-budget` |
| Cells added, moved, resized or removed by a revision; base layers | none; base layers the base's | - | - | 0; `frozen` with `base_layers` passes | 0; `frozen` with `base_layers` passes | sign-off `frozen`, goal `eco_cells` |
| Masks that a revision changes | metal only | - | - | M2 to M6, V1 to V5 (same) | M2 to M6, V1 to V5 (same) | `make REV=<rev> mask-diff`, hand-off manifest |
| SLVT share | <= 35% | bank 9.8%, pool 2.7%, top 3.1% | bank 3.5%, pool 2.3%, top 0.2% | bank 3.5%, top 0.2% (9.8%, 3.1%) | bank 3.5%, top 0.2% (9.8%, 3.1%) | `make check-targets` |
| Bank SLVT outside its two spare groups (release 1.3 aim) | <= 2% of its cells | 7.5% | 1.1% | 1.1% | 1.1% | `make check-targets` |
| Static IR drop | top 2%, partition 1%, 3% per rail | top 1.07%, bank 0.29%, pool 0.39%, rail 1.46% | top 1.33%, bank 0.25%, pool 0.39%, rail 1.72% | top 1.33%, rail 1.72% (top 1.07%, rail 1.46%) | top 1.33%, rail 1.72% (top 1.07%, rail 1.46%) | sign-off `ir`, `make check-targets` |
| Power at TT, sign-off | (reported) | bank 29.13 mW, pool 37.39 mW, top 160.46 mW (the whole engine) | bank 29.15 mW, pool 37.36 mW, top 160.50 mW | bank 29.19 mW, top 160.66 mW (29.17 mW, 160.61 mW) | bank 29.20 mW, top 160.68 mW (29.17 mW, 160.64 mW) | sign-off `power` |
| Own power at TT and own cell area, without partitions and macros (release 1.3 aim) | not above release 1.2's | bank 1.6410 mW, 1,254.13 um2; pool 3.3508 mW, 2,759.47 um2; top 6.5618 mW, 3,288.01 um2 | bank 1.6652 mW, 1,256.27 um2; pool 3.3207 mW, 2,739.04 um2; top 6.5285 mW, 3,225.87 um2 | bank 1.7000 mW (1.6723 mW), 1,256.27 um2; top 6.5284 mW | bank 1.7034 mW (1.6768 mW), 1,256.27 um2; top 6.5285 mW | `make own-power`, `make check-targets`, `runs/own_power.rst` |
| DRC, LVS, routing | clean | clean at every level | clean at every level | clean | clean | sign-off `drc`, `lvs`, `routing` |
| Equivalence | routed netlist equal to the RTL | sign-off `equiv` and `rtl` pass at every level; `rtl` rests 2 (bank), 16 (pool) and 128 (top) of its compare points on 20,000 random cycles, not on a proof | same | routed bank proved equal to the patched RTL by the equivalence script; `equiv` and `rtl` pass | same, with the spare flops named back by their registers | sign-off `equiv`, `rtl`; equivalence script in the ECO stage |
| Coverage (engine) | 90% lines and branches | 99.8% / 99.7% | 99.8% / 99.7% | 99.8% / 99.7% | 99.8% / 99.7% | sign-off `coverage` |
| Mutants caught | 85% all, 70% control | engine 96.7% / 95%, bank 90% / 100%, pool 93.3% / 95% | same | engine 96.7% / 95%, bank 90% / 100% | engine 96.7% / 95%, bank 90% / 100% | sign-off `mutants` |
| Scan | full, chains <= 1,000 flops | 29 chains, longest 806, every chain shifts; spare flops chained | 29 chains, longest 806, every chain shifts; spare flops chained | every chain shifts | every chain shifts | `make scan-shift`, floorplan checks |
| Four-state reset check | no unknown control output | pass | pass | pass | pass | `make xcheck` |
| Hold buffers (release 1.3 aims: top 629, bank 287, pool 357) | as few as the design allows, each with a cause | bank 463 (387 at the memories), pool 357, top 1,258 (1,234 on data inputs) | bank 240 (185 at the memories), pool 338, top 793 (777 on data inputs) | the bank's kept; 0 spare buffers added for hold | same | `make hold-classes`, `runs/hold_classes.txt` |
| Cells | estimate about 114,000 placed; planned size corrected to the frozen RTL's counts | 55,227 at synthesis, 71,401 placed and routed | 55,227 at synthesis, 70,404 placed and routed | bank unchanged, no cell added | bank unchanged | sign-off `size` (`placed_cells`, four banks, pool and top) |

The requirements' cell count was an estimate. With WAYS at its largest
allowed value (16) the engine measures 55,227 cells at synthesis and
70,404 placed and routed in the release 1.3 run (sign-off's `placed_cells`
of four banks, the pool and the top; 71,401 in release 1.2), 2,280 of
them spare gates and flops (67,500 without spares in release 1.1), and the planned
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
with any cell added or moved, to 2% of the bank's 8,426 cells without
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
| Spares brought into use (limit 168), cells added / moved / resized | - | 109, 0 / 0 / 0 | 68, 0 / 0 / 0 |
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
revision changes. It ran in the release 1.3 run's build folder after the
run and wrote every file of the base and of both revisions.

## Status

Closed:

- The whole engine at full size: RTL of the top, four banks (WAYS = 16) and
  the pool with 22 macros, the testbench (12 runs, also in four states),
  the reference model and the two Murphi models, which all pass.
- Every level routed with its spare cells, streamed to GDS and signed off
  in the release 1.3 run, the top in its outline of 69,899.10 um2 and the
  partitions in their frozen outlines; both revisions made in metal on
  the routed banks by scripts, proved equivalent to their patched RTL and
  signed off at every level, with the base layers held to the base's bank;
  `signoff run ... --release` on every configuration; the hand-off views of
  the base and of each revision, with the spare lists and the changed
  masks (`make handoff`).
- The bank's extra setup reserve narrowed to the 52 endpoints behind the
  revisions' spares and sized from release 1.2's routed revisions
  (specification, section 9.9). On release 1.3's own revisions the largest
  loss at those endpoints is 249.0 ps, within the 255 ps reserve
  (`runs/bank_spare_cones_release13.txt`), and every other compare-stage
  endpoint keeps 100 ps (compare stage +175.8 ps in the base, +163.4 ps
  after revision 2).
- Recovery after repair, with the cells on the revisions' nets kept: the
  bank's SLVT outside its spare groups is 1.1% (aim 2%), and the pool's
  and the top's own power and area fell below release 1.2's.
- Hold buffers by cause (`runs/hold_classes.txt`): the bank's
  memory-input class, traced to release 1.2's repair speeding up the
  short paths into the memories, fell from 387 to 185, and the bank holds
  240 (aim 287) and the pool 338 (aim 357). The library's hold cells are
  allowed for hold repair, and the ingress registers' clock leaves and the
  minimum input delay of 0 stay as they were.
- The top's global route has no gcell edge short of real tracks. It is
  over the adjusted capacity on 279 gcell edges against 551 in the
  release 1.2 layout rebuilt and 164 in release 1.1's, and 173 of the
  174 gcells in the router's report lie 40 to 60 um from the west edge and
  within 16 um of the south edge, where the spine meets the west strip
  (`runs/l4lb_top_congestion_release13.png`). Detailed routing is clean,
  and the spine's largest cut under the row takes 448 of its 802 tracks
  (`runs/top_spine.rst`, section 5).
- The project's own checks pass on the base and on both revisions but for
  the aims in `signoff/pending`, and each failed on its spoilt case in the
  same run (`runs/own_checks.txt`).
- The plan of release 1.3 was reviewed the same way as those before it
  (`doc/design_review.rst`, section 5, F1 to F4 with the run or check that
  covers each). Every finding of the design reviews is closed but R5
  (eviction of a live flow), whose consequence the specification (section
  10.1) states for the customer's approval.
- Surviving mutants of the release build's draws
  (`runs/mutant_survivors.rst`), as in release 1.2.

Open (`signoff/pending` lists the first three in four rows, each after three attempts):

- The top holds 793 hold cells and buffers against the aim of 629 (1,258
  in release 1.2), 777 of them on data inputs. The library's hold cells
  left about one a failing endpoint. Taking the top's spare flops off the
  tree cut the count to 579 in a trial, but the farthest islands' clock
  arrivals then spread by up to 60 ps, past the 50 ps skew target.
- The repair after the bank's clock tree still sizes cells on paths that
  meet, and more than before: in the release 1.3 run it resized 8,081
  cells after the tree (5,096 to another threshold voltage, from 578
  endpoints below their limit) and 4,056 at global routing (2,528),
  against 3,067 (2,509) and 2,128 (1,535) in release 1.2, since placement
  no longer keeps its own buffers. Recovery then changed 810 cells' threshold
  voltage and 607 cells' size. Limited to failing paths, the repair missed
  setup by 29.3 to 114.6 ps in three trials.
- The bank's own area is 1,256.27 um2 against 1,254.13 um2 and its own
  power 1.6652 mW against 1.6410 mW. Its leakage fell by 44%, but repair
  without SLVT and placement without its own buffers left larger LVT
  cells. The settings that met both broke revision 1's hand edit or its
  timing. The revisions' banks are over their release 1.2 figures by the
  same cause.
- The top's setup fall is traced but not mended
  (`runs/release13_trials.rst`, section 5). The clock moved 19.7 ps in
  favour of the `res_ready` path into the result FIFO, and the fall is a
  hold cell on the input and cells at RVT on a path that met. The spare
  flops move the mean arrival by 0.1 ps and lie inside the top's range.
  The hold cell stays with the ingress leaves and the minimum input delay,
  and recovery took the path to +47.2 ps in the flow's report; the top's
  setup at SS is +48.7 ps and its skew 34.4 ps (release 1.2: +76.1 ps,
  34.5 ps).
- The top's global-route overflow above release 1.1's 167 edges is
  explained only in part: its corner where the spine meets the west strip
  holds the hot gcells as in release 1.2, and why the dispatch's nets
  crowd it more than in release 1.1 was not traced.
- The bank's setup at SS is +31.3 ps (+70.0 ps in release 1.2), the cost of
  recovery at a 10 ps margin; the revisions meet it by +30.0 ps.
- Each revision's spares are counted against the 2% limit on their own:
  revision 2 brings 68 into use on top of revision 1's 109, so revision 2's
  bank holds 177 spares in use against the base, over 168 for the two
  together.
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
| `make signoff` | every level to GDS, its full sign-off, and the project's own checks (flat timing, clock tree, targets, four-state reset, scan shift, floorplan), each with its spoilt case; then each functional revision from the base's layout, with the sign-off of its bank and top, the same own checks, the check of its bank's outline and of its top against the base's layout, its spare budget and its masks against the base's. In the release 1.3 run it took 1 h 16 min and ended with every step passed but `check-targets`, on the aims that `signoff/pending` lists; it also writes each level's own power and area (`make own-power`) and its hold buffers by class (`make hold-classes`) |
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT, routed netlist, parasitics, constraints and the list of spare cells of each level under `build/handoff/`, and each revision's with its routed databases and a manifest with its changed masks under `build/handoff/<rev>/` |
| `make -f flow/flow.mk record-route-<level>` | the routed picture, the picture of the level's spares and the sign-off's verdict lines of a level under `runs/`; `record-spares-revisions` draws each revision's spares in use, `record-compare-stage` times the bank's compare stage against the period, `record-spare-cones` times the endpoints behind the revisions' spares in the base and each revision (with `CONE_SDC_OUT`, it writes the reserve of `flow/l4lb_bank/spare_reserve.sdc`), and `record-revision-nets` lists the nets that the revisions load from their ECO reports |
| `make own-power` | each level's own power at TT and own cell area from its sign-off run, split by group |

`build/` is made by the flow; every result in it is rebuilt from committed
files, and a stage reruns only when the content of its inputs changes.
