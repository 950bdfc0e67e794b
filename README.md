# Beihai-L4LB

Beihai-L4LB is the stateful layer-4 connection engine of one switch
pipeline. It takes descriptors (5-tuple, VIP index, tag) and typed
configuration packets on a 384-bit stream, keeps every flow on one backend
version for its life, and returns a 160-bit result (backend IPv6 address,
version, flags) for each packet in order, at one packet per cycle. It is
built in ASAP7 at 1.0 GHz as three sign-off levels: the top `l4lb_top`, four
hardened connection banks `l4lb_bank` and one hardened pool partition
`l4lb_pool`, with 22 SRAM macros.

![Routed top level](runs/l4lb_top_routed.png)

One `make signoff` run of commit `64642d9` in an empty build folder (the
closing run) rebuilt every level to GDS and gave SIGNOFF PASS at every
level in both modes (func and shift) within the frozen outlines. Every own
check of the project passed but one target of the flat clock check: bank
3's insertion delay from its clock pin is 310.6 ps at SS against 300 ps.
The engine is therefore not yet signed off as the project defines it, and
that target stands in `signoff/pending` (section Status). The RTL is frozen
(Beihai-L4LB Design Specification, section 12). Both functional revisions
of the specification's section 10 are built as ECOs on the closing run's
routed bank and pass the bank's sign-off; their tops and own checks are
listed under Revisions.

## Targets and results

Figures come from the closing run, `make signoff` of commit `64642d9` in
an empty build folder, whose sign-off reports are excerpted under `runs/`
(`*_signoff.txt`, `signoff.csv`, `own_checks.txt`,
`closing_flow_reports.txt`), unless the last column names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS (5% OCV, 30 ps uncertainty), 1.0 GHz | >= 0 | bank +47.2 ps, pool +46.0 ps, top +118.4 ps | sign-off `slack` |
| Hold at FF (10 ps uncertainty), func and shift | >= 0 | bank +12.8 ps, pool +9.6 ps, top +9.3 ps | sign-off `slack` |
| Flat timing across the hierarchy | >= 0 | setup +50.0 ps at SS, hold +9.6 ps at FF | `make flat-timing` |
| Skew within a level, SS | <= 50 ps | banks 43.7 to 43.8 ps, pool 21.4 ps, top 24.5 ps | `make clock-tree` |
| Partition insertion delay, SS | <= 300 ps | 252.7 to 300.0 ps, bank 3 310.6 ps (missed, pending) | `make clock-tree` |
| Partition mean arrival against the top's registers, SS | within 30 ps | -10.9 to +9.3 ps (FF +0.3 to +9.6 ps) | `make clock-tree` |
| Engine skew and insertion delay, SS | <= 100 ps, <= 450 ps | 63.9 ps, 412.7 ps | `make clock-tree` |
| Bank compare-stage slack at SS | >= 100 ps | +138.4 ps routed (revision 1: +126.8 ps) | `runs/closing_flow_reports.txt`, `runs/revision1_eviction.rst` |
| Throughput, 25% new flows | >= 99% | 99.95% | bench `+test=workload` |
| Throughput, 50% new flows (one insert per eight cycles per bank) | >= 99% | 99.53% in NORMAL, 99.88% with the busy VIP in PENDING | bench `+test=workload` |
| Latency, accept to result | <= 16 cycles | 16 worst, 14 mean | bench `+test=workload` |
| Bank utilization | 48% | 48.3% | `make check-floorplan-l4lb_bank` |
| Pool utilization | 54% | 54.4% | `make check-floorplan-l4lb_pool` |
| Top outline | near 2:1, channels <= 8 um | 388.8 x 194.4 um (2.00:1), 4.32 um | `make check-floorplan-l4lb_top` |
| Die area | frozen outlines: bank 7,887.67, pool 9,878.01, top 75,582.73 um2 | bank 7,887.66, pool 9,878.01, top 75,582.72 um2 | sign-off goal `die_area_um2` |
| SLVT share | <= 35% | 0.9% to 3.2% by level | `make check-targets` |
| Static IR drop | top 2%, partition 1%, 3% per rail | top 1.22%, bank 0.40%, pool 0.39%, rail 1.62% | sign-off `ir`, `make check-targets` |
| DRC, LVS, routing | clean | clean at every level | sign-off `drc`, `lvs`, `routing` |
| Coverage (engine) | 90% lines and branches | 99.8% / 99.7% | sign-off `coverage` |
| Mutants caught | 85% all, 70% control | engine 96.7% / 95%, bank 90% / 100%, pool 93.3% / 95% | sign-off `mutants` |
| Scan | full, chains <= 1,000 flops | 29 chains, longest 797, every chain shifts | `make scan-shift`, floorplan checks |
| Hold buffers | as few as the design allows, each with a cause | bank 287, pool 468, top 940 (release build: 727, 1,209, 4,107) | `make hold-classes`, `runs/scan_hold.rst` |
| Cells | estimate about 114,000 placed; planned size corrected to the frozen RTL's counts | 55,227 at synthesis, 67,321 routed | flow reports, sign-off `size` |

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
revision 1's. The pool and the top's own layout are the base's; each
revision's top gets a GDS and Liberty views with its banks. The figures
below come from the closing run's base layout with the scripts of commit
`3e018b6` (`runs/revision1_eviction.rst`, `runs/revision2_telemetry.rst`).

| Figure | Base | Revision 1 | Revision 2 |
|---|---|---|---|
| Bank cells added / removed / moved (limit 2%) | - | 155 / 0 / 0 (163) | 117 / 13 / 0 (166) |
| Bank setup at SS, sign-off | +47.2 ps | +35.5 ps | +47.3 ps |
| Bank hold at FF, sign-off | +12.8 ps | +12.8 ps | +12.8 ps |
| Compare stage at SS, flow | +138.4 ps | +126.8 ps | +126.5 ps |
| Equivalence to the patched RTL | - | proved (equivalence checker, sign-off `equiv`, `rtl`) | proved |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks, `frozen` included) | SIGNOFF PASS |
| Top sign-off | SIGNOFF PASS | 26 checks passed, none failed; drc, levels and goals not finished | same as revision 1 |
| Bank function checks, mutants | 90% / 100% | 90% / 100%, bench 15 of 15 | 90% / 100%, bench 15 of 15 |
| Four-state reset check, bank scan shift | pass | pass | pass |
| Bank floorplan targets | pass | pass (48.9%) | utilization 49.2% (pending) |

The revisions' top runs (`signoff run signoff/l4lb_top.rev1.toml`, and
rev2) had passed 26 checks each, slack, equivalence, LVS and mutants among
them, when this session ended; drc, levels and goals had not finished, so
the revisions' tops are not signed off. Not yet run on the revisions: flat
timing, the flat clock check, the SLVT share and IR split and the top's
scan shift, which `make signoff` runs after each revision's top sign-off,
and the release run (`signoff run ... --release`). `make handoff` collects each revision's
views under `build/handoff/<rev>/`; it was checked with `make -n` only.

## Status

Closed:

- The whole engine at full size: RTL of the top, four banks (WAYS = 16) and
  the pool with 22 macros, the testbench (12 runs, also in four states),
  the reference model and the two Murphi models, which all pass.
- Every level routed, streamed to GDS and signed off in the closing run,
  inside the frozen outlines that the specification's limits now hold as
  die-area goals, with the top reading the partitions' own views and
  passing runs, and the hand-off views of every level (`make handoff`).
- The project's own checks pass, each also failing on its spoilt case under
  `tests/cases/` in the same run: flat timing, skew and offsets across the
  hierarchy, SLVT share and IR-drop split, the four-state reset check, the
  scan shift through all 29 chains with its `scan_en` timing assertion,
  and the floorplan and scan targets (`runs/own_checks.txt`). The clock
  check missed one target, bank 3's insertion delay (below).
- Hold buffers on scan paths. Chains stitched by location before the clock
  tree crossed leaves at random, and most hold buffers sat at SI pins
  (bank 404, pool 770, top 2,437 in the release build). The chains are now
  stitched again by clock-tree leaf once the tree is built, the flow's hold
  margin is 8 ps from measured figures, and the top mends hold on the
  routed layout instead of on the global-route estimate. The closing run
  holds 287, 468 and 940 hold buffers; `runs/scan_hold.rst` gives the
  classification, the causes, the fix and what remains.
- Every finding of the design reviews is closed but R5 (eviction of a live
  flow), whose consequence the specification (section 10.1) states for the
  customer's approval. Revision 1's bench cases evict a live flow and meet
  a hit and an eviction on consecutive cycles; the case of a hit inside a
  sweep step's window, then evicted, has no directed test and is reached by
  the random runs only by chance.
- Surviving mutants of the release run's draws (`runs/mutant_survivors.rst`).
  Bank 22, 91 and 97 are caught by bench cases added after the release
  build (the bank's mutant check of the closing run catches 27 of 30).
  `make mutant-equiv` (Yosys and ABC, `tools/mutants.mk`) proves engine 91
  equal to the RTL at the bank's ports and pool 20 and 91 equal at the
  engine's ports, without a depth bound, on commit `c267dbe`;
  `make test-mutant-equiv` fails as it must on an observable mutation next
  to each.

Open, or with a caveat:

- Surviving mutants listed with an argument only. Bank 27 and pool 2: the
  comparisons did not finish (bank 27 after 1,500 s; pool 2 showed no
  difference within 33 cycles), and they stay runnable under
  `make mutant-equiv-undecided`. Bank 27 matters only when a version is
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
- `signoff/pending` lists three rows. The flat clock check missed one
  target: bank 3's insertion delay from its clock pin is 310.6 ps at SS
  against 300 ps (release build 298.9 ps), so `make signoff` ends with
  `Not passed: clock-tree`. The edge at bank 3's clock pin is slower than
  in the release build (slew 45.5 ps at SS against 37.0 ps), which delays
  the bank's first buffers. A trial route of the top with the partitions'
  clock pins driven by a BUFx12 instead of a BUFx8, committed after the
  closing run and not yet signed off, gave 295.6 ps (run 40 of
  `runs/README.rst`). Revision 2's bank reaches 49.2% utilization at
  synthesis in the frozen outline, over the 48% within 1 point that sized
  it. The revisions' tops carry no `[frozen]`
  table, because the sign-off refuses a start that is the layout itself
  (a `tool:` row, with `make check-revision-top` standing in).
- The bank's setup slack fell from +66.6 ps (release build) to +47.2 ps on
  its status read path, which the changes of this run do not touch; the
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
| `make signoff` | every level to GDS, its full sign-off, and the project's own checks (flat timing, clock tree, targets, four-state reset, scan shift, floorplan), each with its spoilt case; then each functional revision from the base's layout, with the sign-off of its bank and top, the same own checks and the check of its top against the base's layout |
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT, routed netlist, parasitics and constraints of each level under `build/handoff/`, and each revision's with its routed databases and a manifest under `build/handoff/<rev>/` |

`build/` is made by the flow; every result in it is rebuilt from committed
files, and a stage reruns only when the content of its inputs changes.
