R16: the tree balanced after its slew repair
============================================

R16 is a development run of A0 from R15's kept placement. It takes R15's
build folder up to scan stitching (``place/3_3_scan.odb``, the same
database as R14's), whose inputs are unchanged; the tree stage and every
stage after it ran again with ``make BUILD=/var/cache/matane-rnc/r16run/rnc``
in a worktree, at 8 threads (12 in the routes): the tree and global-route
stages at commit be213d3, the macro stage, the gate and the detailed route
at commit c6d3ffc, and the ECO and the stages after it at commit e9301fe.
Each later commit left the earlier stages' inputs unchanged, so those
stages were kept. R16 is not a clean-checkout run.

1 Trace of R15's tree
---------------------

``scripts/trace_clock.tcl`` lists a sink's clock path from the core_clk
port, stage by stage, and writes every sink's arrival with the chain of
drivers above it. It ran at SS on R15's tree stage (placement estimate,
clock wires at M5), its global-route stage (fitted layer RC on the global
routes) and its detailed route (extraction). The latest and earliest
registers once routed, and the five macros outside 15 ps, are listed
below; a dash is a pin that the database does not have.

.. code-block:: text

   sink result.g_bank[1].g_row[4].record[56]  (latest, routed)
     pin                                      tree      grt   routed
     wire33273/A                              80.3     84.5     70.8
     clkbuf_0_core_clk/A                     113.9    120.7    101.3
     clkbuf_slew_0/A                         146.2    155.7    130.0   repeater, tree stage
     clkbuf_2_0_0_core_clk/A                 185.2    197.7    170.0
     clkbuf_4_0__f_core_clk/A                228.7    244.7    214.4
     clkbuf_slew_2/A                         268.6    286.3    254.7   repeater, tree stage
     clkbuf_leaf_0_core_clk/A                312.3    330.5    297.7
     result.g_bank[1].g_row[4].gate.gate/CLK 341.8    361.5    327.4
     record[56]/CLK                          377.1    400.9    366.7

   sink tester.g_axis[0].transform.up_offset.offset_shift_q[10]  (earliest, routed)
     wire33273/A                              80.3     84.5     70.8
     delaybuf_0_/A                           111.8    118.2     99.5   builder's delay buffer
     clkbuf_regs_0_/A                        136.6    144.5    122.2
     clkbuf_0_core_clk_regs/A                155.2    163.9    140.0
     clkbuf_2_1_0_core_clk_regs/A            192.3    200.4    169.9
     clkbuf_5_12__f_core_clk_regs/A          233.4    241.6    205.7
     clkbuf_leaf_17_core_clk_regs/A          265.7    274.9    237.0
     offset_shift_q[10]/CLK                  289.9    299.8    260.8

   sink fetch.cache.g_tag_bank[1].g_tag_way[1].tag.macro/clk  (+16.0 ps, routed)
     clkbuf_0_core_clk_regs/A                155.2    163.9    140.0
     clkbuf_route_slew_4/A                       -    194.3    166.0   repeater, global route
     clkbuf_2_2_0_core_clk_regs/A            200.7    232.0    199.9
     clkbuf_5_21__f_core_clk_regs/A          247.3    273.2    237.6
     macro_clock_buffer_9/A                  290.3    318.4    281.1
     tag.macro/clk                           335.9    366.1    326.8

   register mean                             328.8    349.6    310.8

Tag bank 1 way 3 shares that path to ``clkbuf_5_21__f_core_clk_regs``.
Grouped by the repeaters on their path, R15's routed registers read as
below. Each repeater in series made its sinks one stage later, and the
spread follows the count of repeaters, not the distance.

======================================  ========  ===================  ===================
Registers, by path (R15, routed, SS)    Count     Mean arrival         Range
======================================  ========  ===================  ===================
register tree, no repeater              1,072     274.1 ps             260.8 to 303.0 ps
register tree, one repeater             2,099     309.5 ps             280.5 to 330.6 ps
gated tree, one repeater                7,759     312.3 ps             284.6 to 341.4 ps
gated tree, two repeaters               793       336.2 ps             303.3 to 366.7 ps
register tree, three repeaters          199       346.1 ps             341.2 to 352.3 ps
======================================  ========  ===================  ===================

The trace names three causes.

- **Series repeaters (F10).** The tree stage's 25 slew repeaters, two of
  them on the gated tree's root net (six were later removed as idle), and
  the global-route stage's seven,
  two of them on the register tree's root net, each added a stage below
  them that nothing matched. The tree stage's own estimate already read a
  spread of 91.2 ps; the global-route repeaters took it to 111.3 ps on its
  estimate and 106.0 ps routed.
- **Late macros.** Tag bank 1 ways 1 and 3 were late by the global-route
  repeater ``clkbuf_route_slew_4``, which made ``clkbuf_2_2_0_core_clk_regs``
  31 ps later where its sibling gained 8 ps. The global-route estimate read
  them at +16.6 and +15.9 ps, within 1 ps of the routed figure.
- **Early macros (F11).** Tag bank 0 ways 0 and 1 and the bank 1 low data
  macro had no edit on their path after the tree stage. With their long
  branches (93 to 116 um to the macro buffer) they read 9 to 14 ps later
  against the register mean on the placement estimate than once routed;
  the global-route estimate read them within 5 ps, except way 1 (13.3 ps).

2 Calibration at global route
-----------------------------

The global-route estimate of R15's final global route was set against the
extraction of its detailed route, which has the same cells, at each
corner. The arrivals are those of the 14,747 core_clk registers.

==========  =================  ============  ===================  ===================  =====================
Corner      Arrival error,     Arrival       Skew, estimate       Insertion,           Macro offset error
            mean (sd)          error, 1%     / routed             estimate / routed    (estimate less routed)
==========  =================  ============  ===================  ===================  =====================
SS          +38.8 (4.8) ps     +30.3 ps      111.3 / 106.0 ps     411.1 / 366.7 ps     +0.6 to +13.3 ps
TT          +33.8 (3.7) ps     +26.8 ps      91.7 / 87.5 ps       334.6 / 296.6 ps     -0.8 to +11.6 ps
FF          +31.2 (3.3) ps     +24.9 ps      81.3 / 77.7 ps       295.4 / 260.8 ps     -0.7 to +10.4 ps
==========  =================  ============  ===================  ===================  =====================

The estimate reads every arrival late, by a nearly even amount, so it
reads the skew only 4 to 5 ps wide and the macro offsets to within a few
ps on the late side. The tree stage's placement estimate read arrivals
18.1 ps late on average at SS, but from -4.2 to +35.2 ps, and the macro
offsets from 14.6 ps early to 13.6 ps late.

3 Fixes
-------

- **Clones, not repeaters.** ``repair_tree_slew`` (``flow/clock_balance.tcl``)
  now gives a far group of pins over the limit a clone of their driver,
  fed from the driver's own input net and placed halfway, so every sink
  keeps its stage count. Only a driver that is neither a buffer nor a gate
  would still get a repeater; none did. The same procedure serves the
  global-route stage's check at 77 ps.
- **The builder's delay buffer.** With the gated tree mended by clones,
  the register tree arrived 30.3 ps after the other registers (317.2
  against 286.9 ps, tree estimate), behind the builder's one delay buffer
  of 24.3 ps. A delay buffer whose sinks are later than the rest by more
  than half its stage is now taken out, before any balancing step.
- **Gate before the detailed route.** ``scripts/gate_route.sh`` runs the
  own clock check on the global-route stage's database at SS, TT and FF
  on its global-route estimate, with the insertion less the first
  percentile of the arrival error above, and reads the stage's setup at
  SS. A miss stops ``make`` before the detailed route (section 5).

The buffer distance and the trunk layer were judged as below; neither is
changed.

- A buffer distance of 60 um (from 100) with branch buffers at 120 um
  (from 200) met the slew limit with fewer edits (11 against 18), but
  added a level: the tree estimate's mean went from 299.7 to 343.6 ps
  with clones, and the latest register to 374.5 ps, 25 ps over the
  insertion limit before the routed correction.
- A non-default rule for the trunk was not tried. Neither estimate knows
  the rule's width, so the calibration above would not hold for it.

4 Tree tries
------------

Each try ran the tree part of the tree stage on R15's placement (to the
macro report, without timing repair), then the trace at SS on the
placement estimate. The try script and its folders are outside the
repository (``/var/cache/matane-rnc/r16``).

==============================  ===========  ===========  ===========  ===========  ============  =============
Try (tree estimate, SS)         Slew edits   Delay cells  Reg. mean    Latest reg.  Reg. spread   Macro offsets
==============================  ===========  ===========  ===========  ===========  ============  =============
R15 (repeaters)                 25           499          328.8 ps     380.9 ps     91.2 ps       -8.8 to +13.9 ps
repeaters, buffers every 60 um  20           41           348.5 ps     405.3 ps     90.4 ps       not read
clones                          31           103          299.7 ps     344.7 ps     73.4 ps       -10.2 to +3.4 ps
clones, buffers every 60 um     16           51           343.6 ps     374.5 ps     57.6 ps       not read
clones, delay buffer out (R16)  32           26           293.4 ps     326.1 ps     59.3 ps       -9.4 to +8.7 ps
==============================  ===========  ===========  ===========  ===========  ============  =============

No try left a tree pin over 74 ps. The last row is the committed tree
stage (commit be213d3). Its placement estimate reads arrivals about 18 ps
late at SS, so its latest register should route near 308 ps.

5 Gate
------

The gate's limits come from the calibration in section 2.

=======  ==============  =========  =======  ==================  =========
Corner   Insertion less  Insertion  Skew     Macro offsets       Tree slew
=======  ==============  =========  =======  ==================  =========
SS       30.3 ps         340 ps     72 ps    -20 to +14 ps       77 ps
TT       26.8 ps         340 ps     72 ps    -20 to +14 ps       77 ps
FF       24.9 ps         340 ps     72 ps    -20 to +14 ps       77 ps
=======  ==============  =========  =======  ==================  =========

A macro may read up to +14 ps, since the estimate read no macro more than
0.8 ps earlier than routed. An early macro down to -20 ps is left to the
ECO's delay cells, since routing cannot make a macro earlier. Setup at SS
must be -46.3 ps or better, R14's figure at the same point. The port
registers are not gated: the own clock check does not measure them, and
the sign-off's clocks check does.

The gate failed on R15's global route, as it should (4 min 52 s):

.. code-block:: text

   corner slow (insertion less 30.3 ps)
   FAIL  insertion/core_clk                          380.7 ps  <= 340 ps
   FAIL  skew/core_clk                               111.3 ps  <= 72 ps
   FAIL  macro_offset/...g_tag_bank[1].g_tag_way[1]  +16.6 ps  -20 to +14 ps
   FAIL  macro_offset/g_stack[2].stack.macro         +21.1 ps  -20 to +14 ps
   corner typical: skew 91.7 ps, two stack macros over +14 ps
   corner fast:    skew 81.3 ps, two stack macros over +14 ps
   FAIL  setup at SS -49.4 ps (floor -46.3 ps)
   GATE FAIL

6 Global route and the gate
---------------------------

The global-route stage took 6,166 s (4.7 GB), against R15's 4,870 s; its
hold repair found 2,478 endpoints (R15: 2,247). Its tree check at 77 ps
made one edit, a clone of ``clkbuf_4_14__f_core_clk`` for the branch of
stack level 5's macro buffer, which the global routes read at 79.3 ps.

.. code-block:: text

   setup_wns_slow_ps -25.1     (R15 -49.4, R14 -46.3 at the same point)
   hold_wns_fast_ps  2.1
   tree slew: clkbuf_route_slew_0 (clone of clkbuf_4_14__f_core_clk, BUFx16f_ASAP7_75t_SL)
     at (139.8, 102.5) um, 96.1 um from it, for 1 pins of clknet_4_14__leaf_core_clk

The clone shortened that branch, and stack level 5 arrived 35 ps earlier
(314.7 to 279.3 ps at SS), 31.2 ps before the register mean. The gate
failed on it at every corner, and the detailed route did not start.

The fix is a stage of its own after global route (``flow/macro_balance.tcl``),
so that the global-route stage's result is kept: a macro more than 12 ps
early on the global routes gets a BUFx4 delay cell for each 24 ps, with
every offset read before the first edit. Its first try repaired hold after
the cells and stopped with EST-0104, as the global-route stage's tree
check had when it ran before the timing repair; hold into the macros is
now the ECO's. Its second read the offsets after each edit, when the
edited nets had no global route, and gave stack level 6 two cells for one
(-11.9 to +32.4 ps). The third gave stack levels 4 and 5 one cell each.

.. code-block:: text

   early macro g_stack[4].stack.macro/clk -12.6 ps: 1 delay cells   -> +10.8 ps
   early macro g_stack[5].stack.macro/clk -30.6 ps: 1 delay cells   -> -6.1 ps
   setup_wns_slow_ps -25.1, hold_wns_fast_ps -4.2 (2.1 before)

Each gate run is listed below, with the figures of the global-route
estimate (insertion less the calibrated offset). The preview row is a
global route alone on the tree stage's database, before the stage's
repairs, run outside the flow to read the tree early.

=====================================  =========================  =====================  ====================  =============  ========
Gate run (SS / TT / FF)                Insertion                  Skew                   Macro offsets at SS   Tree slew, SS  Verdict
=====================================  =========================  =====================  ====================  =============  ========
R15, global-route stage                380.7 / 307.8 / 270.5 ps   111.3 / 91.7 / 81.3    -14.4 to +21.1 ps     76.1 ps        fail
R16, preview                           317.4 / 259.4 / 230.9 ps   73.8 / 63.2 / 58.8     within the window     79.3 ps        fail
R16, global-route stage                317.5 / 259.6 / 231.7 ps   69.3 / 59.0 / 55.4     -31.2 to +6.7 ps      75.3 ps        fail
R16, macro stage (third try)           317.5 / 259.6 / 231.7 ps   69.3 / 59.0 / 55.4     -12.9 to +10.2 ps     75.3 ps        pass
R16b, macro stage                      317.3 / 262.4 / 236.7 ps   60.5 / 57.7 / 58.7     -12.4 to +8.5 ps      89.3 ps        fail
=====================================  =========================  =====================  ====================  =============  ========

R16b is a second try of the tree, run beside R16 from the same placement
on a branch (commit 2ad6b57): the tree stage delayed early gates and leaf
buffers from 16 ps before the register mean instead of 25 ps, since the
global routes of R16's tree read its earliest register 35.1 ps before the
mean where the tree estimate read 26.6 ps. It took 135 delay cells
instead of 23, and the spread at SS from 69.3 to 60.5 ps, but setup at SS
after global route from -25.1 to -36.5 ps, since the cells delay the
launch of paths from those units. It failed the gate on tree slew: the
global-route stage's clone ``clkbuf_route_slew_1``, fed 99.6 um from its
driver's own input net, took that net's far pins to 89.3 ps, and the
stage checks the tree only once. R16b was not routed.

Setup at SS read -49.4 ps on R15 and -25.1 ps on R16, against the
floor of -46.3 ps.

7 Detailed route and the routed tree
------------------------------------

The detailed route took 63.3 minutes (3,797 s, 37.5 GB) and ended with no
marker after six iterations (30,032, 5,599, 4,212, 127, 5 and 0
markers). The own clock check (``scripts/check_clock.tcl``, func mode,
80 ps tree target) on its extraction is set against R14's final database
and R15's detailed route below.

==========================================  ====================  ====================  ====================
Figure (own clock check)                    R14 final             R15 detailed route    R16 detailed route
==========================================  ====================  ====================  ====================
insertion at SS / FF                        343.4 / 254.7 ps      366.7 / 260.8 ps      303.0 / 218.6 ps
skew at SS / FF                             76.5 / 66.4 ps        106.0 / 77.7 ps       54.4 / 44.3 ps
tree slew, worst at SS / FF                 104.2 / 101.0 ps      73.1 / 64.1 ps        75.8 / 71.0 ps
macro offsets at SS                         -11.1 to +11.0 ps     -19.1 to +16.0 ps,    -18.9 to +16.8 ps,
                                                                  5 outside 15 ps       2 outside 15 ps
macro offsets at FF                         -14.4 to +5.4 ps      1 outside 15 ps       -13.1 to +10.9 ps
                                                                  (-17.0 ps)
==========================================  ====================  ====================  ====================

The two macros outside 15 ps at SS are the bank 0 low data macro at
-18.9 ps, which the ECO's delay cells can reach, and stack level 4 at
+16.8 ps, late behind the macro stage's delay cell. The global routes had
read stack level 4 at +10.8 ps, so the estimate read it 6 ps early,
outside the calibration's range (0.8 ps early at most on R15); the cell
is a new stage on a branch that R15 did not have.

The gate's figures held once routed, and with room: its insertion less
the offset (317.5 ps) came out at 303.0 ps, and its skew (69.3 ps) at
54.4 ps. On R15's tree the estimate had read the skew only 5.3 ps wide;
on R16's it read it 14.9 ps wide, so the calibration of section 2 is a
property of the tree and is to be read again on each new one.

Setup after the detailed route was -17.4 ps at SS (R15: -38.0 ps) and
hold -9.5 ps at FF (R15: -1.5 ps), before the ECO.

.. image:: r16_route.png

The picture is R16's detailed route (``flow/final_boxes.tcl`` and
``flow/layout_image.py`` run on ``route/5_2_route.odb``): macros blue,
standard cells green, hold buffers orange, clock cells black, pins red.

8 ECO
-----

The first ECO run on R16's extraction read the routed macro offsets and
would have left stack level 4 at +17.4 ps, since the ECO could only add
delay. It was stopped, and the ECO now first takes out a late macro's own
delay cell (``remove_late_macro_delays`` in ``flow/eco.tcl``), timed and
undone together with the early macros' cells. The second run:

.. code-block:: text

   threshold swaps: 9 cells, setup 5.3 ps at SS, hold -9.5 ps
   late macro g_stack[4].stack.macro/clk +17.4 ps: delay cell grt_macro_delay_0 removed
   late macro g_stack[7].stack.macro/clk +12.2 ps: delay cell macro_clock_delay_p0_2 removed
   clock delay buffers: 3, units cut short by launch slack: 0
   macro delay cells: 3, setup 5.3 -> 5.3 ps, hold -9.5 -> 2.8 ps
   slew violations after swaps: 0
   nets to reroute: 7

Its incremental route stopped once at DRT-1231 on an untouched pin,
``stack_unit.g_row[8].g_level[6].key[22]`` D, as every incremental route
on this placement has (R15 record, section 5), and the retry removed that
net's wires and routed again. The second attempt stopped at DRT-1231 on
another untouched pin, ``stack_unit.g_row[1].g_level[4].key[19]`` SI, and
a third attempt was routing when this session landed (09:45). The ECO's
result, the final database and the sign-off are for the next session,
from the kept stages.

9 Stage times
-------------

The stages of R16 are listed below with their wall times and peaks,
against R15's. The macro stage and the gate are new; the macro stage's
time is that of its third try.

===============================  ======================  ======================
Stage                            R15                     R16
===============================  ======================  ======================
tree                             1,108 s, 3.0 GB         1,110 s, 2.9 GB
global route                     4,870 s, 4.8 GB         6,166 s, 4.7 GB
macro stage                      -                       189 s, 3.6 GB
gate                             -                       240 s, 2.6 GB
detailed route                   4,111 s, 37.8 GB        3,797 s, 37.5 GB
extraction                       167 s, 2.0 GB           111 s, 2.0 GB
ECO                              2,744 s, 41.6 GB        not finished (two DRT-1231 retries)
===============================  ======================  ======================

The global-route stage's hold repair found 2,478 endpoints against R15's
2,247, and the stage took 21 minutes longer.

10 Not checked, and open
------------------------

- No sign-off, scan flush, four-state reset, B0 precheck or own check on a
  final database ran on R16. The own clock check ran on the detailed
  route's extraction at SS and FF only.
- ``scripts/run_checks.sh`` now runs its sessions four at a time and adds
  the clock check in shift mode at TT; that version has not yet been run.
- Not every clock edit is timed in both modes at SS and FF before it is
  kept. The tree stage's clones and delay-buffer bypass are judged on the
  SS placement estimate. The macro stage reports setup and hold before
  and after its cells, but undoes nothing. Only the ECO's macro edits are
  timed at SS and FF, with scan enable free, and undone on a loss.
- The global-route stage checks the tree once. In R16b a clone loaded its
  parent net to 89.3 ps, and only the gate stopped it. A second round
  belongs in ``flow/global_route.tcl``; the change would make R16's kept
  global-route stage run again, so it waits for the release candidate.
- The port registers are not gated, since the own clock check does not
  measure them.
- A non-default rule for the trunk was not tried.
- The gate's calibration comes from R15's tree. On R16's tree the estimate
  read the skew 14.9 ps wide where it had read R15's 5.3 ps wide, so the
  margins are conservative for this tree and are to be read again on the
  next.
