R18: A0 on a fixed netlist order
================================

R18 builds A0 from synthesis on the RTL of commit af300b6 with the flow of
commit 2a159f5, whose databases repeat from run to run. A clean build of
commit 53f23d3 on two other machines had stopped at the gate before the
detailed route, where R17 had passed it on the same committed files, so
``make signoff`` made no sign-off and the figures of R17 and B0 on R17
could not be built again. R18 ran with ``make final`` in a worktree with an
empty build folder, at the pinned thread counts; a second build of the same
commits, in a folder of its own, ran beside it to the gate to show that
each stage repeats.

1 Cause
-------

Two syntheses of the RTL, started one after the other on this machine,
wrote netlists with the same lines in another order:

.. code-block:: text

   md5 1_2_yosys.v        202ed8eb...   e362cab7...
   md5 sorted lines       59712fbb...   59712fbb...
   lines that differ      5,256 of 773,977, all pin lines of numbered BUFx2 cells

Yosys's pass-through buffers (insbuf) take their numbers in an order that
changes between runs, so a numbered cell drives another net in each run.
The placer takes the cells in file order, so each build placed, clocked
and routed another design. The clean build of 53f23d3 read at the gate:

.. code-block:: text

   FAIL  skew/core_clk                             73.4 ps  <= 72 ps   earliest c4_ray[75]$_DFF_P_/CLK
   FAIL  macro_offset/g_stack[6].stack.macro      +14.0 ps  -20 to +14 ps arrival 325.3 ps
   FAIL  clock_slew/core_clk                      107.1 ps  <= 77 ps   6 of 18572 pins over, worst clkbuf_route_slew_3/A

The third miss is a fault of the global-route stage as well. Its tree-slew
repair ran once and was not timed again, and a clone hangs on its
driver's input net, whose load and wire it adds to; the pin over the limit
was a clone's own input.

2 Fixes
-------

Commit 9fa5eda puts the synthesized netlist in a fixed order before its
database is made (``scripts/canonical_netlist.py``): the numbered cells of
each master take the sorted list of their pin lists, in file order. Cells
of one master compute the same function, so this renames instances and
changes no logic; the sorted lines stay those of the synthesis. Four
syntheses (two of them in this record's build folders) gave one file,
and the two databases of this run were byte-equal.

The same commit repeats the global-route tree-slew repair, up to four
passes, each on new global routes, until a pass edits nothing, and lists
the pins still over for the gate.

With the netlist order fixed, the two builds stayed byte-equal through
floorplan, global placement, detailed placement and scan stitching, and
the tree stage then differed in one line of its log:

.. code-block:: text

   [INFO DPL-0020] Mirrored 51098 instances          (R18)
   [INFO DPL-0020] Mirrored 51097 instances          (second build)

Every repair before it read the same. The mirroring of the detail-place
stage, which runs in a session that reads its database and makes no cell,
had given byte-equal databases. Commit 2a159f5 moves the tree stage's
mirroring to the start of the global-route stage, in such a session, and
both builds ran the tree stage again.

3 Synthesis to the tree
-----------------------

The stages before the tree are listed below with their wall times; the
second build's times were within 3%.

=================  ========  ========  ==========================================
Stage              Time      Peak      Result
=================  ========  ========  ==========================================
synthesis          407 s     0.9 GB    113,302 cells, as in R17
floorplan to scan  136 s     1.3 GB    core 280.42 x 215.73 um, 52.0% at floorplan
global placement   2,615 s   1.9 GB    beside the second build's (R17: 3,365 s)
detailed place     29 s      1.1 GB
scan stitch        113 s     1.8 GB
tree stage         1,000 s   2.9 GB    setup -0.5 ps at SS, hold +4.1 ps at FF,
                                       2,017 hold buffers for 2,890 endpoints
=================  ========  ========  ==========================================

Both builds' databases, compared byte for byte, were equal at every stage
in this table, the tree stage's of commit 2a159f5 included.

The tree stage moved no late macro, took out two of the tree builder's
delay buffers and put a BUFx16f at the core_clk port at its last slew
pass. Its macro report put every macro within -9.2 to +7.8 ps of the
register mean (311.8 ps). The own checks on the tree stage's database
(``make checks_cts``, placement estimate) passed 188 of 188 items:

================================  ===========================  ===========================
Figure (own checks, func)         R17 third tree               R18 tree
================================  ===========================  ===========================
insertion SS / TT / FF            341.0 / - / 243.5 ps         344.0 / 279.2 / 247.7 ps
skew SS / TT / FF                 66.0 / - / 48.5 ps           57.6 / 49.3 / 46.8 ps
macro offsets SS                  -9.9 to +3.9 ps              -10.4 to +6.5 ps
tree slew, worst SS               67.8 ps                      70.9 ps
SLVT share, hold-buffer area      18.27%, 1.73%                18.31%, 1.55%
utilization at floorplan          52.39%                       52.39%
================================  ===========================  ===========================

4 Global route, macro stage and gate
------------------------------------

The global-route stage (4,035 s, 4.8 GB) first mirrored 51,097 cells in
its fresh session, the same count in both builds, and routed with no
overflow (1,136,432 um, 21.7% of the resources, M2 at 40.1%). Its setup
repair took 89 endpoints to +5.2 ps at SS, and its hold repair put in
1,845 and then 65 hold buffers. The tree-slew repair ended in its second
pass:

.. code-block:: text

   tree slew: clkbuf_route_slew_0 (clone of clkbuf_4_2__f_core_clk, BUFx16f_ASAP7_75t_SL) at (25.8, 34.2) um, 32.5 um from it, for 7 pins of clknet_4_2__leaf_core_clk
   tree slew: clkbuf_route_slew_1 (clone of clkbuf_5_30__f_core_clk_regs, BUFx16f_ASAP7_75t_SL) at (192.3, 183.2) um, 50.8 um from it, for 2 pins of clknet_5_30__leaf_core_clk_regs
   tree slew: clkbuf_route_slew_2 (clone of clkbuf_slew_6, BUFx16f_ASAP7_75t_SL) at (231.9, 113.8) um, 114.8 um from it, for 1 pins of clkbuf_slew_6_net
   tree slew pass 0 on global routes: 3 edits
   tree slew pass 1 on global routes: 0 edits

The macro stage (147 s) gave data bank 0's low half, 16.9 ps early, one
delay cell. Setup then read -14.1 ps at SS and hold -7.4 ps at FF on the
global routes (R17: +5.0 and +4.9 ps); the ECO after the detailed route
repairs both. The gate (200 s) passed at every corner. Its figures are
listed below against R17's gate and the clean build of 53f23d3, with the
calibrated offsets taken off the insertion.

=======================  ==========================  ==========================  ==========================
Figure (gate, func)      R17                         clean build of 53f23d3      R18
=======================  ==========================  ==========================  ==========================
insertion SS / TT / FF   329.2 / 267.3 / 239.2 ps    not reported                333.3 / 273.0 / 244.3 ps
skew SS / TT / FF        70.4 / 58.5 / 55.1 ps       73.4 ps at SS, miss         62.8 / 55.1 / 53.1 ps
macros, widest           -16.2 to +12.2 ps (FF)      +14.0 ps at SS, miss        -13.2 to +6.7 ps (FF)
tree slew, worst         73.2 ps (SS)                107.1 ps at SS, miss        75.0 ps (SS)
setup at SS              +5.0 ps                     not reported                -14.1 ps (floor -46.3)
=======================  ==========================  ==========================  ==========================

.. code-block:: text

   PASS  skew/core_clk          62.8 ps  <= 72 ps     earliest c4_ray[157]$_DFF_P_/CLK
   PASS  clock_slew/core_clk    75.0 ps  <= 77 ps     0 of 18524 pins over, worst clkbuf_slew_10/A
   PASS  setup at SS -14.1 ps (floor -46.3 ps)
   GATE PASS

The second build's global-route and macro-stage databases differ from
R18's in their bytes, while the two stages' logs, timing reports and route
guides, the DEF written from each macro-stage database and the two gate
reports are equal. What the differing bytes hold was not traced.

The picture below is R18's macro-stage database, the input of the
detailed route (``flow/final_boxes.tcl`` pointed at
``route/5_1_macros.odb``, and ``flow/layout_image.py``): macros blue,
standard cells green, hold buffers orange, clock cells black, pins red.

.. image:: r18_route.png

5 Detailed route, ECO and final
-------------------------------

The detailed route (12 threads, 2,806 s, 36.8 GB) ended with no marker
after eight iterations (39,597, 5,955, 4,516, 131, 5, 1, 1 and 0). On its
extraction setup read +2.7 ps at SS and hold -5.0 ps at FF. The ECO
(2,148 s, 41.8 GB) and the stages after it:

.. code-block:: text

   threshold swaps: 2 cells, setup 7.9 ps at SS, hold -5.0 ps
   macro delay cells: 3, setup 7.9 -> 7.9 ps, hold -5.0 -> -5.0 ps
   [INFO RSZ-0039] Resized 5 instances.
   [INFO RSZ-0038] Inserted 5 buffers in 8 nets.
   detailed route retries: 0
   markers left for the marker stage: 0
   threshold swaps: 124, hold at FF 2.652725 ps, setup at SS 7.904899 ps
   setup_wns_slow_ps 7.9
   hold_wns_fast_ps  2.7

==================  ========  ========  ==========================================
Stage               Time      Peak      Result
==================  ========  ========  ==========================================
detailed route      2,806 s   36.8 GB   0 markers after eight iterations
extraction          87 s      2.0 GB    setup +2.7 ps at SS, hold -5.0 ps at FF
ECO                 2,148 s   41.8 GB   2 swaps, 3 macro delay cells, 5 resizes,
                                        5 buffers, no retry, 0 markers
marker stage        53 s      1.8 GB    no route, database passed on
extraction          116 s     2.0 GB
threshold swaps     169 s     3.6 GB    124 cells to RVT, hold +2.7 ps at FF
final, GDS          275 s     4.4 GB    setup +7.9 ps at SS, hold +2.7 ps at FF
==================  ========  ========  ==========================================

The own checks on the final database and its extraction passed 188 of
188 items (``make checks``):

=================================  ===========================  ===========================
Figure (own checks, func)          R17 final                    R18 final
=================================  ===========================  ===========================
insertion SS / TT / FF             335.6 / 269.9 / 237.8 ps     341.4 / 276.4 / 244.0 ps
skew SS / TT / FF                  66.5 / 51.1 / 43.9 ps        64.9 / 53.4 / 48.4 ps
tree slew, worst SS / TT / FF      71.2 / 67.5 / 68.3 ps        70.7 / 61.4 / 59.7 ps
macro offsets SS                   -13.3 to +13.2 ps            -13.3 to +12.3 ps
macro offsets FF                   -11.6 to +12.1 ps            -10.7 to +11.3 ps
standard cells, final              125,032                      124,204
SLVT share, hold-buffer area       17.93%, 3.14%                17.92%, 2.78%
=================================  ===========================  ===========================

The B0 precheck counted 437 changes (435 nets slewing 80 to 120 ps, two
hold endpoints short at 10 ps) against 4,968, 4% of R18's 124,204 cells.

The picture below is R18's final layout (``make picture``): macros blue,
standard cells green, hold buffers orange, clock cells black, pins red.

.. image:: r18_final.png

6 Sign-off
----------

R18's final database was signed off by ``signoff run signoff/rnc.toml -j 6``
from a worktree of commit 0e003fb, outside the Makefile and beside the
placement of the next run, so the lock check had nothing to compare. It
ended in SIGNOFF FAIL with 25 checks passed, two failed and the goals check
open on its pending row.

::

    FAIL  electrical   11 of 13 items passed, 950 s
            fail slew/func/SS: 1 pins over; worst miss_addr[1] 0.1263 ns (at most 0.12)
    FAIL  rtl          3 of 6 items passed, 3363 s
            note: 484 registers of the RTL have no partner: result.entry[2500], ...
            note: 26 registers of the final netlist have no partner: _192211_, ...
    SIGNOFF FAIL rnc (not signed off): 25 passed; failed: rtl, electrical; open: goals

The transition miss is a port net. miss_addr[1] is driven by a BUFx4 in
LVT 53 um from its pin, and reads 126.3 ps at SS in the flow's own
extraction of every stage from the detailed route on, as in the sign-off.
The ECO's threshold swaps take only instance pins, and repair_design left
the net alone in a replay on the detailed route. The ECO now grows the
buffer of an output port over 108 ps (design review, I-16), which took
miss_addr[1] to 104.8 ps with a BUFx6f in SLVT in that replay.

The rtl check's unpaired result-bank registers are the fault listed for B0
in ``signoff/pending``. ``signoff run --only rtl`` on the same database,
beside the next run's placement, passed 7 of 7 items in 581 s, against 3 of
6 items in 3,363 s within the full run, so the check gave two verdicts on
one database. The unpaired registers are the result bank's records. The
check's RTL reader names them result.entry[N], after the array that the
records drive, while the netlist keeps result.g_bank[B].g_row[R].record[K],
so they can be paired only by structure.

The table gives the sign-off's figures of R18 against R17's.

=============================  ==============  ==============
Figure                         R17             R18
=============================  ==============  ==============
Setup at SS                    +16.9 ps        +7.9 ps
Hold at FF                     +4.0 ps         +2.7 ps
Cells after synthesis          113,302         113,302
Cell area                      17,594 um2      17,508 um2
Power (estimate)               113.3 mW        113.0 mW
Transition over 120 ps         none            miss_addr[1], 126.3 ps
=============================  ==============  ==============

7 Not run, and open
-------------------

- R18's views, scan flush and four-state reset, and every B0 stage, have
  not run. R18 is of the RTL before commit 378aa38, so it will not be
  signed off; the next A0 is built from the RTL of d0e18a3.
- The second build stopped at the gate; the stages after it were not
  run twice, so their repeatability is not shown. The router's result
  depends on its thread count, which the stages pin.
- The gate's setup at SS (-14.1 ps) and hold at FF (-7.4 ps) on the
  global routes are below R17's at the same point (+5.0 and +4.9 ps).
- The clean build of 53f23d3 was not run here; its three misses are taken
  from the output of that build. Which of them the repeated tree-slew
  repair alone would have mended is not known, since that build's
  netlist order cannot be made again.
- ``scripts/canonical_netlist.py`` orders only numbered cells, and only by
  their pin lines. A Yosys change that renumbers nets too would leave the
  netlist in another order; two syntheses compared by ``--check`` would
  show it.
