R08: routed run with the R07 fixes
==================================

R08 rebuilds the design from synthesis with the fixes that run R07 called
for: the window's per-entry registers declared as packed arrays (commit
4671bc7), unloaded buffers removed and ties split, stacked macros 1 um apart,
M5 straps at 0.216 um, gate clones of at most 12 registers within 20 um with
a last macro balance step, hold repaired at global route with 10 ps of
margin, and the register-bridge crossings described again. It ran stage by
stage from the committed flow in a build folder of its own, and the stages
that stopped were restarted after their fix (section Not checked). The
picture is ``r08_final.png``.

The full sign-off, run with ``--record``, gave the verdict below. Every
check that failed did so only on a pending row of R07 under which nothing
failed any more, or is open on a row of R08.

.. code-block:: text

   SIGNOFF FAIL rnc (not signed off): 21 passed; failed: rtl, crossings,
     routing, ir, record; open: slack, clocks, electrical
   fail pending/*: nothing fails under the pending row rnc:rtl:*: remove the row
   fail drop/VSS: 3.021 % (at most 3), 21.1 mV at
     fetch.cache.g_tag_bank[1].g_tag_way[0].tag.macro (193.759, 80.88)
   fail hold/func/FF: -0.00502 ns (at least 0), ray_data[58] to
     launch.store_data[58]$_DFF_P_/D; 17 of 32561 endpoints miss
   fail slew/func/SS: 44 pins over; worst _102737_/B1 0.2205 ns,
     hold39562/Y 0.2203 ns (at most 0.12)
   fail slew/func/TT: 69.683 ps (at most 60),
     tester.pair_planes_q[42]$_DFF_P_/CLK; 11 of 14765 pins over
   note: not a full proof: 8 of 47199 compare points rest on 20000 random
     cycles (data macro addr_in[1:0])
   note: 17 figures were written to runs/signoff.csv

The RTL check now pairs every register, the crossings pass 5 of 5 items, and
routing and DRC have no violation. The pending list was then rewritten for
R08 (``signoff/pending``). A rerun of the affected checks on the same layout
(``--only crossings,routing,rtl,ir,slack,clocks,electrical,record``) passed
crossings, routing, rtl and record and left ir, slack, clocks and electrical
open on those rows (``SIGNOFF PARTIAL``, nothing failed).

Causes and fixes
----------------

Synthesis gave the same 100,549 logic cells as R07. The floorplan stage
removed 3,434 unloaded buffers and ties, so the core shrank to
280.85 x 216.27 um at 51.9% utilization, and global placement added 68 TIELO
and 48 TIEHI cells, one for each constant load.

The clock-tree stage cloned the 322 gates into 1,196, and every macro clock
pin came within 15 ps of the register mean at SS (worst +13.8 ps, against 8
of 21 over in R07). Gated registers now arrive between 285 and 361 ps at SS
with placement parasitics. The insertion and skew limits are still missed,
and the cause has moved. The latest 170 registers, up to 396 ps, hang on
ungated leaf buffers in the strip north of the data block, the sinks
farthest from the clock pin (specification, section 8.2). A trial that moved
late leaf buffers to earlier taps, by the procedure that balances the
macros, made the spread worse (223 to 428 ps), as it had on the R07 tree.
Shorter buffer distances in the tree builder (70 um) and clock-net repair at
60 or 100 um each lengthened the insertion by 12 to 40 ps in trials on the
R07 placement, so neither went in.

The remaining misses have causes of their own. The VDD drop fell to 2.86%,
but VSS is 3.021% at the same tag macro: the M5 to M6 via over each tag still
carries 1.8 mA, so the tag column needs a second strap pair. The 17 hold
misses are again port paths from ``ray_data`` into ``launch.store_data``,
5 ps short at FF, although the flow's own extracted timing gave +2.2 ps: the
flow's view of the port budget and the sign-off's differ by about 7 ps on
these paths, which is not yet explained. The 44 slew violations sit on the
outputs of hold delay cells that drive long wires; hold repair comes after
the last slew repair, so nothing checks them. The clock-pin slew at TT is
69.7 ps on 11 pins.

The own checks on the final database are listed below.

.. code-block:: text

   clock_func_slow  PASS  insertion/core_clk   347.2 ps  <= 350 ps
   clock_func_slow  FAIL  skew/core_clk         88.4 ps  <= 80 ps
   clock_func_fast  FAIL  skew/core_clk         85.0 ps  <= 80 ps
   clock_func_slow  PASS  clock_slew/core_clk  113.8 ps  <= 120 ps
   clock_func_slow  FAIL  macro_offset/...g_tag_bank[1].g_tag_way[3]...  -16.9 ps
   cells            PASS  utilization           52.36 %  52 +- 1 %
   cells            PASS  hold_buffer_area       2.88 %  < 10 %
   b0               PASS  b0_changes              578    <= 5025

The table compares R07 and R08 at the final, extracted layout.

===============================  ==================  ==================
Figure                           R07                 R08
===============================  ==================  ==================
RTL                              b5509ee             4671bc7
Setup WNS at SS (sign-off)       +16.9 ps            +8.3 ps
Hold WNS at FF (sign-off)        -4.5 ps, 12 paths   -5.0 ps, 17 paths
Slew violations at SS            4,646               44
Clock-pin slew at TT             90.9 ps, 626 pins   69.7 ps, 11 pins
Router violations                6                   0
Static IR drop VDD / VSS         3.51 / 3.26 %       2.86 / 3.02 %
RTL check                        5,659 unmatched     passes
Crossings                        2 of 6              5 of 5
Clock insertion at SS            368.4 ps            347.2 ps
Clock skew at SS / FF            111.9 / 99.7 ps     88.4 / 85.0 ps
Macros over 15 ps at SS          8 of 21             1 of 21 (early)
Gate clones                      366                 874
Cell area                        17,489 um2          17,657 um2
Placed cells                     126,497             125,644
Hold buffers                     2.21 % of area      2.88 % of area
B0 precheck                      832                 578
Power (sign-off)                 110.4 mW            112.0 mW
Global route, 8 threads          32 min              50 min
Detailed route, 12 threads       66 min, 45 GB       52 min, 45 GB
===============================  ==================  ==================

Scan flush on the final netlist loaded and unloaded all 8 chains (shift
1,207 s). The four-state reset passed on the RTL and the final netlist. The
hand-off views were written, Liberty one corner a session.

RTL freeze
----------

The RTL is frozen at commit 4671bc7, the RTL of this run. The only change
after R07 declares the window's per-entry registers as packed arrays. A
lockstep run of the old and new window over 4 seeds of 400,000 random cycles
showed no output difference, and the same bench caught a planted inversion
at cycle 1,263. A bounded proof of 25 cycles timed out at 1,200 s and proved
nothing. A later RTL change needs a reason from a report, a review finding or
a failing test.

Not checked
-----------

R08 was not one ``make signoff`` from a clean checkout. Global placement
stopped once on the tie repair (EST-0104, 41 minutes lost) and the power grid
once on the M5 width, and both were restarted from their stage after the
fix. Global placement started 24 s before the last constraint edit (the
register-bridge bound), so which of the two versions it read is not
recorded; every later stage read the committed one. The sign-off, the own
checks, the scan flush and the reset run were started by hand side by side
rather than by the target, which runs them in turn. The ECO stage was not
run. Every path through a fakeram macro and the macro power are estimates.
