# Matane-RNC ray node cache (rnc)

Matane-RNC is the ray-tracing node cache of one compute unit of a console GPU,
with traversal-stack reorder. It holds up to 256 rays, groups their pending node
fetches by line in a reorder window, reads compressed four-wide BVH nodes from a
32 KB two-bank, four-way node cache, tests four children every two cycles in an
outward-rounding box tester, and keeps an eight-entry stack per ray. It is one
flat hardened block in ASAP7 at 850 MHz with 21 fakeram7 macros. Revision A0 is
built on the current timing rules; B0 is a timing ECO of A0 on the tighter hold
and transition rules.

![Final layout](runs/r07_final.png)

The picture is the final layout of run R07 (macros blue, standard cells green,
hold buffers orange, clock cells black, pins red).

## 1 Status

The design is **not signed off**. Run R07 took the full-size design through
scan, clock tree, routing, extraction and GDS, and ran the whole sign-off in
both modes: `SIGNOFF FAIL`, with 21 checks passed and rtl, crossings, routing,
ir, slack, clocks, electrical and record failed. Each failing item stands in
`signoff/pending` with its figure, and `runs/r07_first_routed.rst` gives the
cause of each class and the fix that followed. The B0 ECO has not been run.

The table gives each target against its measured figure and the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | 2.0 cycles per node test at most | 2.0000 | bench `test=workload` |
| Next fetch of a lone ray | 13 cycles | 13 cycles | bench `test=latency` |
| Standard cells | about 50,000 (the plan's estimate) | 100,549 logic cells, 126,497 placed | R07 |
| Utilization at floorplan | 52% | 51.99% | R07 |
| Outline | about 1.3:1, wide east to west | 281.9 x 216.8 um core (1.300:1) | R07 |
| Setup at SS, routed | 0 ps or better | +16.9 ps | R07 |
| Hold at FF, routed | 0 ps or better | -4.5 ps (12 port paths) | R07 |
| Data-net transition | 120 ps (A0), 80 ps (B0) | 4,646 pins over, on one tie net | R07 |
| Clock-pin slew at TT | 60 ps | 90.9 ps (626 pins over) | R07 |
| Clock insertion at SS | 350 ps | 368.4 ps | R07, own check |
| Clock skew, registers and macros | 80 ps | 111.9 ps (SS), 99.7 ps (FF) | R07, own check |
| Macro clock pins against the register mean | 15 ps | 8 of 21 over, worst +41.2 ps | R07, own check |
| Static IR drop | 3% per rail | 3.51% VDD, 3.26% VSS | R07 |
| SLVT share | 32% of cells at most | 17.07% | R07 |
| Hold buffers | under 10% of cell area | 2.21% | R07 |
| B0 precheck | 4% of cells (5,059) | 832 changes | R07 |
| Routing | M2 to M7, no violation | 6 M4 spacing violations | R07 |
| Power | - | 110.4 mW (macros 75.1 mW, estimate) | R07 |

The figures through a fakeram macro, and the macro power, are estimates,
because the fakeram views are typical only.

## 2 Sign-off

The project's sign-off is `signoff run signoff/rnc.toml`, and only its
`SIGNOFF PASS` counts as signed off. The checks of run R07 are listed below.

| Check | R07 | Note |
|---|---|---|
| lock, size, placement, structure, grid, design | pass | |
| bench, coverage, equiv, mutants, gatesim | pass | bench runs on both netlists from random starts |
| lvs, parasitics, macros, corners, power, constrained, exceptions, sdc, drc | pass | DRC deck on 134 of 667 windows |
| crossings | fail | crossing entries out of date; 5 of 5 pass with the current entries |
| rtl | fail | window registers folded into memory words by synthesis |
| routing | fail | 6 M4 spacing errors between abutted macros |
| ir | fail | 3.51% at the tag macros |
| slack | fail | hold -4.5 ps at FF on 12 port paths |
| clocks | fail | clock-pin slew 90.9 ps at TT |
| electrical | fail | one tie net with 2,380 loads |
| record | fail | no recorded row yet |
| antenna, frozen, rebuilt, faults | not applicable | the kit has no antenna rules; no fix, rebuilt view or fault is listed |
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

The RTL is frozen at commit 4671bc7. The only change after run R07 declares
the window's per-entry registers as packed arrays, for the sign-off's RTL
check. A later RTL change needs a reason from a report, a review finding or a
failing test.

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
| `make test` | own tests: reference model, exact-arithmetic test, tester and fetch unit tests |
| `make model` | Murphi protocol models (outside CI) |
| `make place` | synthesis and the own stages to detailed placement, under `build/rnc/` |
| `make final` | scan stitching, clock tree, routing, extraction and GDS |
| `make signoff` | hand-off views, the full sign-off, the own checks, scan flush and four-state reset (outside CI) |
| `make checks CHECK_DB=...` | own checks on any database |
| `make scan_flush`, `make reset_x` | gate-level scan flush and four-state reset |
| `make eco` | scripted ECO on the routed database (not in the chain) |
| `make check_floorplan` | placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |

`build/` may be a link to a cache folder; every stage rebuilds from committed
files. A whole `make signoff` takes about four hours on 8 threads, with a peak
of 45 GB in detailed routing (12 threads).

## 7 Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `rnc_pkg` |
| `tb/` | self-checking top-level testbench, scan and four-state reset benches |
| `model/` | reference model, box-test arithmetic, case generator, exact-arithmetic test; `model/protocol/` Murphi models |
| `tests/` | `cases/` generated testbench cases; unit tests of the tester, the fetch unit and the core |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS settings and the own Tcl stages |
| `scripts/` | the flow's own checks |
| `signoff/` | sign-off configuration, the specification's locked limits, pending items |
| `doc/` | specification, interface, box tester, design review, integration notes |
| `runs/` | run table and run records |
