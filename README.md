# Matane-RNC ray node cache (rnc)

Matane-RNC is the ray-tracing node cache of one compute unit of a console GPU,
with traversal-stack reorder. It holds up to 256 rays, groups their pending node
fetches by line in a reorder window, reads compressed four-wide BVH nodes from a
32 KB two-bank, four-way node cache, tests four children every two cycles in an
outward-rounding box tester, and keeps an eight-entry stack per ray. It is one
flat hardened block in ASAP7 at 850 MHz with 21 fakeram7 macros. Revision A0 is
built on the current timing rules; B0 is a timing ECO of A0 on the tighter hold
and transition rules.

![Final layout](runs/r09_final.png)

The picture is the final layout of run R09 (macros blue, standard cells green,
hold buffers orange, clock cells black, pins red).

## 1 Status

The design is **not signed off**. Run R09 rebuilt it as one `make signoff`
from a clean checkout of commit 06faf52: synthesis, scan, clock tree,
routing, GDS, hand-off views, the whole sign-off in both modes, the own
checks, the four-state reset and the scan flush. One sign-off item and two
own items miss, and each stands in `signoff/pending` with its figure: setup
at SS on 13 tester endpoints, the clock skew and two macro clock offsets.
`runs/r09_clean_signoff.rst` gives their causes. The B0 ECO has not been run.

The table gives each target against its measured figure and the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | 2.0 cycles per node test at most | 2.0000 | bench `test=workload` |
| Next fetch of a lone ray | 13 cycles | 13 cycles | bench `test=latency` |
| Standard cells | about 50,000 (the plan's estimate) | 113,907 synthesized (sign-off count), 126,448 placed | R09 |
| Utilization at floorplan | 52% | 52.36% | R09 |
| Outline | about 1.3:1, wide east to west | 280.9 x 216.3 um core (1.299:1) | R09 |
| Setup at SS, routed | 0 ps or better | -27.4 ps (13 endpoints) | R09, open |
| Hold at FF, routed | 0 ps or better | +3.9 ps | R09 |
| Data-net transition | 120 ps (A0), 80 ps (B0) | 113.6 ps worst at SS, none over | R09 |
| Clock-pin slew at TT | 60 ps | 41.8 ps | R09 |
| Clock insertion at SS | 350 ps | 348.2 ps | R09, own check |
| Clock skew, registers and macros | 80 ps | 93.4 ps (SS), 83.3 ps (FF) | R09, own check, open |
| Macro clock pins against the register mean | 15 ps | 2 of 21 over, +16.2 ps | R09, own check, open |
| Clock-tree slew | 120 ps (SDC) | 103.6 ps at SS, 104.3 ps at FF | R09, own check |
| Static IR drop | 3% per rail | 2.20% VDD, 2.25% VSS | R09 |
| SLVT share | 32% of cells at most | 16.83% | R09 |
| Hold buffers | under 10% of cell area | 3.03% | R09 |
| B0 precheck | 4% of cells (5,057) | 423 changes | R09 |
| Routing | M2 to M7, no violation | 0 violations | R09 |
| Power | - | 113.2 mW (macros 75.0 mW, estimate) | R09 |

The figures through a fakeram macro, and the macro power, are estimates,
because the fakeram views are typical only.

## 2 Sign-off

The project's sign-off is `signoff run signoff/rnc.toml`, and only its
`SIGNOFF PASS` counts as signed off. The checks of run R09 are listed below.

| Check | R09 | Note |
|---|---|---|
| size, placement, structure, grid, design | pass | |
| bench, coverage, equiv, mutants, gatesim | pass | bench runs on both netlists from random starts |
| rtl, crossings, routing, drc | pass | RTL check: 8 of 47,199 points rest on random cycles |
| lvs, parasitics, macros, corners, power, constrained, exceptions, sdc, goals | pass | DRC deck on a sample of windows |
| ir, clocks, electrical | pass | failed in the run only on R08 pending rows; passed in a rerun on the R09 layout |
| slack | open | setup -27.4 ps at SS on 13 endpoints |
| lock | pass in CI | not applicable in a clone outside the project folder |
| antenna, frozen, rebuilt, faults, record | not applicable | the kit has no antenna rules; no fix, rebuilt view or fault is listed; `--record` writes figures |
| levels | not applicable | the block is flat, one hardened level |

The block is flat, so the level check and flat timing across levels have
nothing to judge.

## 3 Own checks

The checks below measure what the sign-off does not. Each was seen to fail on
a bad input. `make checks` runs the first group on any database.

| Check | Script | Bar |
|---|---|---|
| Utilization and outline | `scripts/check_cells.tcl` | 52 +- 1%, 1.3 +- 0.02:1 |
| SLVT share, hold-buffer area | `scripts/check_cells.tcl` | 32% of cells, 10% of cell area |
| Insertion, skew and macro offsets with the macro clock pins, clock-tree slew | `scripts/check_clock.tcl` | 350 ps, 80 ps, 15 ps, the SDC's transition limit |
| B0 precheck | `scripts/check_b0.tcl` | nets slewing 80 to 120 ps plus hold endpoints short at 10 ps, 4% of cells |
| Scan flush through every chain | `scripts/scan_flush.py` | every chain loads and unloads |
| Four-state reset | `scripts/reset_x.sh` | no control output unknown after reset |
| Floorplan and scan targets at placement | `scripts/check_floorplan.tcl` | see the specification, section 7 |

## 4 RTL freeze

The RTL is frozen at commit 4671bc7, the RTL of runs R08 and R09. The only
change after run R07 declares the window's per-entry registers as packed
arrays, for the sign-off's RTL check, which R08 and R09 pass. A later RTL change needs a reason from
a report, a review finding or a failing test.

## 5 Tools

The build uses the tools installed on the ASAP7 machine: Yosys with its built-in
SystemVerilog front end, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Verilator 5, Icarus Verilog, Python 3 with KLayout, and the sign-off command
`signoff`. The protocol models need Rumur (Debian package `rumur`).

## 6 Use

| Command | What it does |
|---|---|
| `bash .ci/run` | landing checks (the test command): `make ci` |
| `make ci` | own tests, `signoff run --only lock,design,bench,coverage,mutants`, flow to detailed placement, floorplan check, early sign-off |
| `make test` | own tests: reference model, exact-arithmetic test, tester, fetch and core unit tests with the window and line-register checks, slab proof, bench resets from random starts (about 2.5 minutes) |
| `make model` | Murphi protocol models (outside CI) |
| `make place` | synthesis and the own stages to detailed placement, under `build/rnc/` |
| `make final` | scan stitching, clock tree, routing, extraction and GDS |
| `make signoff` | hand-off views, the full sign-off, the own checks, scan flush and four-state reset (outside CI) |
| `make checks CHECK_DB=...` | own checks on any database |
| `make scan_flush`, `make reset_x` | gate-level scan flush and four-state reset |
| `make eco` | slew and hold repair on the routed database (not in the chain) |
| `make check_floorplan` | placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |

`build/` may be a link to a cache folder; every stage rebuilds from committed
files. One `make signoff` from a clean checkout (run R09) took 4 hours 18
minutes of wall time with a peak of 45 GB (47,174,684 KB), in detailed
routing, and ended with status 2 on the misses listed above. Global route took 62 minutes on 8
threads, detailed route 54 minutes on 12 threads and the sign-off 39 minutes
with a peak of 12 GB. The detailed route, and the ECO's, must run alone.

## 7 Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `rnc_pkg` |
| `tb/` | self-checking top-level testbench, scan and four-state reset benches |
| `model/` | reference model, box-test arithmetic, case generator, exact-arithmetic test; `model/protocol/` Murphi models |
| `tests/` | `cases/` generated testbench cases; unit tests of the tester, the fetch unit and the core; `checks/` assertions bound into the unit tests; `slab/` slab proof; `start/` bench resets from random starts |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS settings and the own Tcl stages |
| `scripts/` | the flow's own checks |
| `signoff/` | sign-off configuration, the specification's locked limits, pending items |
| `doc/` | specification, interface, box tester, design review, integration notes |
| `runs/` | run table and run records |
