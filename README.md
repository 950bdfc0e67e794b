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

The engine is signed off as this project defines it: one `make signoff` run
of commit `8021f48` in an empty build folder rebuilt every level to GDS,
gave SIGNOFF PASS at every level in both modes (func and shift), and
passed every own check of the project (section Status). The RTL is frozen
(Beihai-L4LB Design Specification, section 12). Later commits add
testbench checks and documents only.

## Targets and results

Figures come from the release build: `make signoff` of commit `8021f48`
in an empty build folder, whose sign-off reports are excerpted under `runs/`
(`*_signoff.txt`, `signoff.csv`, `own_checks.txt`), unless the last column
names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS (5% OCV, 30 ps uncertainty), 1.0 GHz | >= 0 | bank +66.6 ps, pool +46.9 ps, top +119.2 ps | sign-off `slack` |
| Hold at FF (10 ps uncertainty) | >= 0 | bank +13.1 ps, pool +12.5 ps, top +11.3 ps | sign-off `slack` |
| Flat timing across the hierarchy | >= 0 | setup +68.7 ps at SS, hold +11.3 ps at FF | `make flat-timing` |
| Skew within a level, SS | <= 50 ps | banks 43.7 ps, pool 22.4 ps, top 23.5 ps | `make clock-tree` |
| Partition insertion delay, SS | <= 300 ps | 251.1 to 298.9 ps | `make clock-tree` |
| Partition mean arrival against the top's registers, SS | within 30 ps | -20.7 to +1.5 ps (FF -5.5 to +3.1 ps) | `make clock-tree` |
| Engine skew and insertion delay, SS | <= 100 ps, <= 450 ps | 62.8 ps, 407.4 ps | `make clock-tree` |
| Bank compare-stage slack at SS | >= 100 ps | +182.0 ps routed | `runs/release_flow_reports.txt` |
| Throughput, 25% new flows | >= 99% | 99.95% | bench `+test=workload` |
| Throughput, 50% new flows (one insert per eight cycles per bank) | >= 99% | 99.53% in NORMAL, 99.88% with the busy VIP in PENDING | bench `+test=workload` |
| Latency, accept to result | <= 16 cycles | 16 worst, 14 mean | bench `+test=workload` |
| Bank utilization | 48% | 48.3% | `make check-floorplan-l4lb_bank` |
| Pool utilization | 54% | 54.4% | `make check-floorplan-l4lb_pool` |
| Top outline | near 2:1, channels <= 8 um | 388.8 x 194.4 um (2.00:1), 4.32 um | `make check-floorplan-l4lb_top` |
| SLVT share | <= 35% | 2.2% to 3.5% by level | `make check-targets` |
| Static IR drop | top 2%, partition 1%, 3% per rail | top 1.22%, bank 0.28%, pool 0.39%, rail 1.61% | sign-off `ir`, `make check-targets` |
| DRC, LVS, routing | clean | clean at every level | sign-off `drc`, `lvs`, `routing` |
| Coverage (engine) | 90% lines and branches | 99.8% / 99.7% | sign-off `coverage` |
| Mutants caught | 85% all, 70% control | engine 96.7% / 95%, bank 86.7% / 90%, pool 93.3% / 95% | sign-off `mutants` |
| Scan | full, chains <= 1,000 flops | 29 chains, longest 777, every chain shifts | `make scan-shift`, floorplan checks |
| Cells | estimate about 114,000 placed; planned size corrected to the frozen RTL's counts | 55,227 at synthesis, 72,437 routed (release build of 8021f48) | flow reports, sign-off `size` |
| Die area | frozen outlines: bank 7,887.67, pool 9,878.01, top 75,582.73 um2 | at the frozen outlines | sign-off goal `die_area_um2` |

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
a failing test, given in its commit.

## Status

Closed:

- The whole engine at full size: RTL of the top, four banks (WAYS = 16) and
  the pool with 22 macros, the testbench (12 runs, also in four states),
  the reference model and the two Murphi models, which all pass.
- Every level routed, streamed to GDS and signed off in the release build,
  with the top reading the partitions' own views and passing runs, and the
  hand-off views of every level (`make handoff`).
- The project's own checks pass, each also failing on its spoilt case under
  `tests/cases/` in the same run: flat timing, skew and insertion delay
  across the hierarchy, SLVT share and IR-drop split, the four-state reset
  check, the scan shift through all 29 chains with its `scan_en` timing
  assertion, and the floorplan and scan targets (`runs/own_checks.txt`).
- Every finding of the design reviews is closed except R5, which waits for
  the eviction revision. The 50% new-flow case of the second review (C5)
  was fixed by placing a flow's three filter bits in one row of one macro
  (`runs/filter_bandwidth.rst`), and the partitions' clocks now line up
  with the top's registers (`runs/clock_alignment.rst`).

Open, or with a caveat:

- `signoff/pending` is empty. The locked cell figures are a ceiling of
  twice each level's synthesized count at the freeze, not a planned size,
  and the specification (section 11) corrects the planned size to the
  frozen RTL's counts.
- Surviving mutants. In the release run's draws, bank 6, 11, 22 and 27,
  pool 2, 20 and 91, and engine 32 and 91 survived. Tests added since
  (commits `17cdaa4`, `94a94c3`) catch bank 22 and two control mutants, as
  runs of `signoff run ... --only bench,mutants` on later commits showed.
  Bank 6 needs over 6.5 million cycles. For bank 27, pool 2, 20 and 91 and
  engine 91, formal comparisons made outside the repository found no
  difference at the top's ports; bank 27's failing variant was not seen to
  fail, and bank 11 is argued only. Engine 32 removes a term that the
  allocation does not need until the eviction revision (a queued touch
  always names a valid way); a bounded formal check of about 10 cycles found
  no difference and failed on two visible variants, and the unbounded proof
  did not finish.
- Bank 3's insertion delay from its own clock pin is 1.1 ps under its
  300 ps target.
- The two functional revisions of the specification (section 10:
  eviction, refused-insert telemetry) have not started.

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
mutants of the whole engine), the bank through global placement with its
constraint, macro and supply checks, equivalence of the placed bank with its
RTL, the early sign-off of every level, the floorplan and scan target check,
and each of the project's own checks on a spoilt input. Other targets:

| Target | Does |
|---|---|
| `make bench` | every testbench run in the four-state simulator |
| `make model` | the Murphi models (installs rumur) |
| `make layout-all` | synthesis and placement of every level, and the partitions' views |
| `make signoff` | every level to GDS, its full sign-off, and the project's own checks (flat timing, clock tree, targets, four-state reset, scan shift, floorplan), each with its spoilt case; then each functional revision from the base's layout, with the sign-off of its bank and top, the same own checks and the check of its top against the base's layout |
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT, routed netlist, parasitics and constraints of each level under `build/handoff/`, and each revision's with its routed databases and a manifest under `build/handoff/<rev>/` |

`build/` is made by the flow; every result in it is rebuilt from committed
files, and a stage reruns only when the content of its inputs changes.
