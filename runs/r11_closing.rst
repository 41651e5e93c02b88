R11: closing run from a clean checkout
======================================

R11 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh worktree of commit
60bf62e, with an empty build folder, on 12 threads for the routers and 8
for the other stages. The worktree was moved to commit 87e0d04 during
global route, before the ECO stage ran; the commits between change only the
ECO and B0 routes (``flow/route_retry.tcl``), a bench run, the sign-off
configuration's bench list and documents, so every stage up to detailed
route and extraction ran on the inputs of 60bf62e. This first pass ended
in SIGNOFF FAIL on one check, and the ECO stage was fixed (section 4). The
second pass resumed ``make signoff`` from the ECO stage on commit e74ae7e.
The first pass's picture is ``r11_pass1_final.png``.

1 Changes against R10
---------------------

R10 ran on the R09 placement and its grid. R11 is the first full run with
three changes made after R10:

- The power grid's M1 to M2 rail cuts every 0.144 um (run R10 record,
  section 4). The placer reads the grid's blockages, so R11's placement is
  not R09's: the clock stage put 377 delay buffers on early units where
  R10 put 221.
- The macro clock branches: after the balance of late branches, every
  branch more than 10.5 ps early gets up to two BUFx4 (SLVT) delay cells,
  cut to its macro's launch slack, and a chained branch whose tap lies over
  90 um away has its first delay cell moved halfway up (specification,
  section 8.1). It came from the trials below.
- The scan ports' outside delay in shift mode is the specification's 5 ns
  (section 10.1), where the SDC had 2.5 ns.

2 Trials of the macro branch fix
--------------------------------

Each trial ran the clock-tree stage on the R09 placement and was judged by
the macro offsets against the register mean at SS and the input slew of
the macro buffers, both on placement parasitics. The trials are listed
below.

=====  ========================================================  ===============  ==============
Trial  Change against R10                                        Offsets at SS    Worst slew
=====  ========================================================  ===============  ==============
p14    none (R10's choice: taps within 120 um, balance 150 um)   -28.5 to +9.0    134.8 ps
p13    taps and balance within 90 um, early branches delayed      -9.2 to +17.7   58.9 ps
p15    R10 reach, early delayed, every branch over 90 um split   -11.5 to +25.5   74.7 ps
       by moving its first cell (the macro buffer if unchained)
p17    p15's split before the balance, balance within 90 um      -10.2 to +15.1   89.2 ps
p19    R10 reach, early delayed, only chained branches split      -8.5 to +10.5   134.8 ps
=====  ========================================================  ===============  ==============

A macro buffer moved up its branch drives half the wire and the macro pin
itself, and made its macro 10 to 25 ps later (p15). Shorter reach left late
branches with no earlier tap (p13, the ray store at +17.7 ps). p19 was
chosen: it keeps R10's unchained branches, which all routed under 120 ps in
R10, and splits the one long branch that failed there (117.7 to 53.3 ps in
the estimate). Its weakness, unchained branches still bounded only by the
reach, is design review row C-08, and it is what failed in this run.

3 First pass
------------

The sign-off's verdict was SIGNOFF FAIL on the electrical check alone:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 749 s
           fail slew/func/SS: 2 pins over; worst macro_clock_buffer_0/A 0.1238 ns (at most 0.12),
                              macro_clock_buffer_1/A 0.1236 ns (at most 0.12)
   SIGNOFF FAIL rnc (not signed off): 26 passed; failed: electrical; not applicable: lock,
     frozen, antenna, rebuilt, levels, faults, record

The own clock check failed on the skew at SS and on the same two pins:

.. code-block:: text

   PASS  insertion/core_clk   348.4 ps  <= 350 ps   14748 sinks, latest result.g_bank[1].g_row[3].record[49]
   FAIL  skew/core_clk         85.2 ps  <= 80 ps    earliest fetch.cache.line_q[85]
   FAIL  clock_slew/core_clk  123.8 ps  <= 120 ps   2 of 19397 pins over, worst macro_clock_buffer_0/A

The two pins are the unchained branches of the bank 0 data macros, fed
from one level-4 tap; R10 routed the same branches under the limit, on
another placement. Only 9 sinks lay more than 80 ps before the latest at
SS: line and window registers behind two clock gates, whose chains the
clock stage had cut to their launch slack on placement parasitics. At FF
the skew was 79.9 ps. Every macro stood within 13 ps of the register mean
at both corners (-12.9 to +9.2 ps at SS), where R10 had three over 15 ps.

The ECO stage's router stopped once on a pin without access (DRT-1231, on
a window register's D pin) and routed again with that net's wires removed,
but it ended at 62 markers, 34 of them against the rails, that 60 more
iterations did not clear. The stage then tested only that every net was
routed. The sign-off's routing and drc checks passed (the deck runs on a
sample of windows).

4 Fixes in the ECO stage
------------------------

Three fixes went into the ECO stage, which works on the extracted route:

- A macro clock buffer whose input slews over 110 ps gets a repeater
  (BUFx8, SLVT) halfway between its tap and itself. Timing repair leaves
  clock nets alone, so nothing else repairs them.
- A clock gate or leaf buffer whose earliest sink lies more than 78 ps
  before the latest register or macro clock pin gets one BUFx4 (SLVT) delay
  cell, where the launch slack of its registers keeps 10 ps over the
  21 ps. On the first pass's database and extraction this takes 11 gates
  (earliest sinks 263.1 to 269.4 ps against 348.4 ps), none held by slack.
- The ECO and B0 routes rip up and route again the signal nets of any
  markers left, as they already did for a pin without access, up to three
  times. On a copy of the first pass's ECO database this took the 62
  markers to 0 in one round.

The second pass's ECO stage first stopped with EST-0104 in the slew repair,
because the clock edits bypass the resizer; the stage now sets up the
parasitics again after them, and the pass was started once more. Its log
gave these lines:

.. code-block:: text

   macro branch macro_clock_buffer_0: input slew 123.6 ps from clkbuf_4_14__f_core_clk, repeater at (201.9, 143.2) um
   macro branch macro_clock_buffer_1: input slew 118.5 ps from clkbuf_4_14__f_core_clk, repeater at (209.4, 143.2) um
   macro clock repeaters: 2
   early unit gate_clone_140 at 262.8 ps, latest sink 348.1 ps: one delay cell
   ECO clock delay cells: 17
   [INFO RSZ-0032] Inserted 250 hold buffers.
   nets to reroute: 538
   [ERROR DRT-1231] Pin fetch.window.step_entry\[14\]$_DFFE_PP_/D does not have access point
   route attempt 1 stopped at fetch.window.step_entry\[14\]$_DFFE_PP_/D

The router stopped on the same pin as in the first pass. The second
attempt removes that net's wires inside an incremental global route, and
it started from 23,114 violations (40,454 after its first iteration), where
the first pass's second attempt, without the global-route calls, started
from 488. It took 56 minutes and ended at 68 markers, 34 of them against
the rails, as the first pass did at 62:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 68.
   route attempt 2 ended with markers on 47 signal nets
   route attempt 2: wires of 47 nets removed
   [INFO DRT-0199]   Number of violations = 207.

The third attempt started from 207 violations and ended at the same 68
markers on the same 47 nets, so the rip-up inside the ECO's session does
not clear them, while the same rip-up took a copy of the first pass's
database from 62 markers to 0 in a session of its own that read the
database fresh. The fourth and last attempt was routing when the session's
time ran out, so the second pass has no final database, sign-off or own
checks. The ECO stage now writes its database with the markers it leaves,
and a stage of its own (``flow/eco_markers.tcl``, between the ECO and the
final stage) routes their nets again, as the copy of the first pass's
database was. That stage has not yet run in the chain.

5 Figures
---------

The figures of the first pass against R09 and R10 are listed below.

==========================================  ============  ============  ============
Figure                                      R09           R10           R11 pass 1
==========================================  ============  ============  ============
sign-off verdict                            FAIL          FAIL          FAIL
setup WNS at SS (sign-off)                  -27.4 ps      +3.7 ps       +6.0 ps
hold WNS at FF (sign-off)                   +3.9 ps       +7.1 ps       +10.0 ps
clock insertion at SS                       348.2 ps      348.0 ps      348.4 ps
clock skew at SS / FF                       93.4 / 83.3   79.3 / 74.3   85.2 / 79.9
macro offsets, worst at SS                  +16.2 ps      -20.8 ps      -12.9 ps
clock-tree slew, worst at SS                103.6 ps      142.2 ps      123.8 ps
placed cells                                126,448       126,678       127,131
SLVT share                                  16.83%        16.99%        16.99%
hold-buffer area                            3.03%         3.02%         3.11%
IR drop, worst rail                         -             2.25%         2.26%
power (estimate)                            -             113.8 mW      114.5 mW
detailed-route peak memory                  45.0 GB       45.3 GB       37.7 GB
==========================================  ============  ============  ============

The detailed route's peak fell by 7.6 GB with the sparser rail cuts, as the
probes of the R10 record predicted. The stage times of the first pass are
listed below (seconds).

==============  ======  ==============  ======  ==============  ======
Stage           Time    Stage           Time    Stage           Time
==============  ======  ==============  ======  ==============  ======
synthesis       415     global place    2491    detailed route  2621
floorplan       60      scan stitch     120     extraction      88
power grid      46      clock tree      777     ECO             2947
scan replace    17      global route    4099    final, GDS      237
sign-off        2399
==============  ======  ==============  ======  ==============  ======

6 Not checked
-------------

- The second pass past the ECO's third route attempt: its final database,
  sign-off, own checks, scan flush and four-state reset, and the B0 stage.
  Whether the repeaters close the slew limit and the delay cells the skew
  limit on the route is therefore not known.

- The first pass's scan flush, four-state reset, B0 precheck and B0
  stage: the run was stopped after the own clock and cell checks, to
  resume from the ECO stage.
- The ECO's rip-up of marker nets was tried on a copy of the database, not
  in the ECO's own session as the stage now runs it.
