R13: clock ECO before the timing ECO
====================================

R13 resumes R12 from its extracted detailed route: the synthesis, floorplan,
placement, clock-tree, global-route and detailed-route databases of R12
(commit a658589, unchanged for these stages since) were copied into a new
build folder, and ``make`` ran the stages after them in a worktree of
commit ef8573b, moved to e47b666 before the marker stage and to the
threshold-swap commits before the final stage (section 3). No stage before
the ECOs ran again, so R13's placement and tree are R12's.

1 Cause of R12's hold miss
--------------------------

R12's final report missed hold at FF by 15.4 ps from the line register
into the tester's pair planes, after an ECO whose own figure was +10.0 ps.
Both databases were timed again with their SPEFs, one read per corner. The
launch clock of ``fetch.cache.line_q[205]`` is listed below at SS.

============================================  =============  =========
Point of the launch clock (SS)                R12 5_2 route  R12 final
============================================  =============  =========
``clkbuf_4_14__f_core_clk/Y``                 203.3 ps       205.6 ps
``clkbuf_leaf_84_core_clk/Y``, wire and cell  +90.2 ps       +51.7 ps
``line_q[205]/CLK``                           325.1 ps       288.3 ps
``fetch.fill.data_write_hi_data[137]/CLK``    318.6 ps       284.2 ps
============================================  =============  =========

The ECO's repeater on the two bank 0 data branches, which hung about 100 um
of wire on ``clknet_4_14__leaf_core_clk``, took 38.5 ps off the wire to the
other leaves of that net once routed, and the line register below it came
36.8 ps earlier. The ECO had repaired hold after its clock edits on the
SPEF of the route before them, in which that net still had its old
branches (STA-1651), so it never saw the earlier launch. The same route,
timed by the own clock check before any ECO, had a skew of 88.1 ps at SS,
the bank 0 data macros at +28.1 and +27.8 ps and the ray store at +21.8 ps
against the register mean, and seven tree pins over 120 ps at FF
(``macro_clock_buffer_0/A`` 185.2 ps, ``clkbuf_leaf_84_core_clk/A`` 162.8
ps, ``clkbuf_leaf_129_core_clk_regs/A`` 127.0 ps).

2 Changes
---------

- Clock ECO (``flow/eco_clock.tcl``), a stage of its own on the extracted
  route, ahead of the timing ECO: late macros to earlier taps, repeaters on
  clock wires over 110 ps, grouped by net, then legalization, route and an
  extraction of its own (specification, section 8.4).
- The timing ECO reads that extraction. Early macros get delay cells there
  (more than 10.5 ps early), and units whose earliest sink is more than 72
  ps before the latest get one (78 ps before).
- The marker stage's full route keeps every clock wire that no marker
  names, so the tree keeps the parasitics that the repair saw.
- Threshold-swap hold stage (``flow/eco_vt.tcl``) between the marker stage
  and the final stage, with its own extraction: cells of func paths under
  3 ps of hold at FF go from LVT or SLVT to RVT while setup at SS keeps 5
  ps. Footprints and pins stay, so nothing is routed again. It was added
  when the first final report of this run missed hold by 1.9 ps.
- B0's route is a full route from its repaired guides with the tree's wires
  kept, and the views read the SDC without the clock ports' driving cells.

3 Stages
--------

The stages after detailed route are listed below with their wall times on
12 router threads and their peaks.

=================  ========  ========  =============================================
Stage              Time      Peak      Result
=================  ========  ========  =============================================
clock ECO          2,375 s   42.3 GB   4 repeaters, 1 macro moved, 8 nets, 52 markers
extraction         108 s     2.0 GB
timing ECO         2,535 s   42.6 GB   11 unit and 1 macro delay cells, 310 hold
                                       buffers, 657 nets, 299 markers
marker stage       3,434 s   37.7 GB   full route, 1,890 clock nets kept, 0 markers
extraction, swaps  306 s     3.6 GB    15 cells to RVT
final              291 s     4.3 GB
=================  ========  ========  =============================================

The clock ECO's edits on R12's route:

.. code-block:: text

   late macro ray_store.macro/clk +22.4 ps, slew 121.1 ps: clkbuf_4_6__f_core_clk (224.3 ps) to clkbuf_2_1_0_core_clk (181.1 ps, 133.7 um), clock_repeater_0
   clock_repeater_1 (BUFx12_ASAP7_75t_SL) at (205.9, 144.6) um from clkbuf_4_14__f_core_clk: macro_clock_buffer_0 macro_clock_buffer_1
   clock_repeater_2 (BUFx12_ASAP7_75t_SL) at (216.2, 166.9) um from clkbuf_5_31__f_core_clk_regs: clkbuf_leaf_129_core_clk_regs clkbuf_leaf_128_core_clk_regs clkbuf_leaf_121_core_clk_regs clkbuf_leaf_120_core_clk_regs
   clock_repeater_3 (BUFx12_ASAP7_75t_SL) at (217.0, 181.4) um from clkbuf_5_31__f_core_clk_regs: clkbuf_leaf_116_core_clk_regs clkbuf_leaf_117_core_clk_regs

Its router stopped once on DRT-1231 at
``stack_unit.g_row[15].g_level[7].key[17]/SE``, an untouched pin at (130.5,
81.0) um far from every edit, as R12's ECO had; after the retry it held 52
markers from its seventh iteration, 18 of them on
``clknet_4_14__leaf_core_clk``. The timing ECO stopped on the same pin and
ended at 299 markers. On the clock ECO's extraction it read the macros
within -9.6 to +11.6 ps of the register mean after one delay cell on the
ray store, and its repair gave setup +5.5 ps at SS and hold +10.0 ps at FF
(estimates for its own nets), from -12.7 and -14.7 ps.

The full route then reached 0 markers. Its first final report gave setup
+5.4 ps at SS and hold -1.9 ps at FF, on two write-data paths into the ray
store (``launch.store_data[176]`` and ``[143]``, launched at 183.3 ps,
macro clock at 223.7 ps at FF): the ECO had timed that macro's new delay
cell with its tap net's old parasitics. The threshold swaps took those
paths to 10.3 and 10.9 ps and the worst hold to +3.1 ps, with setup
unchanged:

.. code-block:: text

   before: setup 5.4 ps at SS, hold -1.9 ps at FF
   place26493            BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_R, path hold 1.9 ps
   launch.store_data\[176\]$_DFF_P_   SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, path hold 10.3 ps
   after: setup 5.4 ps at SS, hold 3.1 ps at FF, 15 cells swapped

4 Results
---------

The final database was judged by the flow's final report, the own checks
(``make checks``) and the sign-off. The table compares R13 with R12's final
database, whose figures come from the same reports (R12 had no sign-off).

==========================================  ===============  ===============
Figure                                      R12              R13
==========================================  ===============  ===============
setup WNS at SS (final report)              -0.4 ps          +5.4 ps
hold WNS at FF (final report)               -15.4 ps         +3.1 ps
clock insertion at SS / FF                  337.7 / 260.0    343.2 / 254.5
clock skew at SS / FF                       87.8 / 81.5      93.3 / 76.0
macro offsets at SS                         -11.6 to +33.5   -11.1 to +15.9
clock-tree slew, worst at SS / FF           119.1 / 126.7    104.2 / 101.0
hold buffers, share of cell area            not measured     3.13%
SLVT share of cells                         not measured     16.87%
B0 precheck, changes against 5,081          not measured     374
==========================================  ===============  ===============

The sign-off (``signoff run signoff/rnc.toml -j 6 --record`` in the
worktree at commit 8b18a52) gave setup +5.4 ps at SS and hold +3.1 ps at
FF in both modes, equal to the final report, and passed its electrical
check with no tree pin over 120 ps. Its clocks check failed on one item:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 2692 s
           fail slew/func/TT: 60.247 ps (at most 60), tester.pair_planes_q[30]$_DFF_P_/CLK; 1 of 14765 pins over
           fail slew/shift/TT: 60.247 ps (at most 60), tester.pair_planes_q[30]$_DFF_P_/CLK; 1 of 14765 pins over

That register hangs on ``clknet_5_28__leaf_core_clk_regs``, driven by a
fifth-level tree buffer with no leaf buffer below it. No ECO edited or
routed that net again, so the clock-tree stage of R12's placement made it,
and no stage of the flow reads the clock-pin slew at TT. It stands in
``signoff/pending`` after the run.

The run ended in SIGNOFF FAIL on that item and on the rtl check, which
R11's first pass had passed on the same RTL and synthesis:

.. code-block:: text

   FAIL  rtl          3 of 6 items passed, 4306 s
           fail outputs: 5 of 127 outputs differ from the RTL: res_data[0], res_data[1], res_data[2], res_data[3], res_data[4]
           fail registers: 2163 of 14952 registers' next states differ from the RTL: result_hit, c2_index[0], ...
           fail macros: 33 of 1919 macro inputs differ from the RTL: ray_store.macro/ce_in, g_stack[7].stack.macro/ce_in, ...
   SIGNOFF FAIL rnc (not signed off): 25 passed; failed: rtl, clocks

Its notes give 487 RTL registers (``result.entry[...]`` among them) and 29
netlist registers without a partner, and the points are listed as
unmatched, not as counterexamples with values. In the same run the equiv
check, a proof of the final netlist against the synthesized one, passed
6 of 6 items, and the bench passed on both netlists from random starts
(gatesim, 24 of 24). The 29 unnamed registers (``_193462_`` and on) are
already in the synthesized netlist. The rtl check was then run alone on the
same database and configuration (``--only rtl``, own output folder, no
other job on the machine), and passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 636 s
           note: not a full proof: 8 of 47199 compare points rest on 20000 random cycles (fetch.cache.g_data_bank[1].g_data_half[1].data.macro/addr_in[0], ...)
   SIGNOFF PARTIAL rnc (not signed off): 1 passed; not run: ...

The failing run gave six items where this one gives seven, and ran beside
the B0 route with 12 GB in swap. Why it reported differences there was not
found; a full sign-off without another job beside it is the check. The
item is not on the pending list.

The worst paths of the sign-off's timing reports are excerpted below. In
func mode at SS the worst setup end is a clock gate's enable, fed from the
core reset synchronizer through the reset's buffer tree; at FF the worst
hold end is a ray store write-data pin. Shift mode gives the same hold path
at FF, and its worst setup at SS is a cfg port path with 958.1 ps.

.. code-block:: text

   func, SS, setup
   Startpoint: core_reset_sync.second_stage$_DFF_P_ (clocked by core_clk)
   Endpoint: gate_clone_106 (rising clock gating-check end-point clocked by core_clk)
     0.2934 ^ core_reset_sync.second_stage$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
     1.3451 v gate_clone_106/ENA (ICGx4_ASAP7_75t_SL)
     1.4033 ^ gate_clone_106/CLK (ICGx4_ASAP7_75t_SL)
     1.3506   data required time
     0.0054   slack (MET)

   func and shift, FF, hold
   Startpoint: launch.store_data[191]$_DFF_P_
   Endpoint: ray_store.macro (rising edge-triggered flip-flop clocked by core_clk)
     0.2635   data arrival time
     0.0050    0.2287   clock uncertainty
    -0.0183    0.2104   clock reconvergence pessimism
     0.0500    0.2604   library hold time
     0.0031   slack (MET)


Two own items fail:

- Skew is 93.3 ps at SS, 13.3 over the limit (76.0 ps at FF). The latest
  sink is ``tester.pair_planes_q[17]`` at 343.2 ps, 5 ps later than on
  R12's route: the repeater that the clock ECO put on the tester's leaf
  group (``clock_repeater_2``, four leaf buffers, 127.0 to 115.8 ps before)
  added a stage and saved less wire delay than it cost. The earliest is
  ``ray_state.busy_set_slot[4]`` at 249.9 ps, whose unit the timing ECO did
  not delay: the ECO's trigger reads the earliest sink of each unit on its
  own parasitics, and this one was not listed among the early units. The
  cause of that was not found in this session.
- The ray store's clock pin is 15.9 ps after the register mean at SS,
  0.9 ps over (+11.3 ps at FF). The timing ECO gave it one delay cell on
  the clock ECO's extraction, in which the tap net still held the branch
  to the macro buffer's old input (STA-1651 on ``macro_clock_buffer_20``).

The clock arrival table of the final database (``r13_clock_arrival.rst``,
from ``scripts/clock_arrival.tcl``) shows the first: the 199 sinks ten
buffers deep, behind the tester's two new repeaters or the timing ECO's
delay cells on leaf buffers, arrive 24.8 ps after the register mean at SS
on average and reach 343.2 ps, while every other depth group averages
within 12.1 ps of it.

Both come from clock edits whose effect is known only once routed. The
fix that they point to is in the clock-tree stage, where the long
branches that the ECOs now repair are made: a repeater on every branch
over 90 um with its delay counted in the tap choice (design review, row
C-08), and a tree whose latest leaves are not behind a long tap net.

5 Not checked
-------------

- Why the rtl check failed in the full run and passed alone (section 4).
- The port-register offset against the 30 ps budget, and the hand-off
  views of R13.
- A run from a clean checkout of this flow: R13 reused R12's databases up
  to detailed route, and its worktree moved between commits as listed at
  the top; the eco_clock.tcl change of its log line count came after the
  clock ECO ran.
- The first sign-off attempt was stopped after 14 checks, since two
  pending rows that nothing failed under (hold and A0 slew) would have
  failed it; the second ran with the B0 route beside it and used 12 GB of
  swap.
