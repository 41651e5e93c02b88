B0 on R14: timing ECO of the signed-off A0 database
===================================================

This is B0 on R14's final A0 database, which passed its sign-off (R14
record, section 4), with the B0 constraints: hold uncertainty 10 ps, data
nets at 80 ps, clock nets at A0's 120 ps. The repair, route, marker and
extraction stages ran once, with ``make b0`` in the worktree of run R14
(flow of commit c3a1844). The swap stage then ran five times on the same
route database, as sections 3 and 4 describe. The database of record is
the fifth: the swap stage of commit bcb70f4 with the B0 figures of commit
cb3e042, followed by the final stage, GDS, views and sign-off, run with
``make`` in a worktree of cb3e042 whose build folder held copies of the
first four stages' databases. The change cap is taken from R14's 127,035
standard cells (5,081).

1 Cause and change
------------------

B0 on R13 repaired data nets to 76 ps and setup on A0's extraction, then
removed every signal wire and routed the design again with the tree's
wires kept. The full route changed the wires of nets that the repair had
not touched. Timed again on the route's own extraction, 31 data nets lay
between 80 and 94.5 ps, and setup had gone from +1.4 to -2.0 ps at SS
(record of B0 on R13, section 2).

The swap stage (``flow/b0_vt.tcl``) reads that extraction and mends what
is left by swaps between threshold flavours: each data net over 79 ps gets
a driver one flavour faster, at most twice, and paths under 1 ps of setup
or hold are mended by swaps. A swap changes only the threshold implant
layer of the cell, so no wire changes and no route follows. A net whose
driver is already SLVT stays over and is listed; the final stage lets only
the listed nets through, to the sign-off and the own slew check, which
fail on them.

2 Stages
--------

The stages of the database of record are listed below with their wall
times and peaks. The route ran alone.

=================  ========  ========  =============================================
Stage              Time      Peak      Result
=================  ========  ========  =============================================
repair             443 s     6.5 GB    1,311 added, 127 resized, 50 moved: 1,488
                                       of 5,081; 2,449 nets to reroute
route              3,313 s   38.1 GB   full route, 1,907 clock nets kept, 0 markers
markers            52 s      1.8 GB    nothing to do
extraction         108 s     2.1 GB
swaps              282 s     3.9 GB    35 swaps on 34 cells, 1,522 of 5,081
final              332 s     4.5 GB    3 listed nets left over, database written
GDS                33 s      1.1 GB
sign-off           2,795 s   14.2 GB   SIGNOFF OPEN, beside a release run
=================  ========  ========  =============================================

The repair started from hold +0.5 ps at FF under 10 ps of uncertainty (A0
closes +5.5 ps under 5 ps), so it needed 16 hold buffers; most of its other
changes are the 1,292 slew buffers on 859 nets. The figures of each step,
on A0's extraction with placement estimates for changed nets (repair), on
the route's extraction (route), and on the final extraction (final), are
listed below. The A0 and repair columns were read by the repair stage,
with the B0 figures before commit cb3e042, which read only the falling
slew of a port (section 4).

==========================  ==========  ==========  ==========  ==========
Figure                      A0 final    repair      route       final
==========================  ==========  ==========  ==========  ==========
setup WNS at SS             +5.2 ps     +2.0 ps     -0.1 ps     +2.1 ps
hold WNS at FF (10 ps)      +0.5 ps     +3.2 ps     +3.7 ps     +3.7 ps
hold WNS at SS (10 ps)      +14.8 ps    +16.8 ps    +17.9 ps    +17.9 ps
data nets over 80 ps        353         0           34          3
worst data-net slew         110.0 ps    78.5 ps     98.5 ps     82.7 ps
==========================  ==========  ==========  ==========  ==========

As on R13, the full route moved nets that the repair had left under 76 ps
to over 80 ps, and the same ones: ``net22431`` and ``net22444`` (BUFx2
drivers of long wires, 94.1 and 94.6 ps), ``result.bank_data[179]`` (82.2
ps) and the inverters ``_098745_`` and ``_098746_``. Five ``miss_addr``
output ports and ``ray_ready`` lay between 81.5 and 98.5 ps. The swap
stage took 31 of the 34 nets under 79 ps, three of them by swaps on
register drivers, and left three whose drivers were SLVT already:

.. code-block:: text

   before: setup -0.1 ps at SS, hold 3.7 ps, 34 data nets over 80 ps
   output1101      BUFx4f_ASAP7_75t_R -> BUFx4f_ASAP7_75t_L, net miss_addr[2] 98.5 ps
   output1101      BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_SL, net miss_addr[2] 84.9 ps
   output1094      BUFx5_ASAP7_75t_R -> BUFx5_ASAP7_75t_L, net miss_addr[1] 89.2 ps
   _114874_        AO22x1_ASAP7_75t_L -> AO22x1_ASAP7_75t_SL, setup -0.1 ps at tester.g_axis[1].transform.sum_magnitude_q[27]$_DFF_P_/D
   changes: 1488 from the repair, 34 resized here, 1522 of 5081
   after: setup 2.1 ps at SS, hold 3.7 ps, 3 data nets over 80 ps, 35 cells swapped
   over: net22431                                           82.2 ps
   over: net22444                                           82.7 ps
   over: result.bank_data[179]                              82.2 ps

.. figure:: b0_r14_final.png

   Final layout of B0 on R14 (macros blue, standard cells green, hold
   buffers orange, clock cells black, pins red).

3 Resizes that could not be routed
----------------------------------

The first form of the swap stage (commit c3a1844) gave an SLVT driver that
still missed the next size of its function at 76 ps, and routed the nets
on its pins again. It resized ``place22431`` and ``place22444`` (BUFx2 to
BUFx3) and ``_102374_`` (AO221x1 to AO221x2, in the result bank's dense
rows at (50.2, 20.3) um). Every route after these resizes stopped with the
same 32 markers, held from the fourth iteration to the 64th.

==========================================================  ========  ========  =======
Try                                                         Time      Peak      Markers
==========================================================  ========  ========  =======
all ten nets on the resized cells' pins (c3a1844)           2,633 s   42.1 GB   32
the three output nets, whose pin shapes changed (e028b50)   4,232 s   42.3 GB   32
then the 18 nets of those markers, wires removed (e028b50)  (same)    (same)    32
the three output nets, the 28 swapped cells back at their   2,680 s   40.7 GB   187
route-stage masters for the router (worktree only)
==========================================================  ========  ========  =======

The second try left the input nets' wires in place, since the input pins of
both resized masters have the same shapes as before, and the markers still
lay on those input nets. Three of the 32 markers were metal spacing between
a rail and the pin of a BUFx16f_SL clock buffer (``clkbuf_0_core_clk_regs``,
``clkbuf_2_0__f_cfg_clk``, ``wire33275``), far from every changed cell. The
markers therefore follow from the changed masters and the router's pin
access, not from the nets routed. Putting the swapped cells back to their
earlier masters for the router made it worse, with markers on their own
nets. Each try also stopped once at DRT-1231 on the scan-enable pin of
``stack_unit.g_row[3].g_level[7].key[19]``, as every incremental route on
this placement has. The swap stage now resizes nothing (commit bcb70f4),
and the three nets stay over, listed.

4 Port slews
------------

The first run of the swap stage with swaps only (commit bcb70f4) reached
the sign-off, which reported five ``miss_addr`` ports over 80 ps at SS (81.5 to
89.2 ps) that the stage and the own slew check had not seen. Both read a
pin's slew with the ``slew_max`` property, which for a port gives the
falling slew alone:

.. code-block:: text

   slew_max=78.192642 slew_max_rise=89.151459 slew_max_fall=78.192642
   miss_addr[1]                           80.00   89.15   -9.15 (VIOLATED)

The B0 figures, the own B0 slew check and the B0 precheck now read both
edges (commit cb3e042). Run on that final database, the own check then
failed on eight nets (the three listed and five ports), as the
sign-off did. The next run of the swap stage, with the corrected figures,
swapped the six port drivers as well and left only the three listed nets.

5 Sign-off and own checks
-------------------------

The B0 sign-off of the database of record (``make signoff_b0`` with
``SIGNOFF_FLAGS=--record``) ended in SIGNOFF OPEN. Twenty-seven checks
passed, and the electrical check is open on its six slew items, which
``signoff/pending`` holds as a tool row:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 578 s
   OPEN  electrical   7 of 13 items passed, 766 s
         fail slew/func/SS: 27 pins over; worst clkbuf_leaf_80_core_clk/A 0.1052 ns (at most 0.08), ...
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN rnc_b0 (not signed off): 27 passed; open: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

At SS, 22 of the 27 pins are clock pins of the frozen tree (buffer inputs,
a clock-gate clock pin and a macro clock buffer, up to 105.2 ps against the
tree's 120 ps), and five are pins of the three listed data nets (82.0 to
82.7 ps). At TT and FF every pin over is a clock pin. The tool row was tried
again on this database, as the pending list says: the check still holds
clock pins to 80 ps, and an OpenSTA session on the same database with
120 ps on the design, 80 ps on data paths and 120 ps on clock paths held
clock-buffer and clock-gate clock pins to 80 ps too. The row also names
the three data nets, which are misses of the design. The other figures of
the sign-off are listed below.

==================================  =================================================
Item                                B0 on R14
==================================  =================================================
frozen (ports, pins, pin order,     0 changes in each, with three registers swapped
outline, clock tree, logic)         in threshold flavour
equiv                               equivalent to the A0 final netlist
changed cells (goals)               1,520 of 5,081 (the stage's own count: 1,522)
setup at SS                         +2.1 ps
hold at FF, 10 ps uncertainty       +3.7 ps
clock-pin slew at TT                43.5 ps (A0: 42.3 ps)
port registers against the mean     27.6 ps at FF (bar 58.8 ps)
static IR drop                      2.21% (VDD), 2.26% (VSS)
power                               113.8 mW (estimate)
==================================  =================================================

The difference of two between the stage's count and the sign-off's was not
traced. A release run (``signoff run --release``) on the swaps-only
database before the port fix ended in SIGNOFF FAIL, with 28 checks passed
and the electrical check failed (2,837 s), as the release bars allow no
open item. The release run on the database of record ended in SIGNOFF FAIL with
27 checks passed, the recorded figures compared (24 of 24), and two
checks failed: the electrical check, and the rtl check, which had passed 7
of 7 in the ``--record`` run on the same database:

.. code-block:: text

   FAIL  rtl          3 of 6 items passed, 3261 s
         fail outputs: 5 of 127 outputs differ from the RTL: res_data[0], res_data[1], ...
         fail registers: 2198 of 14952 registers' next states differ from the RTL: ...
         note: 487 registers of the RTL have no partner: result.entry[2500], ...
   SIGNOFF FAIL rnc_b0 (not signed off): 27 passed; failed: rtl, electrical; ...

The release run shared the machine with the own checks for its first 17
minutes and otherwise ran alone, with no route beside it. Why the rtl
check found no partner for 487 result-bank registers in one run and
matched them in the other was not traced, and the release run was not
repeated.

The own B0 checks (``make checks_b0``) on the database of record are
listed below.

=========================  ===============  ==========  ======
Check                      Figure           Bar         Result
=========================  ===============  ==========  ======
macro boxes                21 of 21 equal   A0's        pass
power-grid shapes          136,708 equal    A0's        pass
data-net slew, SS          82.7 ps, 3 nets  80 ps       fail
data-net slew, FF          74.4 ps          80 ps       pass
clock-net slew, SS / FF    105.2 / 101.8    120 ps      pass
SLVT share                 16.82%           32%         pass
hold-buffer area           3.11%            10%         pass
=========================  ===============  ==========  ======

The own checks of A0 (``scripts/run_checks.sh``) also ran on the B0
database and passed 128 of 128. Their clock figures in func mode are
insertion 343.5 ps at SS and 254.8 ps at FF, skew 76.7 and 66.4 ps, macro
offsets -11.9 to +10.7 ps at SS and -14.4 to +5.1 ps at FF, and tree slew
105.2 and 101.8 ps, against A0's 343.4, 254.7, 76.5, 66.4, -11.1 to +11.0,
-14.4 to +5.4, 104.2 and 101.0 ps. The three register swaps account for
the small shifts. Their B0 precheck counts the three listed nets as its
slew count, against a cap it passes; it is not a B0 bar.

6 Not checked
-------------

- The repair stage ran with the B0 figures before commit cb3e042. Its
  upsizing pass and its closing count read ports by their falling slew.
  ``make`` from a clean checkout runs it with the corrected figures, and
  that run was not made.
- The scan flush and four-state reset were not run on the B0 netlist; the
  sign-off's gate-level bench runs and its equivalence check to the A0
  netlist passed on it.
- The fault of the command that the B0 tool row describes (section 5) was
  not traced in its source.
