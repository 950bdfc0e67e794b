# Beihai-L4LB

Beihai-L4LB is the stateful layer-4 connection engine of one switch
pipeline. It takes descriptors (5-tuple, VIP index, tag) and typed
configuration packets on a 384-bit stream, keeps every flow on one backend
version for its life, and returns a 160-bit result (backend IPv6 address,
version, flags) for each packet in order, at one packet per cycle. It is
built in ASAP7 at 1.0 GHz as three sign-off levels: the top `l4lb_top`, four
hardened connection banks `l4lb_bank` and one hardened pool partition
`l4lb_pool`, with 22 SRAM macros.

![Placed top level](runs/l4lb_top_placed.png)

Every level gives SIGNOFF PASS, but the engine is **not yet signed off** as
this project defines it (section Status). Figures below come from commit
`f8aea43` and the runs named in the last column.

## Targets and results

Figures come from the sign-off runs recorded under `runs/` (`*_signoff.txt`,
`signoff.csv`), the bench's workload run and the project's own checks,
as named in the last column.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS (5% OCV, 30 ps uncertainty), 1.0 GHz | >= 0 | bank +66.6 ps, pool +50.6 ps, top +121.4 ps | sign-off `slack` |
| Hold at FF (10 ps uncertainty) | >= 0 | bank +13.1 ps, pool +13.4 ps, top +10.9 ps | sign-off `slack` |
| Flat timing across the hierarchy | >= 0 | setup +60.8 ps at SS, hold +11.6 ps at FF | `make flat-timing` |
| Bank compare-stage slack at SS | >= 100 ps | +186 ps placed, +139 ps routed | runs/bank_compare_stage.rst, runs/l4lb_bank_route.rst |
| Throughput, 25% new flows | >= 99% | 99.95% | bench `+test=workload` |
| Throughput, 50% new flows, NORMAL | (second review) | 99.53% | bench `+test=workload` |
| Throughput, 50% new flows, busy VIP PENDING | (second review) | 80.7%, open | bench `+test=workload` |
| Latency, accept to result | <= 16 cycles | 16 worst, 14 mean | bench `+test=workload` |
| Bank utilization | 48% | 48.3% | `make check-floorplan-l4lb_bank` |
| Pool utilization | 54% | 53.9% | `make check-floorplan-l4lb_pool` |
| Top outline | near 2:1, channels <= 8 um | 388.8 x 194.4 um (2.00:1), 4.32 um | `make check-floorplan-l4lb_top` |
| SLVT share | <= 35% | 1.7% to 3.5% by level | `make check-targets` |
| Static IR drop | top 2%, partition 1%, 3% per rail | top 1.16%, bank 0.28%, pool 0.35%, rail 1.51% | sign-off `ir`, `make check-targets` |
| DRC, LVS, routing | clean | clean at every level | sign-off `drc`, `lvs`, `routing` |
| Coverage, mutants (engine) | 90% lines and branches, 85% / 70% | 99.8% / 99.7%, 96.7% / 95% | sign-off `coverage`, `mutants` |
| Cells | about 114,000 planned | 54,880 logic cells at synthesis, 72,630 placed | sign-off `levels`, `placement` |

## Status

Closed in this revision:

- The whole engine at full size: RTL of the top, four banks (WAYS = 16) and
  the pool with 22 macros, the testbench (12 runs, also in four states),
  the reference model and the two Murphi models, which all pass.
- Every level is routed, streamed to GDS and gives SIGNOFF PASS in both
  modes (func and shift), with the top reading the partitions' own views and
  passing runs.
- The project's own checks pass: flat timing, scan shift through all 29
  chains, the four-state reset check, SLVT share and IR-drop split, and the
  floorplan and scan targets. Each was seen to fail on its spoilt case under
  `tests/cases/`.

Open, each listed in `signoff/pending` with its figure:

- No own script measures clock skew and insertion delay across the
  hierarchy yet. Banks 0, 2 and 3 take their clock about 75 ps after the
  top's registers.
- Throughput with 50% new flows on a VIP in PENDING is 80.7%, below 99%.
- The layout-only multicycle on `scan_en` has no assertion yet, and the
  bench has no case for the set-0 aging race that the bank model found.
- The locked planned sizes add up to 228,000 cells, twice the requirements'
  114,000; the engine measures 54,880 at synthesis.
- RTL freeze is not declared, and the two functional revisions have not
  started. The figures above come from stage-by-stage runs, not from one
  `make signoff` run of a clean checkout.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, models, integration notes |
| `rtl/` | SystemVerilog RTL: `common/` (package, macro and clock-gate wrappers, synchronizers), `bank/`, `pool/`, `top/` |
| `tb/` | self-checking top-level testbench, and simulation models of the macros and clock gate |
| `model/` | Python reference model and the Murphi models (`make model`) |
| `constraints/` | SDC of each level in the functional and scan shift modes |
| `flow/` | floorplan, pin, macro, power grid, scan, clock tree, routing and check scripts, and per-level settings |
| `tools/` | everything that names a tool: synthesis script, make include, equivalence script, and which tool runs each step |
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
| `make signoff` | every level to GDS and the full sign-off |

`build/` is made by the flow; every result in it is rebuilt from committed
files, and a stage reruns only when the content of its inputs changes.
