B0 on R14: timing ECO of the signed-off A0 database
===================================================

This is ``make b0`` in the worktree of run R14, on R14's final A0
database, which passed its sign-off (R14 record, section 4), with the B0
constraints: hold uncertainty 10 ps, data nets at 80 ps, clock nets at
A0's 120 ps. The flow is that of B0 on R13 with the swap stage
(``flow/b0_vt.tcl``, commit c3a1844) between the route and the final
stage, and the change cap taken from R14's 127,035 standard cells (5,081).

1 Cause and change
------------------

B0 on R13 repaired data nets to 76 ps and setup on A0's extraction, then
removed every signal wire and routed the design again with the tree's
wires kept. The full route changed the wires of nets that the repair had
not touched. Timed again on the route's own extraction, 31 data nets lay
between 80 and 94.5 ps, 29 of them nets that the repair had seen under
76 ps or had not changed, and setup had gone from +1.4 to -2.0 ps at SS
(record of B0 on R13, section 2).

The swap stage reads that extraction and mends what is left: each data net
over 79 ps gets a driver one threshold flavour faster, an SLVT driver that
still misses gets the next size of its function at 76 ps with only its
nets routed again, and paths under 1 ps of setup or hold are mended by
swaps. It counts its changes on top of the repair's against the same cap.
Tried on R13's B0 route up to its reroute, it took the 31 nets to none and
setup to +2.8 ps at SS with 33 swaps and 4 resizes (1,559 of 5,081
changes, the resized nets on their old wires).

2 Stages
--------

The stages of B0 on R14 are listed below with their wall times and peaks.
The route ran alone; the swap stage's reroute also ran alone.

=================  ========  ========  =============================================
Stage              Time      Peak      Result
=================  ========  ========  =============================================
repair             443 s     6.5 GB    1,311 added, 127 resized, 50 moved: 1,488
                                       of 5,081; 2,449 nets to reroute
route              3,313 s   38.1 GB   full route, 1,907 clock nets kept, 0 markers
markers            52 s      1.8 GB    nothing to do
extraction         108 s     2.1 GB
swaps and resizes  2,633 s   42.1 GB   30 swaps, 3 resizes, 1,519 of 5,081; its
                                       reroute stopped with 32 markers
=================  ========  ========  =============================================

The repair started from hold +0.5 ps at FF under 10 ps of uncertainty (A0
closes +5.5 ps under 5 ps), so it needed 16 hold buffers; most of its other
changes are the 1,292 slew buffers on 859 nets. The figures of each step,
on A0's extraction with placement estimates for changed nets (repair), on
the route's extraction (route), and on that extraction after the swaps with
the resized drivers on their old wires (swaps), are listed below.

==========================  ==========  ==========  ==========  ==========
Figure                      A0 final    repair      route       swaps
==========================  ==========  ==========  ==========  ==========
setup WNS at SS             +5.2 ps     +2.0 ps     -0.1 ps     +2.1 ps
hold WNS at FF (10 ps)      +0.5 ps     +3.2 ps     +3.7 ps     +3.7 ps
hold WNS at SS (10 ps)      +14.8 ps    +16.8 ps    +17.9 ps    +17.9 ps
data nets over 80 ps        353         0           30          0
worst data-net slew         110.0 ps    78.5 ps     94.6 ps     79.6 ps
==========================  ==========  ==========  ==========  ==========

As on R13, the full route moved nets that the repair had left under 76 ps
to over 80 ps, and the same ones: ``net22431`` and ``net22444`` (BUFx2
drivers of long wires, 94.1 and 94.6 ps), ``result.bank_data[179]`` (82.2
ps) and the inverters ``_098745_`` and ``_098746_``. The swap stage took 27
of the 30 nets under 79 ps by threshold swaps, three of them on register
drivers (``stack_unit.s14_bottom[1]``, ``tester.carry_stage[0][385]``,
``fetch.window.g_line[15].value[6]``), and resized the three SLVT drivers
that still missed:

.. code-block:: text

   before: setup -0.1 ps at SS, hold 3.7 ps, 30 data nets over 80 ps
   place22431      BUFx2_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL, net net22431 82.2 ps
   place22444      BUFx2_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL, net net22444 82.7 ps
   _102374_        AO221x1_ASAP7_75t_SL -> AO221x2_ASAP7_75t_SL, net result.bank_data[179] 82.2 ps
   _114874_        AO22x1_ASAP7_75t_L -> AO22x1_ASAP7_75t_SL, setup -0.1 ps at tester.g_axis[1].transform.sum_magnitude_q[27]$_DFF_P_/D
   changes: 1488 from the repair, 31 resized and 0 moved here, 1519 of 5081
   after: setup 2.1 ps at SS, hold 3.7 ps, 0 data nets over 80 ps, 30 cells swapped, 3 resized

3 Where it stopped
------------------

The reroute of the ten nets on the resized drivers' pins first stopped at
DRT-1231 on ``stack_unit.g_row[3].g_level[7].key[19]/SE``, an untouched
scan-enable pin, as every incremental route on this placement has. After
the retry it went from 91 markers to 32 by the fourth iteration and held 32
to the 64th, then the stage stopped:

.. code-block:: text

   Error: b0_vt.tcl, 429 32 routing markers remain, see .../route/5_5_vt_drc.rpt

Twenty-eight of the markers (end-of-line keep-out and spacing, and shorts)
lie on M2 and M3 within 5 um of ``_102374_``, the AO221x1 resized to
AO221x2 at (50.2, 20.3) um in the result bank's rows of AO cells, between
the nets on its pins (``net22868``, ``net28688``, ``_045301_``,
``net22864``) and their neighbours. One is a short on M2 at (243.3, 21.6)
um on ``_022074_``, the input net of the resized ``place22444``. Three are
metal spacing between a rail and a clock root net (``clknet_0_core_clk_regs``
against VSS, ``clknet_0_cfg_clk`` against VDD twice), wires that the stage
did not remove. The larger AO cell in that dense row left its input wires
no clean path. The database was not written, so B0 has no
final database, GDS, views, own checks or sign-off from this run, and the
B0 electrical check's tool row was not run again.

4 Next step
-----------

The nets that the full route lengthens are the same on R13 and R14, so they
can be repaired before the route: a tighter target in the repair stage for
a net whose A0 wire runs long for its driver, or a buffer in place of an
upsized AO cell. In the swap stage, a resize should be allowed only where
the larger cell's pins keep their access, or replaced by a swap of the
loads. Either way B0 needs a route and its sign-off, about 2.5 hours.

5 Not checked
-------------

- The swap stage changed three register masters by threshold swap. Whether
  the B0 sign-off's frozen clock-tree and logic checks accept that was not
  seen, since B0 reached no sign-off.
- The figures after the swaps rest on the old wires of the ten nets that
  the stage routed again.
- The B0 electrical check's tool row, B0's views and B0's own checks.

