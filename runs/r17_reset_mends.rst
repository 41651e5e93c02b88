R17: A0 rebuilt on the reset mends
==================================

R17's database no longer exists, and no build of the committed files
gives it again: its synthesis wrote the netlist in an order that changes
from run to run, which the flow now fixes (record of R18).

R17 builds A0 from synthesis on the RTL of commit af300b6, which mends two
reset bugs: the ready and valid flops of the core ports are reset one edge
before the core, and the register bridge takes its fields in cfg_clk with
the request. The SDC lost its 6,176 ps bound on the register fields, whose
paths now start at cfg_clk flops under the 1,176 ps crossing bound. The
run used ``make final`` in a worktree of commit af300b6 with an empty build
folder, at 8 threads (12 in the routes), and no stage was kept from an
earlier run. The flow is that of R16 (commit e9301fe) with nothing changed
but the SDC.

1 Synthesis and placement
-------------------------

The RTL change adds 41 cfg_clk flops for the held fields and one core_clk
flop for the delayed core reset. Synthesis gave the counts below against
run R09, the last synthesis of the earlier RTL that the specification
quotes.

==========================  ============  ============
Figure                      R09           R17
==========================  ============  ============
standard cells              113,928       113,323
flip-flops                  14,765        14,807
utilization at floorplan    52.36%        51.98%
core                        280.9 x       280.42 x
                            216.3 um      215.73 um
==========================  ============  ============

The floorplan check passed its 19 items on the detailed placement, and
the early sign-off (``--early``) passed lock, placement, exceptions,
constrained and sdc, with 14 exceptions over 312 endpoints and 1.176 ns
as the largest bound. Global placement took 3,365 s (R11: 42 minutes).

2 Clock tree
------------

The first tree stage (commit af300b6, 1,690 s, 3.0 GB) read setup +2.0 ps
at SS and hold +1.8 ps at FF on its estimate, after 3,049 hold buffers for
3,160 endpoints. Its macro report put the register mean at 304.7 ps and
every macro within 9 ps of it but stack level 0, at -80.1 ps:

.. code-block:: text

   late macro g_stack\[0\].stack.macro/clk +50.2 ps: clkbuf_leaf_115_core_clk (237.7 ps)
     to clkbuf_slew_48 (64.6 ps, 27.4 um), direct
   clock delay buffers: 3, units cut short by launch slack: 0

The late-macro step (``retap_late_macros``) took the nearest tap whose
arrival lay below its limit, with no floor, so it moved the macro to a tap
173 ps earlier than its own, and the three delay cells that follow a move
left it 80 ps early. The own checks on that tree stage, the first run of
the parallel ``scripts/run_checks.sh``, failed 14 items, all on this
macro: skew 113.0 ps at SS with stack level 0 as the earliest sink, its
offset of -80.4 ps, and 80.4 ps of slew at its new tap, in both modes at
every corner. Insertion read 337.3 ps at SS on the placement estimate.

Commit f17691d bounds the move: the nearest tap at most 40 ps before the
limit, which up to three delay cells of 21 ps can make up, else the
latest tap before the limit. The global route of the first tree was
stopped after 10 minutes, and the run went on from the tree stage at
commit f17691d; the stages before it were kept, since their inputs did not
change.

The second tree stage (1,540 s, 3.0 GB) moved stack level 0 to
clkbuf_slew_36 at 163.5 ps, 39.0 um off, with two delay cells, and every
macro ended within -9.9 to +4.0 ps of the register mean (305.3 ps). One
tree pin still stood over 80 ps, the same as in the first tree:

.. code-block:: text

   tree slew: core_clk has no cell driver, left
   clkbuf_slew_48/A                                 80.4 ps  core_clk

The tree-slew repair had cloned the first tree buffer (wire31725, 23 um
from the port) for its far loads, and a clone takes the driver's input
net, here the core_clk port net. The clones stood up to 94 um from the
port, behind the SDC's BUFx8 driving cell, and the repair leaves a net
without a cell driver alone. Commit b835c59 gives such a net one BUFx16f
(SLVT) at the port, which takes over all its loads, so every sink gains
the same stage. Tried on the second tree's database at SS with the
placement estimate, it took clkbuf_slew_48/A from 80.4 to 58.3 ps, left no
tree pin over 74 ps, and moved the register mean from 305.3 to 309.6 ps.
The global route of the second tree was stopped after 3 minutes, and the
run went on from the tree stage at commit b835c59.

The third tree stage (commit b835c59, 1,629 s, 3.0 GB) put the port
buffer in at its last slew pass (``clkbuf_slew_root_50``, 3 pins of
core_clk) and again read setup +2.0 ps at SS and hold +3.0 ps at FF, after
3,034 hold buffers for 3,122 endpoints. The three tree stages are listed
below, with the own checks on the placement estimate (clock wires at M5)
where they ran.

===============================  ================  ================  ================
Figure                           first tree        second tree       third tree
===============================  ================  ================  ================
commit                           af300b6           f17691d           b835c59
macro offsets, tree report       -80.1 to +5.1 ps  -9.9 to +4.0 ps   -9.9 to +3.9 ps
register mean                    304.7 ps          305.3 ps          309.6 ps
tree pins over 80 ps             1 (80.4 ps)       1 (80.4 ps)       none (67.8 ps)
insertion / skew at SS           337.3 / 113.0 ps  not run           341.0 / 66.0 ps
insertion / skew at FF           236.5 / 90.7 ps   not run           243.5 / 48.5 ps
own checks                       174 of 188        not run           188 of 188
===============================  ================  ================  ================

On the third tree the own cell check read 52.39% utilization at the
floorplan, 1.300:1, an SLVT share of 18.27% and hold buffers of 1.73% of
the cell area.

3 Global route, macro stage and gate
------------------------------------

The global-route stage (5,454 s, 4.7 GB) routed with no overflow
(1,139,720 um, 21.8% of the resources, M2 at 40.3%). Its setup repair took
128 endpoints from -72.0 ps to +5.2 ps at SS, and its hold repair put in
2,411 and then 15 hold buffers for 2,644 endpoints. Its tree check on the
routed estimate made one clone:

.. code-block:: text

   tree slew: clkbuf_route_slew_0 (clone of clkbuf_5_0__f_core_clk_regs, BUFx16f_ASAP7_75t_SL)
     at (20.8, 73.8) um, 76.8 um from it, for 3 pins of clknet_5_0__leaf_core_clk_regs

The macro stage (233 s) found no macro more than 12 ps early on the global
routes (-10.0 to +11.2 ps against a register mean of 324.8 ps) and added
no delay cell. Setup read +5.0 ps at SS and hold +4.9 ps at FF on the
global routes.

The gate (313 s) passed at every corner. Its figures are listed below
against R16's gate, with the calibrated offsets taken off the insertion.

=======================  ==========================  ==========================
Figure                   R16 gate                    R17 gate
=======================  ==========================  ==========================
insertion SS / TT / FF   317.5 / 259.6 / 231.7 ps    329.2 / 267.3 / 239.2 ps
skew SS / TT / FF        69.3 / 59.0 / 55.4 ps       70.4 / 58.5 / 55.1 ps
macros, widest           -12.9 to +10.2 ps           -16.2 to +12.2 ps (FF)
tree slew, worst         75.3 ps                     73.2 ps (SS)
setup at SS              -25.1 ps                    +5.0 ps
=======================  ==========================  ==========================

The picture below is R17's macro-stage database, the input of the
detailed route (``flow/final_boxes.tcl`` run on ``route/5_1_macros.odb``,
and ``flow/layout_image.py``): macros blue, standard cells green, hold
buffers orange, clock cells black, pins red.

.. image:: r17_route.png

The skew at SS stands 1.6 ps under the gate's 72 ps. R16 ran on R14's
placement of the earlier RTL, so the two columns differ in placement as
well as in the tree stage.

4 Function on the RTL
---------------------

The sign-off's lock, design, bench, coverage and mutants checks passed on
the RTL of af300b6 with the bench of commit 6f76a11, whose core_reset and
reg_reset runs hold the tests of both bugs (``-j 6``, 12 minutes). The
bench's twelve runs took 46 s in all, over the 40 s that the sign-off
advises. ``make test`` passed, the six bench resets from random starts
included. The four-state reset simulation of the RTL passed, with
ray_ready high 67 cycles after the first edge that sampled core_rst_n high
(66 on R14's netlist of the earlier RTL, since the reset now ends one edge
later).

The bench finds the core reset bug only through the RTL assertion
``ports_quiet_in_reset``: the earlier RTL also had its four outputs low
at the fourth low edge, so the bug cannot be seen at the ports. The cfg
reset test failed on the earlier RTL in 16 abandoned accesses (offsets of
1 and 2 core_clk cycles) and passes on the mended one.

The CI part of the sign-off does not judge goals, and its bench gave
2.0001 cycles per node test in the workload run (15,041 node tests in
15,042 decision slots), against the goal of 2.0 at most that R14 met at
2.0000. The window of that figure runs between two register reads of
NODE_TESTS, and each read reaches the core after a synchronizer whose
delay depends on the cfg_clk phase. A probe bench, not committed, raised
both reads at cfg_clk edges of the same core_clk phase, so that the
window was exact, and read the count every 1,250 cycles:

.. code-block:: text

   SEG 5 cycles 1250 tests 625 at cycle 20015
   SEG 6 cycles 1250 tests 624 at cycle 21265
   SEG 7 cycles 1250 tests 625 at cycle 22515
   NOTE   cycle 81896: 30624 node tests in 61250 cycles (30625 decision slots)

One decision slot without a node test came in the first 30,000 cycles of
the warm pass and one more in the next 61,250, and the RTL before af300b6
gave the same one-slot loss in a 31,250-cycle window. The loss is
therefore a rare lost slot in the design, which R14's window happened to
miss, and not a change of af300b6 or of the measurement. Its cause is not
traced. The goal stands in ``signoff/pending`` for A0 and B0 with this
figure.

5 Detailed route and ECO
------------------------

The detailed route (8 threads) restarted from the macro stage's database,
since the landing had stopped the first attempt in its second iteration.
It took 4,991 s at a peak of 37.5 GB and ended with no marker after six
iterations (29,643, 5,670, 4,187, 151, 5 and 0 markers; R16: 30,032,
5,599, 4,212, 127, 5 and 0). On its extraction, setup read +7.1 ps at SS
and hold +0.3 ps at FF (R16: -17.4 and -9.5 ps before its ECO).

The ECO read the routed macro offsets against a register mean of 299.4
ps (-13.7 to +13.5 ps at SS), needed no threshold swap, and added two
macro delay cells that left setup and hold as they were. Its slew repair
mended 12 nets with 9 resizes and 9 buffers:

.. code-block:: text

   threshold swaps: 0 cells, setup 7.1 ps at SS, hold 0.3 ps
   clock delay buffers: 2, units cut short by launch slack: 0
   macro delay cells: 2, setup 7.1 -> 7.1 ps, hold 0.3 -> 0.3 ps
   slew violations after swaps: 18
   [INFO RSZ-0039] Resized 9 instances.
   [INFO RSZ-0038] Inserted 9 buffers in 12 nets.
   nets to reroute: 23

Its incremental route stopped twice at DRT-1231 on untouched pins, as
the incremental routes of R12 to R16 did, and each retry removed that
net's wires and routed again:

.. code-block:: text

   [ERROR DRT-1231] Pin stack_unit.g_row\[13\].valid_bits\[2\]$_SDFFE_PP0P_/SE does not have access point
   [ERROR DRT-1231] Pin stack_unit.stage_index\[9\]\[1\]$_DFF_P_/D does not have access point
   detailed route retries: 2
   markers left for the marker stage: 55

The third attempt held 55 markers from its sixth iteration to its last
(40 metal spacing, 11 shorts, 3 cut spacing, 1 end-of-line keep-out).
They lie on the clock roots (clknet_0_cfg_clk in 15, clknet_0_core_clk
and clknet_0_core_clk_regs in 13) against the rails, and on a few signal
nets beside them. The ECO stage took 6,694 s at a peak of 42.3 GB, its
three route attempts included. The marker stage then routed every signal
wire again from the kept global routes.

6 Marker stage, threshold swaps and final
-----------------------------------------

The marker stage removed every signal wire and routed the design again
from the kept global routes (12 threads). It took 6,014 s at a peak of
37.3 GB and ended with no marker and no DRT-1231 stop:

.. code-block:: text

   ECO route markers: 55
   detailed route retries: 0
   markers after the full route: 0

On its extraction, setup read +16.9 ps at SS and hold +0.7 ps at FF. The
swap stage (204 s) moved 32 cells from LVT to RVT on hold paths, and the
final stage (298 s) and the GDS merge (33 s) followed:

.. code-block:: text

   threshold swaps: 32, hold at FF 4.016371 ps, setup at SS 16.886715 ps
   setup_wns_slow_ps 16.9
   setup_tns_slow_ps 0.0
   hold_wns_fast_ps  4.0
   hold_wns_slow_ps  15.1

The stages after the gate are listed below with their wall times and
peaks.

=================  ========  ========  =============================================
Stage              Time      Peak      Result
=================  ========  ========  =============================================
detailed route     4,991 s   37.5 GB   0 markers after six iterations
extraction         133 s     2.0 GB    setup +7.1 ps at SS, hold +0.3 ps at FF
ECO                6,694 s   42.3 GB   2 macro delay cells, 9 resizes, 9 buffers,
                                       2 DRT-1231 retries, 55 markers left
marker stage       6,014 s   37.3 GB   full route, 0 markers
extraction         132 s     2.0 GB    setup +16.9 ps at SS, hold +0.7 ps at FF
threshold swaps    204 s     3.6 GB    32 cells to RVT, hold +4.0 ps at FF
final, GDS         331 s     4.3 GB    setup +16.9 ps at SS, hold +4.0 ps at FF
=================  ========  ========  =============================================

The own cell check on the final database passed its four items:

.. code-block:: text

   PASS  utilization    52.39 %  52 +- 1 %        113302 cells 14428.1 um2, 21 macros 17267.7 um2, core 280.42 x 215.73 um
   PASS  aspect         1.300:1  1.3 +- 0.02 :1   core width over height
   PASS  slvt_share     17.93 %  <= 32 %          22412 SL of 125032 cells (L 32664, R 69956, other 0)
   PASS  hold_buffer_area  3.14 %  < 10 %         5635 cells 552.9 um2 of 17593.7 um2

The own checks on the final database and its extraction passed all 188
items (``make checks``), the clock check's 30 in each mode at SS, TT and
FF among them. The B0 precheck counted 366 changes (365 nets slewing 80
to 120 ps and one hold endpoint short at 10 ps) against a cap of 5,001,
4% of R17's 125,032 cells. Its figures are
listed below against R14's final database, the A0 signed off on the
earlier RTL.

==================================  ===========================  ===========================
Figure (own clock check, func)      R14 final                    R17 final
==================================  ===========================  ===========================
insertion SS / TT / FF              343.4 / - / 254.7 ps         335.6 / 269.9 / 237.8 ps
skew SS / TT / FF                   76.5 / - / 66.4 ps           66.5 / 51.1 / 43.9 ps
tree slew, worst SS / TT / FF       104.2 / - / 101.0 ps         71.2 / 67.5 / 68.3 ps
macro offsets SS                    -11.1 to +11.0 ps            -13.3 to +13.2 ps
macro offsets FF                    -14.4 to +5.4 ps             -11.6 to +12.1 ps
cfg_clk insertion / skew, SS        -                            72.0 / 5.7 ps
==================================  ===========================  ===========================

The four-state reset simulation of the final netlist passed (``make
reset_x``): ray_ready rose 67 core_clk cycles after the first edge that
sampled core_rst_n high, as in the RTL. Three scan_out bits stayed
unknown after reset (2, 6 and 7; R14: 2 and 6), which the script notes
without failing.

The picture below is R17's final layout (``make picture``): macros blue,
standard cells green, hold buffers orange, clock cells black, pins red.

.. image:: r17_final.png

7 Not run, and open
-------------------

- The sign-off, run again on the final database in the project folder
  (``signoff run signoff/rnc.toml -j 10 --record``, 2,954 s, 13.0 GB),
  ended in SIGNOFF OPEN with 27 checks passed and the goals check open on
  the workload item of ``signoff/pending`` (figures in
  ``runs/signoff.csv``). The first run, in the worktree, had not ended when
  the session that started it stopped.

  .. code-block:: text

     PASS  slack        36 of 36 items passed, 987 s
     PASS  clocks       16 of 16 items passed, 2559 s
     PASS  rtl          7 of 7 items passed, 2935 s
     OPEN  goals        1 of 2 items passed, 0 s
     SIGNOFF OPEN rnc (not signed off): 27 passed; open: goals

- The mutant check passed (26 of 30, control 19 of 20) with two survivors
  that earlier draws did not hold: mutant 29 (the bridge's held write data
  loaded at every cfg_clk edge) and mutant 103 in control logic (reset
  value of ``stack_unit.s14_valid`` inverted). Two extra bench runs of the
  sign-off configuration now catch them, test=ratio (mutant 29, commit
  30b9f1f) and test=replay (mutant 103, commit 85822d0): the sign-off's
  bench and mutants checks, run alone in a worktree of those commits,
  gave 27 of 30 and 20 of 20 (design review, section 3).
- The scan flush of the final netlist passed: 8 chains, 14,807 flops, no
  mismatch (shift 1,933 s).
- B0 on R17 ran after the sign-off. Its repair stage stopped once on
  ``miss_addr[5]`` (110.3 ps at SS, routed by A0 for 52 um on M2 in the die
  margin under a data macro; 81.6 ps with the largest buffer of its
  flavour). Commit 0b5cbb2 gives such a net the driver size with the least
  slew and a new route and lists it for the swap stage. The second repair
  made 1,851 changes of 5,001, and the route ended with no marker. Its
  later stages and sign-off had not ended when this record was last
  changed.
- The workload's lost decision slot (section 4) is not traced.
- The extraction gives about a thousand STA-1652 warnings on nodes of
  scan-enable tree nets, whose buffers carry the same names as the nets.
  What they remove from the shift-mode parasitics was not checked.
- The stage times of global placement (3,365 s) and global route (5,454
  s) are the longest of the flow before the detailed route; the
  global-route stage's hold repair is most of its time.
- The tree stages' clock edits are judged on the SS placement estimate;
  only the gate reads them at TT and FF, on the global routes, and in
  func mode alone.
