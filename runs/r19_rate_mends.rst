R19: A0 of the rate mends
=========================

R19 builds A0 from synthesis on the RTL of commit d0e18a3, which mends the
sustained rate, with the flow of commit 0d4628a, whose ECO grows the buffer
of an output port over 108 ps. It runs ``make signoff SIGNOFF_FLAGS=--record``
in a worktree with an empty build folder, at the pinned thread counts, so
that its A0 and B0 are the first of a clean build of the committed files.

1 Cause
-------

The bench's workload run gave 2.0001 cycles per node test against 2.0, and
a new full-occupancy run (``+test=occupancy``, 200,000 cycles with every
slot relaunched as it completes) lost up to four decision slots:

.. code-block:: text

   RTL              seeds failing   node tests in 100,000 slots
   0e003fb          11 of 12        99,996 to 100,000
   378aa38           5 of 12        99,998 to 100,000
   d0e18a3           0 of 12        100,000

Every lost slot was a slot held for a wait that ended without it. A park
blocked at six write edges held the next decision slot, whatever the next
edges carried, and under load the park went through at one of the edges
before the freed one. Once that was mended (378aa38), the slots still lost
were those held for the read-ahead of the parked head after 8 refused read
edges.

2 Fixes
-------

Commit 378aa38 arms the park hold at the seventh blocked write edge and
takes it only if the stack unit's levels for the next edge (levels_written
of cycle 13, output push_low_next) block the park again. The held slot
frees the last write edge from which ray_ready returns within 32 cycles.
Commit d0e18a3 removes the read-ahead's hold: while it waits no ray enters
the window, and once 6 or fewer rays are active a slot with no ray, whose
read edge is free, comes within 7 slots (specification, section 5.7).

The park checks (``tests/checks/rnc_park_checks.sv``) bound into the launch
unit failed on the RTL of 0e003fb at seed 7 (held_slot_needed, the park went
through at the held slot's edge) and pass on d0e18a3 at seeds 1 to 12,
counting two holds a run whose park went through before the freed edge,
all outside the measured window. Bench, coverage and mutants passed on
d0e18a3 with the occupancy run among the extra bench runs.

3 Synthesis to the tree
-----------------------

The new RTL synthesized to 111,443 cells (R18: 113,323), with 14,804 scan
flops, since the read-ahead's counter is gone. The floorplan check and the
early sign-off passed on the detailed placement.

.. code-block:: text

   PASS utilization            51.99% of the core at the floorplan (52.0 +- 1.0 wanted)
   PASS outline                core 279.72 x 215.19 um, 1.300:1 east to west (1.3 +- 0.02 wanted)
   PASS scan_flops             14804 scan flops, 0 plain flops or latches

The own checks on the tree stage's database passed 174 of 188. The tree
pins and three macros miss the own targets on the tree stage's estimates:

.. code-block:: text

   FAIL  clock_slew/core_clk          103.2 ps  <= 80 ps   3 of 18661 pins over, worst clkbuf_slew_49/A
   FAIL  macro_offset/g_stack[7]      +19.4 ps  -15 to +15 ps  (SS)
   FAIL  macro_offset/ray_store       +19.2 ps  -15 to +15 ps  (SS; +15.6 ps at TT)
   FAIL  macro_offset/tag bank 1 way 0 -16.3 ps -15 to +15 ps  (SS)

The three pins over are clkbuf_slew_49 and clkbuf_slew_50, which the tree
stage's last slew pass cloned from the repeater wire31130, and that
repeater's own input: the clones load the net that they hang on, which the
single last pass does not time again. This is the fault that the
global-route stage's repeated passes mend (design review, I-15). The tree
stage moved no late macro to an earlier tap, because its own estimate read
none more than 12 ps late.

The table gives the tree stage against R18's.

=============================  ==============  ==============
Figure (tree stage, SS)        R18             R19
=============================  ==============  ==============
Setup                          -0.5 ps         +0.2 ps
Hold at FF                     +4.1 ps         +3.8 ps
Insertion, core_clk            344.0 ps        326.4 ps
Skew, core_clk                 57.6 ps         58.5 ps
Worst tree pin                 70.9 ps         103.2 ps (FF)
Own checks                     188 of 188      174 of 188
Stage time                     1,000 s         1,137 s
=============================  ==============  ==============

4 Global route and gate
-----------------------

The global route had no overflow. Its tree-slew repair on the global routes
needed three passes (5, 2 and 0 edits) and left no pin over 77 ps, so the
tree stage's three pins were mended there. The macro stage added no delay
cell. The gate passed at SS, TT and FF:

.. code-block:: text

   corner slow (insertion less 30.3 ps)
   PASS  insertion/core_clk     317.1 ps  <= 340 ps
   PASS  skew/core_clk           69.4 ps  <= 72 ps     earliest c3_pop_line[25]$_DFF_P_/CLK
   PASS  clock_slew/core_clk     76.9 ps  <= 77 ps     0 of 18675 pins over, worst clkbuf_leaf_149_core_clk/A
   PASS  setup at SS -23.6 ps (floor -46.3 ps)
   GATE PASS

The macros read -10.4 to +13.1 ps against the register mean at SS (ray
store +13.1 ps, g_stack[7] +10.7 ps, tag bank 1 way 0 -10.4 ps), against
the gate's -20 to +14 ps. The table gives the gate against R18's.

=============================  ==============  ==============
Figure (gate, SS)              R18             R19
=============================  ==============  ==============
Skew, core_clk                 62.8 ps         69.4 ps
Worst tree pin                 75.0 ps         76.9 ps
Macros against the mean        -13.2 to +6.7   -10.4 to +13.1
Setup                          -14.1 ps        -23.6 ps
Hold at FF                     -7.4 ps         -11.1 ps
Global-route stage time        4,035 s         4,228 s
=============================  ==============  ==============

The picture below is R19's macro-stage database, the input of the
detailed route (``flow/final_boxes.tcl`` pointed at
``route/5_1_macros.odb``, and ``flow/layout_image.py``): macros blue,
standard cells green, hold buffers orange, clock cells black, pins red.

.. image:: r19_route.png

5 Not run, and open
-------------------

- The detailed route ended with no violation (3,019 s, 36.8 GB peak) and
  its extraction was made; the ECO stages, the final
  database, the A0 sign-off with its views, own checks, scan flush and
  four-state reset, and every B0 stage and B0's sign-off have not run in
  this record.
- Skew (69.4 ps against 72), the worst tree pin (76.9 ps against 77) and
  the ray store (+13.1 ps against +14) pass the gate with little room; the
  ECO's clock edits and the final own checks will show where they end.
- The tree stage's last slew pass runs once and leaves the clones' input
  nets untimed, as the global-route stage did before I-15 was mended; the
  global-route stage mended them here, so the tree stage is not changed.
- The B0 change cap in ``signoff/rnc_b0.limits.toml`` (5,001) is 4% of
  R17's final database and waits for R19's final cell count.
- Synthesis gave 111,443 cells against 113,323 for the RTL before 378aa38.
  The difference is spread over the cell types and was not traced.
