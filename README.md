# Matane-RNC ray node cache (rnc)

Matane-RNC is the ray-tracing node cache of one compute unit of a console GPU,
with traversal-stack reorder. It holds up to 256 rays, groups their pending node
fetches by line in a reorder window, reads compressed four-wide BVH nodes from a
32 KB two-bank, four-way node cache, tests four children every two cycles in an
outward-rounding box tester, and keeps an eight-entry stack per ray. It is one
flat hardened block in ASAP7 at 850 MHz with 21 fakeram7 macros. Revision A0 is
built on the current timing rules; B0 is a timing ECO of A0 on the tighter hold
and transition rules.

![Final layout](runs/r18_final.png)

The picture is the final layout of run R18, of the RTL before commit
378aa38, whose sign-off failed (section 1) (macros blue, standard cells
green, hold buffers orange, clock cells black, pins red).

## 1 Status

Neither revision of the current RTL (commit d0e18a3) has a final layout
or a sign-off, and no database that the committed flow builds has been
through a sign-off that passed. The RTL changed at commits 378aa38 and
d0e18a3 for the sustained rate (design review, I-13). A blocked park now
holds a decision slot only after seven blocked write edges and only when
the next edge blocks it again, and the read-ahead of the parked head holds
none. The bench's workload run gives 2.0000 cycles per node test, and the
full-occupancy run (`+test=occupancy`, 200,000 cycles) counts 100,000 node
tests in 100,000 decision slots at each of seeds 1 to 12, against 99,996 to
100,000 on the RTL before 378aa38. Run R19 (`runs/r19_rate_mends.rst`)
builds A0 of this RTL with `make signoff` from an empty build folder. It
passed the gate before the detailed route at SS, TT and FF (skew 69.4 ps
against 72, no tree pin over 76.9 ps against 77, macros within -10.4 to
+13.1 ps against -20 to +14, setup -23.6 ps at SS against the floor of
-46.3 ps) and has not reached a final database.

A clean build of commit 53f23d3 on two other machines stopped at the gate
before the detailed route with three misses at SS, so `make signoff` made
no sign-off. Each clean build placed another design, because Yosys numbered
its pass-through buffers in another order in each run (design review,
I-14). The flow now puts the netlist in a fixed order, mirrors cells after
the tree only in a session that has made none, and repeats the
global-route tree-slew repair until a pass edits nothing (I-15). Run R18
(`runs/r18_fixed_order.rst`) built A0 of the RTL before 378aa38 with that
flow and passed the gate at SS, TT and FF.

| Gate item (own, global-route estimate) | Limit | Clean build of 53f23d3 | R18 |
|---|---|---|---|
| Skew over the core_clk registers | 72 ps | 73.4 ps, miss | 62.8 ps |
| Macro offset against the register mean | -20 to +14 ps | +14.0 ps at stack level 6, miss | -13.2 to +6.7 ps |
| Tree pins | 77 ps | 107.1 ps at clkbuf_route_slew_3/A (6 pins over), miss | 75.0 ps |

A second build of R18's commits gave byte-equal databases through the tree
stage, and the same logs, timing reports, route guides, DEF and gate report
at the global-route and macro stages. R18's final database reads setup +7.9
ps at SS and hold +2.7 ps at FF, with no router marker, and its own checks
passed 188 of 188. Its sign-off, run outside the Makefile beside other
work, ended in SIGNOFF FAIL on two checks. The electrical check found
miss_addr[1] at 126.3 ps against 120 ps, a port net that the ECO did not
repair; the ECO now grows such a port's buffer (commit 0d4628a, design
review I-16). The rtl check left 484 result-bank registers without a
partner, and passed 7 of 7 items when run alone on the same database.

The figures of the table below, and `runs/signoff.csv`, are those of run
R17 and of B0 on R17, on the RTL of commit af300b6. Their databases were
built before the netlist order was fixed, and no build of the committed
files gives them again. R17's sign-off (`signoff run signoff/rnc.toml
--record`, commit 24bbfb9) ended in SIGNOFF OPEN: 27 checks passed, and the
goals check was open only on the workload item, which is no longer pending.
It reads setup +16.9 ps at SS and hold +4.0 ps at FF, clock-pin slew 44.1
ps at TT, port registers within 25.0 ps of the mean, IR drop 2.17% and
power 113.3 mW (estimate). Its own checks passed 188 of 188, the scan flush
of its netlist passed on all 8 chains (14,807 flops), and the four-state
reset of its netlist passed.

B0 on R17 (`runs/b0_r17.rst`) changed 1,888 cells against the cap of
5,001 by its stages' count (1,878 by the sign-off's), closes setup at +3.5
ps at SS and hold at +0.9 ps at FF under 10 ps of uncertainty (estimate,
at a data macro's input), and leaves no data net over 80 ps. Two new
stages mend what the threshold swaps leave: `flow/b0_size.tcl` grew six
drivers into empty sites over their own wires, and `flow/b0_reroute.tcl`
gave the last net a BUFx24 and a new route with no marker. Its sign-off
ended in SIGNOFF FAIL with 27 checks passed, the electrical check among
them. The goals check was open on the workload item, and the rtl check
failed: it leaves 485 result-bank registers unpaired, although the equiv
check of the same run proves the netlist equal to the synthesized one that
A0's rtl check matches to the RTL. The rtl items now stand in
`signoff/pending` as tool rows, added after that run, with the equiv check
and A0's rtl check in their place. Every own B0 check passed.

On the RTL before af300b6, revision A0 was **signed off**: run R14
(`runs/r14_clock_trim.rst`) ended in SIGNOFF PASS with 27 checks passed and
no pending row, and every own check passed. B0 on R14 was not signed off
(`runs/b0_r14.rst`).

R17 is the first A0 of the flow that followed R14. Its tree stage repairs
its own slew, branch sinks and late macros, global route uses layer RC
fitted to R14's extraction, one ECO mends setup, slew and hold by threshold
swaps before it adds any cell, and stages are kept by the content of their
inputs. Against R14, its tree at SS has an insertion of 335.6 ps, a skew of
66.5 ps and no tree pin over 71.2 ps (R14: 343.4, 76.5 and 104.2 ps), own
clock check. Release 1.0 has not been made.

The table gives each target against its measured figure and the run that gave it. R17 and B0 on R17 are of the RTL before 378aa38, on databases that the committed flow does not build again; the rate is measured on the current RTL. R17's figures are in its run record (`runs/r17_reset_mends.rst`), sections 6 and 7, and B0's in `runs/b0_r17.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | 2.0 cycles per node test at most | 2.0000; 100,000 node tests in 100,000 decision slots at full occupancy, seeds 1 to 12 | bench `test=workload` and `test=occupancy`, RTL of d0e18a3 (R17: 2.0001) |
| Next fetch of a lone ray | 13 cycles | 13 cycles | bench `test=latency` |
| Standard cells | 113,928 after synthesis (specification, section 7.1) | 113,302 (sign-off count), 125,032 in the final database | R17 |
| Utilization at floorplan | 52% | 52.39% (51.98% in the floorplan log, difference not traced) | R17, own check |
| Outline | about 1.3:1, die at most 63,000 um2 | 280.42 x 215.73 um core (1.300:1), die 62,657.5 um2 | R17, sign-off |
| Setup at SS, routed | 0 ps or better | +16.9 ps | R17, sign-off |
| Hold at FF, routed | 0 ps or better | +4.0 ps (func and shift, at a stack macro's write-data pin, estimate) | R17, sign-off |
| Data-net transition | 120 ps (A0), 80 ps (B0) | A0: no pin over 120 ps (118.1 ps at SS); B0: no pin over 80 ps (79.99 ps at SS) | R17, sign-off; B0 on R17, sign-off and own check |
| Clock-pin slew at TT | 60 ps | 44.1 ps | R17, sign-off |
| Port registers against the mean | 30 ps | 25.0 ps (SS), 20.8 ps (TT), 18.1 ps (FF) | R17, sign-off |
| Clock-tree slew | 120 ps (SDC); 80 ps own target, so that B0's frozen tree meets B0's limit | 71.2 ps (SS), 67.5 ps (TT), 68.3 ps (FF) | R17, own check |
| Clock insertion at SS | 350 ps | 335.6 ps (269.9 ps at TT, 237.8 ps at FF) | R17, own check |
| Clock skew, registers and macros | 80 ps | 66.5 ps (SS), 51.1 ps (TT), 43.9 ps (FF) | R17, own check |
| Macro clock pins against the register mean | 15 ps | -13.3 to +13.2 ps (SS), -11.6 to +12.1 ps (FF) | R17, own check |
| SLVT share | 32% of cells at most | 17.93% | R17, own check |
| Hold buffers | under 10% of cell area | 3.14% | R17, own check |
| Static IR drop | 3% per rail | 2.17% (VSS), 2.11% (VDD) | R17, sign-off |
| Power | - | 113.3 mW (estimate) | R17, sign-off |
| Routing | M2 to M7, no violation | 0 router markers; sign-off routing and drc pass | R17 |
| B0 changed cells | 4% of A0's standard cells (5,001) | 1,878 (1,888 by the stages' own count) | B0 on R17, sign-off |
| B0 setup at SS, hold at FF (10 ps) | 0 ps or better | +3.5 ps, +0.9 ps (estimate, at a data macro's input) | B0 on R17, sign-off |
| B0 SLVT share, hold buffers | 32%, 10% | 17.83%, 3.19% | B0 on R17, own check |

The figures through a fakeram macro, and the macro power, are estimates,
because the fakeram views are typical only.

## 2 Sign-off

The project's sign-off is `signoff run signoff/rnc.toml`, and only its
`SIGNOFF PASS` counts as signed off. The sign-off of R17's A0 ended in
SIGNOFF OPEN, with its checks as listed below.

| Check | R17 | Note |
|---|---|---|
| size, placement, structure, grid, design | pass | |
| bench, coverage, equiv, gatesim | pass | bench runs on both netlists from random starts |
| crossings, routing, ir, lvs, parasitics, macros, corners, power, constrained, exceptions, sdc | pass | |
| electrical, slack | pass | setup +16.9 ps at SS, hold +4.0 ps at FF |
| clocks | pass | clock-pin slew 44.1 ps at TT, port registers within 25.0 ps of the mean |
| drc | pass | DRC deck on 134 of 667 windows; 78,804 markers in 16 rules that stock blocks break too, not judged |
| mutants | pass | 26 of 30, and 19 of 20 in control logic; the two survivors are now caught by the extra bench runs test=ratio and test=replay (27 of 30 and 20 of 20 in a run of the bench and mutants checks alone) |
| rtl | pass | 10 of 47,325 compare points rest on random cycles |
| goals | open | workload 2.0001 cycles per node test on the RTL of af300b6; the current RTL gives 2.0000 and the pending row is removed (section 1) |
| levels, faults, record | not applicable | the block is flat; no fault is listed; `--record` wrote `runs/signoff.csv` |
| lock | pass in the project folder and in CI | not applicable in a worktree outside it |
| antenna, frozen, rebuilt | not applicable | the kit has no antenna rules; no freeze or rebuilt view is listed |

The block is flat, so the level check and flat timing across levels have
nothing to judge. B0's sign-off (`signoff/rnc_b0.toml`) holds every pin to
the 80 ps transition limit, clock-tree pins too, while the B0 rule is 80 ps
on data nets with the tree frozen at A0's 120 ps. On R14 that held 22 tree
pins over 80 ps, and the item stood in `signoff/pending` as a tool row. R17's
tree stays under 80 ps at every pin, so B0 on R17 meets the check as it
stands, and the row was taken out. `scripts/check_b0_slew.tcl` still
measures data nets at 80 ps and clock nets at 120 ps. The B0 rtl check is
a fault of the command on B0's netlists (section 1), listed as tool rows
in `signoff/pending`; the sign-off's equiv check of B0 against the
synthesized netlist and A0's rtl check stand in for it.

## 3 Own checks

The checks below measure what the sign-off does not. Each was seen to fail on
a bad input. `make checks` runs the first group on any database.

| Check | Script | Bar |
|---|---|---|
| Utilization and outline | `scripts/check_cells.tcl` | 52 +- 1%, 1.3 +- 0.02:1 |
| SLVT share, hold-buffer area | `scripts/check_cells.tcl` | 32% of cells, 10% of cell area |
| Insertion, skew and macro offsets with the macro clock pins, clock-tree slew | `scripts/check_clock.tcl` | 350 ps, 80 ps, 15 ps; tree pins at 80 ps at SS, TT and FF (the SDC's 120 ps limit lowered) |
| B0 precheck | `scripts/check_b0.tcl` | nets slewing 80 to 120 ps plus hold endpoints short at 10 ps, 4% of cells |
| Scan flush through every chain | `scripts/scan_flush.py` | every chain loads and unloads |
| Four-state reset | `scripts/reset_x.sh` | no control output unknown after reset |
| Floorplan and scan targets at placement, settings too | `scripts/check_floorplan.tcl` | 52 +- 1% at the floorplan, 1.3 +- 0.02:1, 2 um halo, channels of 15 um at least under blockages of 60%, M2 to M7, 21 macros on vertical pin edges, pin sides, 7 core_clk chains and 1 cfg_clk chain in the stitch script; the values are written in the script, and the settings in `flow/config.mk` must equal them |
| Clock gate before the detailed route | `scripts/gate_route.sh` (the clock check on the global routes) | insertion 340 ps less the estimate's calibrated offset, skew 72 ps, macros -20 to +14 ps, tree pins 77 ps at SS, TT and FF; setup at SS -46.3 ps or better (specification, section 8.4) |

CI runs the floorplan check on the detailed placement, before the chains are
stitched. It therefore checks the chain count of each clock in
`flow/scan_stitch.tcl`, not the stitched chains. Those are checked only by
the scan flush on the final netlist, outside CI.

## 4 RTL freeze

The RTL was frozen at commit 4671bc7, the RTL of runs R08 to R16. The only
change after run R07 declares the window's per-entry registers as packed
arrays, for the sign-off's RTL check, which R08 and R09 pass. A later RTL
change needs a reason from a report, a review finding or a failing test.

Commit af300b6 changed the RTL for two failing tests of the resets. The
ready and valid flops of the core ports are reset one edge before the rest
of the core, so that no port transfers at the edge where the core reset
takes effect, which is now the fourth edge that samples core_rst_n low
(Matane-RNC interface, section 8.2). The register bridge takes the write
flag, address and data in cfg_clk flops with the request, so that a cfg
reset during an access cannot turn it into another access. The SDC's bound
on the register fields and the sign-off's crossing entry changed with it.

Commits 378aa38 and d0e18a3 changed the RTL for the sustained rate, which
the workload run missed (2.0001 cycles per node test) and the
full-occupancy run missed at 11 of 12 seeds. The launch unit arms a park's
hold at the seventh blocked write edge, and the ray-state unit holds the
slot only if the stack unit's new output push_low_next shows that the next
write edge blocks the park too. The read-ahead's refusal counter and its
hold are removed (specification, section 5.7).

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
| `make test` | own tests: reference model, exact-arithmetic test, tester, fetch and core unit tests with the window, line-register and park checks, slab proof, bench resets from random starts, full-occupancy runs of seeds 1 to 12 with the park checks (about 16 minutes) |
| `make model` | Murphi protocol models (outside CI) |
| `make place` | synthesis and the own stages to detailed placement, under `build/rnc/` |
| `make final` | scan stitching, clock tree with its own slew, branch-sink and macro-offset repair, global route on the calibrated layer RC with a last tree-slew check, delay cells on macros still early on the global routes (`flow/macro_balance.tcl`), the clock gate (`make gate`), detailed route, the ECO stages and GDS |
| `scripts/trace_clock.tcl` | clock paths stage by stage and every sink's arrival with its chain of drivers, on the tree estimate, the global routes or an extraction |
| `make signoff` | A0's hand-off views, full sign-off, own checks, scan flush and four-state reset, beside B0's stages, views and sign-off (outside CI); routes and sign-offs run alone under the memory lock |
| `make b0`, `make views_b0` | B0 timing ECO on the A0 final database (`flow/b0.tcl` repair, `flow/b0_route.tcl` route, `flow/b0_vt.tcl` threshold swaps on the route's extraction, `flow/b0_size.tcl` drivers grown in place over their wires, `flow/b0_reroute.tcl` a larger driver and a new route for a net still over, `flow/b0_final.tcl`), and its hand-off views |
| `make checks CHECK_DB=...` | own checks on any database |
| `make scan_flush`, `make reset_x` | gate-level scan flush and four-state reset |
| `make eco` | on the detailed route's extraction (`flow/extract.tcl`), one ECO (`flow/eco.tcl`): threshold swaps from LVT to SLVT for setup and for nets over 120 ps, a late macro's own delay cell taken out and delay cells on macros more than 12 ps early (kept only if setup and hold hold), then buffers and sizing only for what the swaps leave, the buffer of an output port over 108 ps grown, and hold buffers only below -6 ps, with an incremental route of the nets that changed; a full route from the kept global routes only if that route leaves markers (`flow/eco_markers.tcl`); then hold to 5 ps by threshold swaps to RVT on the extraction, with no reroute (`flow/eco_vt.tcl`) |
| `make calibrate CAL_DB=... CAL_SPEF=...` | estimated against extracted wire RC and tree-pin slews on a routed database (`scripts/calibrate_rc.tcl`); `scripts/fit_rc.py` writes `flow/rc_calibration.tcl` from its output |
| `make check_floorplan` | placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |

`build/` may be a link to a cache folder; every stage rebuilds from committed
files, and two builds of one commit at the pinned thread counts gave
byte-equal databases through the tree stage and equal reports through the
gate (run R18). A stage runs again when the content of its committed inputs changes,
not their dates (`build/rnc/sums/`), so a checkout laid anew over a build
folder that came back resumes at the first changed stage; `make -n final`
lists the stages that would run. Stages that route, and the sign-offs, take
`build/memory.lock` alone; every other stage shares it. In run R11's first pass from a clean checkout, global placement took
42 minutes, global route 68, detailed route 44 on 12 threads with a peak
of 37.7 GB (37,679,844 KB), the ECO stage 49 with 42.0 GB, and the
sign-off 40; in R12 the marker stage's full route took 47 minutes at
36.8 GB; in R13 the clock ECO took 40 minutes at 42.3 GB, the timing ECO
42 at 42.6 GB and the marker stage 57 at 37.7 GB; R10, on the denser rail
cuts, peaked at 45.3 GB in detailed route. The detailed route and the
ECOs' routes must run alone: R13's B0 route beside a sign-off went into
swap. In R14 the clock trim stage took 25 minutes at 40.3 GB for five nets,
and the sign-off 32 minutes at 13.1 GB.

## 7 Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `rnc_pkg` |
| `tb/` | self-checking top-level testbench, scan and four-state reset benches |
| `model/` | reference model, box-test arithmetic, case generator, exact-arithmetic test; `model/protocol/` Murphi models |
| `tests/` | `cases/` generated testbench cases; unit tests of the tester, the fetch unit and the core; `checks/` assertions bound into the unit tests; `slab/` slab proof; `start/` bench resets from random starts |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS settings and the own Tcl stages |
| `scripts/` | the flow's own checks, the netlist order step and the clock trace |
| `signoff/` | sign-off configuration, the specification's locked limits, pending items |
| `doc/` | specification, interface, box tester, design review, integration notes |
| `runs/` | run table and run records |
