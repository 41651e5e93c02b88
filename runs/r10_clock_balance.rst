R10: clock tree balanced by delay chains, ECO stage in the chain
=================================================================

R10 rebuilt the design from the clock-tree stage on the placement of run R09
(RTL 4671bc7, with R09's synthesis, floorplan, scan and placement) by
``make signoff SIGNOFF_FLAGS=--record`` in a worktree of its own. The
clock-tree, global-route and detailed-route stages ran on commit 3ec2d57
with the fix of a later commit to the clock stage (clock_balance.tcl read
again before the macro balance), and the ECO stage twice stopped and was
fixed (section 5), so the stages from the ECO on ran on commit db5a1eb. The
R09 floorplan keeps the R09 power grid, not the sparser rail cuts of
section 4. The picture is ``r10_final.png``.

1 Cause
-------

R09 missed setup at SS by 27.4 ps on 13 tester endpoints, its clock skew was
93.4 ps at SS and 83.3 ps at FF against the 80 ps limit, and two tag macros
stood 16.2 and 15.5 ps after the register mean. The arrivals of every sink
by region and depth, read with ``scripts/clock_arrival.tcl`` on the R09
layout and SPEF, are in ``r09_clock_arrival.rst``. Every register has the
same depth (9 buffers, or 7 and a clock gate), so no branch has a level
that others lack. The spread comes from wire: the clock enters at the
southwest corner and reaches every sink through the root near the centre,
so the centre comes first (19 ps before the register mean at SS) and the
southwest corner last (20 ps after it). The latest sink of all is a result
register 12 um from the clock pin, reached through the root in 344 to
348 ps. The strip north of the data block, named in the specification as
the farthest, arrived 4 ps after the mean on average.

2 Trials on the R09 placement
-----------------------------

Each idea was tried at the clock-tree stage on the R09 placement, with
placement parasitics and before timing repair, and judged by the arrival
tables at SS and FF. The trials are listed below (spread over every register
and macro clock pin, and the latest arrival at SS).

=====  ======================================================  =========  =========  ========
Trial  Change against R09                                      SS spread  FF spread  SS max
=====  ======================================================  =========  =========  ========
p0     none (R09's tree and macro branches)                    87.9 ps    78.5 ps    370.6 ps
p4     early units to later taps, late ones to earlier taps    114.3 ps   96.1 ps    400.0 ps
p6     late last-level drivers split in two, early chains      82.3 ps    77.9 ps    384.6 ps
p8     late last-level drivers to earlier taps, early chains   87.3 ps    85.2 ps    387.0 ps
p5     chains on units over 25 ps early, 18 ps a stage         68.3 ps    63.6 ps    370.6 ps
p11    p5 with the trunk buffers as BUFx16f                    70.8 ps    63.1 ps    364.8 ps
p12    p11, 21 ps a stage, chains cut to the launch slack      74.4 ps    66.1 ps    368.5 ps
=====  ======================================================  =========  =========  ========

Every change that made the late southwest corner earlier made it later
instead. Moving a driver to an earlier tap, or splitting it, loads the taps
above the corner, and those taps drive every other sink there. The tree
builder's level-4 buffer of that corner already drives 20 leaf buffers. Only
delaying the early units helped, and it leaves the insertion where the
corner puts it. The trunk buffers, sized up, took 6 ps off it at SS.

3 Fix
-----

The clock stage now sizes the three trunk buffers up to BUFx16f and gives
every early clock gate and leaf buffer a chain of BUFx4 (specification,
section 8.1). The clock plan change was checked before the run against the requirements
and the specification (design review rows C-01 to C-07). The check found
that one BUFx4 stage is 21 ps at SS, not 18 ps, so the first chains
overshot, and that the chains delayed 93 line-register flops, whose paths
into the tester and the stack then missed setup before repair (worst
``line_q[23]`` path from +23.1 to -25.5 ps). Both were fixed before the run:
21 ps a stage, and every chain cut to the worst setup slack of the paths
that its registers launch, less 10 ps, read before repair. On the R10
clock tree 221 buffers stand in chains, and 76 of the 424 line-register
flops sit behind one or two of them, within that slack.

4 Detailed-route memory
-----------------------

The detailed route took 45 GB in runs R07 to R09 and in the ECO trial on
R08, on 4 threads as on 12. Probes on the R09 global-routed database, read
from the router's own step lines, are listed below (memory at 10 and 20% of
the first iteration, size-7 workers unless noted).

=====================================================  ========  ========
Probe                                                  10%       20%
=====================================================  ========  ========
as R09, 8 threads                                      15.9 GB   27.7 GB
2 threads                                              14.7 GB   -
glibc arenas and trim limited                          15.9 GB   -
follow-pin V1 cuts removed (copy, not a legal grid)    10.2 GB   16.7 GB
follow-pin V1 cuts every 0.144 um                      11.6 GB   19.4 GB
single-step routing, worker size 14                    9.5 GB    15.1 GB
=====================================================  ========  ========

The router keeps every worker of a batch until the batch ends, at about
30 MB each, and a batch is a quarter of the die (1,008 workers in the
first iteration, up to 1,024), so the memory follows the die and not the
thread count. Limited arenas gave the same memory and ran 2.7 times slower,
so it is live data, not fragmentation. The 4.4 million V1 cuts that join
the M1 and M2 rails every 36 nm took 40 to 45% of each worker's memory.
The grid now places them every 0.144 um. On the R09 layout with its grid
rebuilt this way, the static drop moved from 15.4 to 15.4 mV on VDD and
from 15.7 to 15.8 mV on VSS. R10 kept the R09 floorplan, so its own route
still peaked at 44.3 GB. The new grid's peak has not been measured in a
full route; the probes suggest about 32 GB. The worker size is a hidden
option of the router and was not taken.

5 ECO stage
-----------

The ECO stage now runs in the chain between the detailed route and the
final stage. It stopped twice in R10 before it worked, and each stop was
fixed at its cause.

* Setup repair stopped at ``RSZ-0074`` (no tree from global routes for a
  routed net), because the repaired nets had no estimate beside the read
  parasitics. The stage now estimates every net from placement first and
  reads the extracted parasitics over the estimates, as the B0 stage does.
* With that fixed, the ECO's detailed route found 1.9 million violations
  at 30% of its first iteration and 3.0 million at 60%, with 12 GB in
  swap. The stage had extracted the parasitics in its own session, and the
  extraction drops the router's patches from the wires in memory (the final
  stage writes its database before extracting for the same reason). The
  trial on the R08 database, which read its parasitics from a file, had
  101 violations at 30%. Extraction is now a stage of its own
  (``flow/extract.tcl``), and the ECO's route found 174 at 30%.

On the extracted R10 route, before the ECO, setup at SS was -32.6 ps on 30
endpoints (the stage's own report) and hold at FF +0.7 ps against the
10 ps B0 margin. The stage resized 62 cells (16 up, 46 to a faster Vt),
swapped the pins of 7, cloned 1 and added 190 hold buffers, and found +5.2
ps setup and +10.0 ps hold before the route. It rerouted 474 nets to 0
violations in 24.6 minutes with a peak of 47,734,516 KB, above the full
route's 45,345,364 KB, because the timing data stays loaded beside the
router. It needed 12 GB of swap beside the sign-off's helpers; with the
sparser rail cuts it should fit in memory, which is not yet measured.

6 Result
--------

The sign-off of the R10 layout gave the verdict below. The slack check
fails only on the R09 pending row for setup, under which nothing fails any
more.

.. code-block:: text

   SIGNOFF FAIL rnc (not signed off): 25 passed; failed: slack, electrical;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail slew/func/SS: 1 pins over; worst macro_clock_buffer_6/A 0.1422 ns
     (at most 0.12)
   fail pending/setup/func/SS: nothing fails under the pending row
     rnc:slack:setup/func/SS: remove the row
   setup/func/SS  0.003743 ns, tester.g_member[1].g_axis[1].plane.
     exit_operand_truncated[5]$_DFF_P_/QN to ...exit_exponent[8]$_DFF_P_/D
   hold/func/FF   0.007141 ns, fetch.window.iss_line[8]$_DFFE_PP_/QN to
     fetch.window.g_line[2].value[8]$_DFF_P_/SI
   clocks slew/func/TT  52.577 ps (at most 60); 0 of 14765 pins over
   drop/VDD  2.1973 %, drop/VSS  2.2491 % (at most 3)

The pending list was then rewritten for R10, and a rerun of the slack and
electrical checks on the same layout (``--only slack,electrical``) gave
``SIGNOFF PARTIAL``: slack passed and electrical stayed open on its row.

The figures against R09 are listed below (sign-off, and the own checks on
the extracted layout).

==========================================  =============  =============
Item                                        R09            R10
==========================================  =============  =============
setup at SS, func                           -27.4 ps       +3.7 ps
hold at FF, func and shift                  +3.9 ps        +7.1 ps
clock insertion at SS                       348.2 ps       348.0 ps
skew, registers and macros, SS              93.4 ps        79.3 ps
skew, registers and macros, FF              83.3 ps        74.3 ps
macro clock pins over 15 ps                 2, +16.2 ps    3, -20.8 ps
clock-tree slew, worst pin (SDC 120 ps)     103.6 ps       142.2 ps
clock-pin slew at TT (60 ps)                41.8 ps        52.6 ps
hold buffers, share of cell area            3.03%          3.02%
SLVT share of cells                         16.83%         16.99%
B0 precheck, changes against 5,057          423            389
static drop, VDD and VSS                    2.20%, 2.25%   2.20%, 2.25%
==========================================  =============  =============

Setup at SS closes with the ECO stage; before it the same tester path was
-32.6 ps on the extracted route, so the chains alone did not close it. The
skew meets the limit by 0.7 ps at SS, not the 70 ps aimed at. The spread
grew from the estimate (75.1 ps at the clock-tree stage) to the route as in
R09. The scan flush loaded and unloaded all 8 chains (shift 1,195 s), and
the four-state reset passed on the final netlist.

7 Open
------

* One clock pin over the SDC's 120 ps tree limit: the input of the BUFx8
  of tag bank 0 way 2, which the macro balance fed from a level-2 tap at
  (50.7, 97.7), 148 um away, inside its 150 um reach. R09's balance had no
  such move. The reach of that step should be bounded by the wire that the
  120 ps limit allows, or the branch buffered.
* Three macro clock pins more than 15 ps early: tag bank 0 ways 0 and 3
  and stack level 6 (-20.8, -17.0 at FF, -18.3 ps). The macro branches are
  chosen on placement parasitics after the chains, and the route moved the
  registers' mean by a different amount than these branches.
* The insertion keeps 2.0 ps against its limit. The specification's budget
  is now the limit (section 8.3).
* Not checked here: the R10 layout was not rebuilt from a clean checkout,
  and the grid committed after it has not been through a route.
