# Matane-RNC ray node cache (rnc)

Matane-RNC is the ray-tracing node cache of one compute unit of a console GPU,
with traversal-stack reorder. It holds up to 256 rays, groups their pending node
fetches by line in a reorder window, reads compressed four-wide BVH nodes from a
32 KB two-bank, four-way node cache, tests four children every two cycles in an
outward-rounding box tester, and keeps an eight-entry stack per ray. It is one
flat hardened block in ASAP7 at 850 MHz with 21 fakeram7 macros. Revision A0 is
built on the current timing rules; B0 is a timing ECO of A0 on the tighter hold
and transition rules.

![Final layout](runs/r10_final.png)

The picture is the final layout of run R10 (macros blue, standard cells green,
hold buffers orange, clock cells black, pins red).

## 1 Status

The design is **not signed off**. Run R10 rebuilt it from the clock tree on
the placement of run R09, with delay chains on the early branches of the
clock tree and the ECO stage in the chain (`runs/r10_clock_balance.rst`).
Setup at SS now closes, and the clock skew and insertion meet their limits.
One sign-off item and two own items miss, each in `signoff/pending` with its
figure: the slew at the input of one macro clock buffer, which the macro
balance fed from a tap 148 um away, and the clock offsets of three macros.
B0 has a flow stage, constraints and a sign-off configuration, tried up to
its route on R09 (`runs/b0_r09_trial.rst`), and has not been signed off.

The table gives each target against its measured figure and the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | 2.0 cycles per node test at most | 2.0000 | bench `test=workload` |
| Next fetch of a lone ray | 13 cycles | 13 cycles | bench `test=latency` |
| Standard cells | 113,928 after synthesis (specification, section 7.1) | 113,907 (sign-off count), 126,678 placed | R10 |
| Utilization at floorplan | 52% | 52.36% | R10 |
| Outline | about 1.3:1, die at most 63,000 um2 | 280.9 x 216.3 um core (1.299:1), die 62,906.5 um2 | R10 |
| Setup at SS, routed | 0 ps or better | met in sign-off, +3.7 ps in the final report | R10 |
| Hold at FF, routed | 0 ps or better | +7.1 ps in the final report | R10 |
| Data-net transition | 120 ps (A0), 80 ps (B0) | no data net over | R10 |
| Clock-pin slew at TT | 60 ps | 52.6 ps | R10 |
| Clock-tree slew | 120 ps (SDC) | 142.2 ps at SS on one macro buffer input | R10, open |
| Clock insertion at SS | 350 ps | 348.0 ps | R10, own check |
| Clock skew, registers and macros | 80 ps | 79.3 ps (SS), 74.3 ps (FF) | R10, own check |
| Macro clock pins against the register mean | 15 ps | 3 of 21 over, -20.8 ps worst | R10, own check, open |
| SLVT share | 32% of cells at most | 16.99% | R10 |
| Hold buffers | under 10% of cell area | 3.02% | R10 |
| B0 precheck | 4% of cells (5,057) | 389 changes | R10 |
| Static IR drop | 3% per rail | 2.20% VDD, 2.25% VSS | R10 |
| Power | - | 113.8 mW (estimate) | R10 |
| Routing | M2 to M7, no violation | 0 violations | R10 |

The figures through a fakeram macro, and the macro power, are estimates,
because the fakeram views are typical only.

## 2 Sign-off

The project's sign-off is `signoff run signoff/rnc.toml`, and only its
`SIGNOFF PASS` counts as signed off. The checks of run R10 are listed below.

| Check | R10 | Note |
|---|---|---|
| size, placement, structure, grid, design | pass | |
| bench, coverage, equiv, mutants, gatesim | pass | bench runs on both netlists from random starts |
| rtl, crossings, routing, drc, ir, clocks | pass | RTL check: 9 of 47,199 points rest on random cycles |
| lvs, parasitics, macros, corners, power, constrained, exceptions, sdc, goals | pass | DRC deck on a sample of windows |
| slack | pass on the layout | failed in the run only on the R09 pending row for setup |
| electrical | open | one clock buffer input at 142.2 ps against 120 ps |
| lock | pass in the project folder and in CI | not applicable in a worktree outside it |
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
| `make final` | scan stitching, clock tree, routing, extraction, the ECO stage and GDS |
| `make signoff` | hand-off views, the full sign-off, the own checks, scan flush and four-state reset, then B0 and its sign-off (outside CI) |
| `make b0`, `make views_b0` | B0 timing ECO on the A0 final database, and its hand-off views |
| `make checks CHECK_DB=...` | own checks on any database |
| `make scan_flush`, `make reset_x` | gate-level scan flush and four-state reset |
| `make eco` | setup, slew and hold repair on the routed database, extracted by `flow/extract.tcl` |
| `make check_floorplan` | placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |

`build/` may be a link to a cache folder; every stage rebuilds from committed
files. One `make signoff` from a clean checkout (run R09, before the ECO
stage and B0 joined the chain) took 4 hours 18 minutes of wall time with a
peak of 45 GB (47,174,684 KB), in detailed routing. In run R10 global route
took 59 minutes on 8 threads, detailed route 46 minutes on 12 threads with
a peak of 45,345,364 KB, and the ECO stage 25 minutes with 47,734,516 KB,
which needed swap beside other jobs. The detailed route, and the ECO's,
must run alone. The grid's sparser rail cuts, committed after R10, are
expected to lower both peaks (run R10 record, section 4); a full route on
them has not been run.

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
