R15: the tree right at the tree stage, and one ECO
==================================================

R15 is a development run of the flow that the one-session issue asks for.
It takes R14's build folder up to scan stitching (``place/3_3_scan.odb``),
whose inputs have not changed since commit a658589, where R12 started from
synthesis; their input sums were written and the databases touched in
stage order, so that the content-kept Makefile takes them as built. From
the tree stage on, ``make BUILD=/var/cache/matane-rnc/r15/rnc`` ran the
committed stages, at 8 threads (12 in the routes). R15 is not the closing
run: that one starts from a clean checkout and an empty build folder.

1 Calibration
-------------

``scripts/calibrate_rc.tcl`` read R14's detailed route before any clock
ECO (``route/5_2_route.odb`` with its global routes, and its extraction)
and wrote, for every net, the global-route estimate's and the extraction's
wire R and C with the layer lengths, and for every tree pin the slew and
arrival at SS under each estimate. ``scripts/fit_rc.py`` fitted layer RC
to it (``flow/rc_calibration.tcl``). A second session read the fit back.
Each took 224 s at 4.3 GB.

====================================  ===========  ===========  ==========  =============
Estimate, extracted less estimated    Slew, 50%    Slew, 99%    Slew, max   Arrival, mean
====================================  ===========  ===========  ==========  =============
placement, clock wires at M5 RC       +0.5 ps      +5.6 ps      +36.9 ps    -25.8 ps
placement, clock wires fitted         +0.4 ps      +5.5 ps      +13.6 ps    -75.8 ps
global routes, platform layer RC      -1.3 ps      +2.9 ps      +14.7 ps    -41.3 ps
global routes, fitted layer RC        -1.1 ps      +3.5 ps      +11.8 ps    -44.5 ps
====================================  ===========  ===========  ==========  =============

The finding that set the fix: R14's tree had 35 pins over 80 ps once
routed, up to 185.2 ps on the bank 0 data branches, and the tree stage's
own estimate showed nearly all of them (182.2, 165.3, 125.0 ps and on).
The estimate was not wrong; the tree stage had no slew target, and the
clock ECO after routing mended only pins over 110 ps. The tree stage now
repairs to 74 ps (80 less the 99th percentile), and the global-route
stage to 77 ps.

The fitted clock-wire RC (37.6 ohm/um, 0.152 fF/um) read the slews no
better and the arrivals 76 ps late, so the tree stage keeps M5's RC. The
fitted layer RC takes the signal wire capacitance from 1.091 to 1.014 of
the extracted at the median; it is used at global route.

2 Tree stage
------------

The tree stage ran three times on the same placement; the first two were
stopped once their macro report was read.

=====================================  =====================================  ==================
Try                                    Macro offsets (estimate, SS)           Tree pins over 74
=====================================  =====================================  ==================
slew repair, no rebalance              -11.2 to +33.9 ps, 8 over 15 ps        0
rebalance within 90 um after repeaters -14.0 to +33.1 ps, bank 0 high half    0
late macro to an earlier tap           -9.0 to +11.7 ps                       0
=====================================  =====================================  ==================

The third try moved the bank 0 high-half data macro from a leaf tap at
249.5 ps to ``clkbuf_2_3_0_core_clk`` at 171.5 ps, 172 um off, through a
BUFx8 halfway, and then delayed it to the mean. The stage's edits and
figures (``cts/4_tree_slew.rpt``, ``cts/4_macro_clock.rpt``,
``cts/4_summary.rpt``):

.. code-block:: text

   branch sinks moved: 2
   tree slew round 0: 18 edits
   macro clock buffers moved again: 25, idle repeaters removed: 6
   late macros moved to earlier taps: 1
   tree_pins_over_74_ps 0
   tree_pins_over_80_ps 0
   clkbuf_2_2_0_core_clk_regs/A      73.5 ps  clknet_0_core_clk_regs
   setup_wns_slow_ps -0.4
   hold_wns_fast_ps  1.2

R14's tree stage, on the same placement, read -10.3 to +25.6 ps for the
macros, and R14's routed tree read 62 pins over 72 ps on the same estimate
(calibration session).

3 Global route
--------------

The first global-route run put the tree-slew repair ahead of the timing
repair; its edits, made outside the resizer, stopped ``repair_design``
with EST-0104 (inconsistent parasitics state) after 13 minutes. The repair
now comes after the timing repair. On the global routes it added seven
repeaters, two of them on the register tree's root net
(``clknet_0_core_clk_regs``), whose subtrees each take one more stage:

.. code-block:: text

   tree slew: clkbuf_route_slew_4 (BUFx8_ASAP7_75t_SL) at (144.0, 89.8) um on clknet_0_core_clk_regs, 82.0 um from clkbuf_0_core_clk_regs, for 1 pins
   tree slew edits on global routes: 7
   setup_wns_slow_ps -49.4
   hold_wns_fast_ps  -1.9

With the fitted layer RC the slew repair found 789 nets over 80 ps and
inserted 1,006 buffers, and hold repair inserted 2,201 hold buffers. The
stage took 81 minutes (4,870 s, 4.8 GB). Setup at SS reads -49.4 ps on
these estimates; R14's read -46.3 ps at the same point and came out at
-13.0 ps once routed.

4 Router findings
-----------------

These come from the router's own lines in R14's ECO logs
(``eco_clock``, ``eco``, ``eco_markers`` and ``eco_trim``) and its marker
reports. No router run was made for them.

- Pin access is not incremental. Every run, whatever it routes, works
  through 6,600 to 6,608 pins of 784 unique instance patterns (134,296
  instances), in about 3 minutes.
- The first two iterations visit every worker of the die. R14's trim
  stage routed five nets; its iterations 0 and 1 took 9 minutes each at
  35 to 39 GB, and iteration 2 took 9 s, since from then on only workers
  with markers run. The help of this build's ``detailed_route`` lists no
  incremental mode; its steps can be driven one by one
  (``-single_step_dr``, ``drt::step_dr`` with a rip-up mode), which was
  not tried.
- DRT-1231 stops the first attempt of every incremental route on this
  placement at one untouched pin,
  ``stack_unit.g_row[15].g_level[7].key[17]$_DFF_P_/SE`` (clock ECO and
  timing ECO of R14), and removing that net's wires clears it. The log
  names only the pin; why its access point is lost was not traced.
- Stuck markers are pairs of routed nets. R14's timing ECO held 299 from
  iteration 4 to 64: 157 shorts, 95 end-of-line keep-outs, 19 metal
  spacings and 28 others, 285 of them between two nets and 157 on M2. All
  52 stuck markers of R14's clock ECO paired a signal net with a clock
  net (``clknet_2_1_0_core_clk``, ``clknet_4_14__leaf_core_clk``, the new
  ``clock_repeater_*`` nets). The cause inside the router was not traced.
- The peak is set by the workers of the first iterations. In R14's trim
  stage the session held 5.9 GB after pin access, 7.6 GB after track
  assignment, then 22.2, 33.9 and 37.2 GB in the first three minutes of
  iteration 0, 39.3 GB at most in iteration 1, and stayed at 35.8 GB.
  The gcell grid is 500 by 387 at 0.57 um, so a 7-gcell worker grid gives
  about 3,900 workers an iteration, held in batches of up to 1,024 at 20
  to 30 MB each (R10 probe). The thread count does not set it, and no
  option of this build sets the batch, so the peak was not lowered.

The flow's answer is to route as little as possible after the detailed
route: the tree needs no clock edit after routing (section 2), and the
ECO mends setup, slew and hold by threshold swaps, which keep every wire,
before it adds any cell.

5 ECO on R14's route
--------------------

The new ECO stage was first run on a copy of R14's detailed route
(``/var/cache/matane-rnc/r15x``), and stopped before its route. Swaps from
RVT crashed the timer in the next wide path search (signal 11, and signal
6 on an assertion in the timing graph's edge table), in four sessions, and
so did ``repair_timing -sequence vt_swap`` without placement estimates.
Swaps from LVT to SLVT ran four rounds. The kit's RVT fast view has arcs
that its slow view lacks (STA-1111, suppressed in ``flow/load.tcl``). The
stage therefore swaps LVT to SLVT only, and leaves hold up to -6 ps to the
swap stage in a session of its own, which R14 ran without a fault. Its
result on R14's route:

.. code-block:: text

   setup_wns_slow_ps -13.0   (before)
   hold_wns_fast_ps  -5.5
   threshold swaps: 11 cells, setup 5.0 ps at SS, hold -5.5 ps
   slew violations after swaps: 7
   Inserted 3 buffers in 4 nets.
   Inserted 105 hold buffers.
   nets to reroute: 216

That run predates the -6 ps hold floor and the slew swaps, which were not
run on R14's route.

6 Detailed route and the routed tree
------------------------------------

The detailed route took 68.5 minutes (4,111 s, 37.8 GB) and ended with no
marker; iteration 0 left 40,417 markers and iteration 1 6,085. The own
clock check (``scripts/check_clock.tcl``, func mode, 80 ps tree target) on
its extraction gives the table below against R14's final database.

==========================================  ====================  ====================
Figure (own clock check)                    R14 final             R15 detailed route
==========================================  ====================  ====================
tree slew, worst at SS                      104.2 ps (21 over 80) 73.1 ps (0 of 19,585)
tree slew, worst at FF                      101.0 ps              64.1 ps
insertion at SS / FF                        343.4 / 254.7 ps      366.7 / 260.8 ps
skew at SS / FF                             76.5 / 66.4 ps        106.0 / 77.7 ps
macro offsets at SS                         -11.1 to +11.0 ps     -19.1 to +16.0 ps,
                                                                  5 over 15 ps
macro offsets at FF                         -14.4 to +5.4 ps      1 over 15 ps (-17.0)
==========================================  ====================  ====================

The tree-slew target is met at both corners, with 7 ps to spare at SS;
insertion, skew and five macros miss at SS. The latest sink,
``result.g_bank[1].g_row[4].record[56]``, arrives 23 ps later than R14's
latest, and the earliest, ``tester.g_axis[0].transform.up_offset``, sets
a spread of 106 ps. The likely cause, not yet traced sink by sink: the
slew repeaters each add a stage below them, and the seven that the
global-route stage added, two of them on the register tree's root net,
come after every balancing step, so the subtrees below them are later by
one stage with nothing to match them. The tree stage's macro report had
all macros within -9.0 to +11.7 ps on its estimate; routed, five are
outside 15 ps: three early (bank 1 low data, tag bank 0 ways 0 and 1,
-16.4 to -19.1 ps), which the ECO's delay cells can reach, and two late
(tag bank 1 ways 1 and 3, +15.2 and +16.0 ps), which it cannot.

7 Kept stages
-------------

A fresh clone of commit 5bed918 (new file dates) with a hard-linked copy
of R15's build folder up to global route was asked ``make -n
BUILD=... global_route``: it read every stage's sums and listed no stage
to run. With one comment line added to ``flow/global_route.tcl`` the same
dry run listed only the global-route stage:

.. code-block:: text

   inputs of global_route changed
   ... run RUN_SCRIPT=/tmp/clone/flow/global_route.tcl RUN_LOG_NAME_STEM=global_route

The dry run writes the sums it reads, so when that line was taken out
again the next dry run listed the stage once more. R15 itself resumed
twice from kept stages (the tree stage after two stopped tries, and the
global-route stage after its EST-0104 stop) with nothing before them run
again. An accidental ``make -n signoff`` started a real A0 sign-off on
R14 beside the tree stage, because its recipe line named ``$(MAKE)``; it
was stopped after 30 minutes, and those lines now call ``make`` by name.

8 The rtl check alone
---------------------

The sign-off's rtl check was run alone (``signoff run
signoff/rnc_b0.toml --only rtl -j 8``, nothing else on the machine) on
B0 on R14's database of record, whose release run had failed it:

.. code-block:: text

   PASS  rtl          7 of 7 items passed
           note: not a full proof: 8 of 47199 compare points rest on 20000 random cycles
   rtl_alone_1 597.38 s 2857604 KB

The failing release run, beside another sign-off, took 42 minutes to read
the RTL (18:37 to 19:19 by its files' times) where this run took 4, and
its register matching left 487 RTL registers without a partner. One alone
run is not the two that the B0 issue asks for, nor the full run with
nothing beside it; the sign-offs now run alone under the memory lock.

9 Stage times
-------------

The stages of R15 are listed below against R14's (R13 and R14 records for
the stages that R14 resumed).

==================  =====================  ====================
Stage               R14                    R15
==================  =====================  ====================
clock tree          629 s, 2.9 GB          1,108 s, 3.0 GB
global route        3,980 s, 4.7 GB        4,870 s, 4.8 GB
detailed route      3,199 s, 37.8 GB       4,111 s, 37.8 GB
clock ECO           2,375 s, 42.3 GB       none
timing ECO          2,535 s, 42.6 GB       see section 10
marker stage        3,434 s, 37.7 GB       see section 10
clock trims         1,486 s, 40.3 GB       none
==================  =====================  ====================

R15's tree stage ran beside the accidental sign-off of section 7, and its
global route beside the ECO trials of section 5 for about 50 minutes, so
their times are high. The detailed route ran alone.

10 ECO and final
----------------

The ECO read the detailed route's extraction (setup -38.0 ps at SS, hold
-1.5 ps at FF), swapped 15 cells from LVT to SLVT (setup to -6.5 ps), gave
the three early macros delay cells (setup and hold unchanged, so kept),
and resized three cells, which left six nets to route. Its incremental
route reached no marker in six iterations (102, 34, 32, 2, 2, 0), with no
DRT-1231 stop; iteration 0 again went over the whole die (14 minutes,
40.3 GB). The marker stage passed the database on. The swap stage then
took hold at FF from -1.5 to +5.1 ps with 38 swaps to RVT.

==================  ====================  =====================
Stage               Time, peak            Result
==================  ====================  =====================
ECO                 2,744 s, 41.6 GB      setup +6.3 ps at SS; 6 nets routed, 0 markers
marker stage        53 s, 1.8 GB          nothing to route
extraction          131 s, 2.0 GB         (167 s after the detailed route)
hold swaps          195 s, 3.6 GB         hold +5.1 ps at FF, setup +6.5 ps at SS
final, GDS          298 s, 30 s
==================  ====================  =====================

A0 thus had one full detailed route and one small incremental route, and
no second full route. The final report and the own checks on the final
database (func mode; shift mode and TT were not run):

==========================================  ====================  ====================
Figure                                      R14 final             R15 final
==========================================  ====================  ====================
setup at SS / hold at FF (final report)     +5.2 / +5.5 ps        +6.5 / +5.1 ps
tree slew, worst at SS / FF                 104.2 / 101.0 ps      73.1 / 64.1 ps
insertion at SS / FF                        343.4 / 254.7 ps      367.5 / 261.4 ps
skew at SS / FF                             76.5 / 66.4 ps        106.2 / 77.9 ps
macro offsets over 15 ps at SS              none                  2 (+15.1, +16.0 ps)
utilization at floorplan                    52.36%                52.36%
SLVT share / hold buffers                   16.87% / 3.13%        17.18% / 2.88%
==========================================  ====================  ====================

R15's stages from the tree to GDS took 13,707 s (3 hours 48 minutes),
against 18,419 s (5 hours 7 minutes) for R14's, whose clock ECO, timing
ECO and marker stage ran in R13 (sections 9 and 10; the trial runs beside
R15's tree and global-route stages are in its figure). It misses three A0 targets at SS: insertion,
skew and two late macros.

11 Not checked
--------------

- No sign-off ran on R15, nor the scan flush, the four-state reset, the
  own checks in shift mode or at TT, or the B0 precheck.
- R15 is not a clean-checkout run: it took R14's stages to scan stitching.
- The cause of the insertion and skew misses was not traced sink by sink
  (section 6). The next change is to balance the register tree after the
  slew repeaters and keep the global-route stage from adding repeaters
  above the leaf level, or to give upper tree levels a lower limit at
  the tree stage.
- The DRT-1231 stop and the stuck markers of R14's ECOs did not recur
  here, with six nets routed; whether they recur with more nets is not
  known.
- Setup after detailed route (-38.0 ps at SS, against -49.4 ps at global
  route on the fitted layer RC) was not compared path by path with R14's
  (-13.0 ps).
