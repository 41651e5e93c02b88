# Matane-RNC ray node cache (rnc)

Matane-RNC is the ray-tracing node cache of one compute unit of a console GPU,
with traversal-stack reorder. It holds up to 256 rays, groups their pending node
fetches by line in a reorder window, reads compressed four-wide BVH nodes from a
32 KB two-bank, four-way node cache, tests four children every two cycles in an
outward-rounding box tester, and keeps an eight-entry stack per ray. It is one
flat hardened block in ASAP7 at 850 MHz with 21 fakeram7 macros. Revision A0 is
built on the current timing rules; B0 is a timing ECO of A0 on the tighter hold
and transition rules.

![Placed layout](runs/r06_place.png)

The picture is the placed database of run R06 (macros blue, standard cells
green, channel blockages hatched, pins red).

## 1 Status

The design is **not signed off**. The RTL is complete at full size and passes
its testbench, and the flow reaches detailed placement with setup met at the
slow corner (runs R05 and R06). The clock tree, scan stitching, routing, GDS, the full
sign-off run and the B0 ECO have not been built or run yet. The standard-cell count is about twice the plan's
estimate because the box tester is about 68,000 cells against the 20,000
planned; the window is at the low end of its range (16 entries).

The table gives each target against its measured figure and the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | 2.0 cycles per node test at most | 2.0000 | bench `test=workload` |
| Next fetch of a lone ray | 13 cycles | 13 cycles | bench `test=latency` |
| Standard cells | about 50,000 (the plan's estimate) | 100,549 logic cells at `WINDOW_ENTRIES` = 16 (103,982 at 24) | R06 (R01) |
| Utilization at floorplan | 52% | 52.0% | R05 |
| Outline | about 1.3:1, wide east to west | 282.6 x 217.4 um core (1.30:1) | R05 |
| Setup at SS, placement (within 5% of the period) | -59 ps or better | +17.5 ps (-14.5 ps at global route) | R06 |
| Setup uncertainty / hold uncertainty | 35 ps / 5 ps (A0), 10 ps (B0) | in the constraints | - |
| Data-net transition | 120 ps (A0), 80 ps (B0) | repaired to 80 ps at placement | R05 |
| Port budgets | 470 ps (ray, res), 650 ps (miss, fill), 5 ns (reg) | in the constraints | early sign-off |
| SLVT share | 32% of cells at most | 17.0% at placement | R06 |
| Clock insertion / skew | 350 ps / 80 ps at most | not built | - |
| Hold buffers | under 10% of cell area | not built | - |
| Static IR drop | 3% per rail | not run | - |
| Routing layers | M1 to M7 (signals M2 to M7) | in the settings, checked | `make check_floorplan` |

The verification figures come from `signoff run signoff/rnc.toml --only
lock,design,bench,coverage,mutants`, the checks that CI runs on every landing.

| Check | Bar | Result |
|---|---|---|
| Bench | every run ends in BENCH PASS | 10 of 10 runs pass |
| Coverage | 90% of lines and branches | passes |
| Mutants, all logic | 26 of 30 caught | 26 of 30 |
| Mutants, control logic | 14 of 20 caught | 16 of 20 |

The block is flat, one hardened level, so the sign-off's level check and flat
timing across levels have nothing to judge.

## 2 Tools

The build uses the tools installed on the ASAP7 machine: Yosys with its built-in
SystemVerilog front end, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Verilator 5, Python 3, and the sign-off command `signoff`. The project's sign-off
is `signoff run signoff/rnc.toml`; only its SIGNOFF PASS counts as signed off.
The protocol models need Rumur (Debian package `rumur`).

## 3 Use

| Command | What it does |
|---|---|
| `bash .ci/run` | landing checks (the test command): `make ci` |
| `make ci` | own tests, `signoff run --only lock,design,bench,coverage,mutants`, flow to detailed placement, floorplan check, early sign-off |
| `make test` | own tests: reference model, exact-arithmetic test, tester and fetch unit tests |
| `make model` | Murphi protocol models (outside CI) |
| `make place` | synthesis and the own stages to detailed placement, under `build/rnc/` |
| `make check_floorplan` | placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |

`build/` may be a link to a cache folder; every stage rebuilds from committed files.

## 4 Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `rnc_pkg` |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model, box-test arithmetic, case generator, exact-arithmetic test; `model/protocol/` Murphi models |
| `tests/` | `cases/` generated testbench cases; unit tests of the tester, the fetch unit and the core |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS settings and the own Tcl stages |
| `scripts/` | the flow's own checks |
| `signoff/` | sign-off configuration, the specification's locked limits, pending items |
| `doc/` | specification, interface, box tester, design review, integration notes |
| `runs/` | run table and run records |
