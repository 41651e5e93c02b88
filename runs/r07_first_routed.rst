R07: first routed pass, scan to GDS and full sign-off
=====================================================

R07 takes the R06 placement (RTL of commit b5509ee) through scan stitching,
clock-tree synthesis, global and detailed routing, extraction and GDS with the
flow of commit 3651697, and runs the whole sign-off in both modes. It was run
stage by stage over two sessions, so its wall times add up the stages rather
than one ``make signoff``. The picture is ``r07_final.png`` (macros blue,
cells green, hold buffers orange, clock cells black, pins red).

The sign-off verdict and the failing items were:

.. code-block:: text

   SIGNOFF FAIL rnc (not signed off): 21 passed; failed: rtl, crossings,
     routing, ir, slack, clocks, electrical, record
   fail slew/func/SS: 4646 pins over; worst _194747_/A 35.09 ns (at most 0.12)
   fail hold/func/FF: -0.004464 ns (at least 0), ray_data[198] to
     launch.store_data[198]$_DFF_P_/D; 12 of 32053 endpoints miss
   fail drop/VDD: 3.5104 % (at most 3), 24.6 mV at
     fetch.cache.g_tag_bank[1].g_tag_way[0].tag.macro (194.785, 80.352)
   fail slew/func/TT: 90.861 ps (at most 60),
     stack_unit.insert_line[11]$_DFF_P_/CLK; 626 of 14765 pins over
   fail rules/Metal_Spacing/M4: 6 (rd_data[0] of an upper macro against the
     macro below it)
   fail registers: 5659 of 14590 registers' next states differ from the RTL
   fail qualified/reg_write: bridge.access_address[0] takes reg_addr with no
     select, enable or clock gate that follows from a listed synchroniser

Causes and fixes
----------------

The slew failures all sit on one tie net. The tester keeps its constant
carry-tree level nets, and synthesis left 2,319 buffers on them, fed from one
TIELO cell and driving nothing. With the 12 tied flip-flop inputs and the
macro write-data bits that net had 2,380 loads and slewed at 35 ns. The
floorplan stage now deletes unloaded buffers and ties before it sizes the
outline, and global placement gives each constant load its own tie cell.

The typical clock-pin slew of 91 ps came from gate clones. Clones were split
by count alone, so one clone drove 17 registers spread over 90 x 80 um. The
bisection now also splits any group wider than 30 um.

The hold misses are port paths. The input budgets count from the mean
register arrival, and a capture register 24 ps later than the reference pin
lost 4.5 ps after extraction, although global route had closed hold with
5 ps of margin. The global-route hold repair now keeps 10 ps.

The static drop peaks at the tag macros. Each 5.5 um wide tag has one M5 VDD
strap across its M4 bars, and the single-cut via from that 0.12 um strap up
to M6 carried 1.9 mA (the sign-off's own current file). M5 straps are now
0.24 um wide.

The six M4 spacing errors lie at the bottom ``rd_data[0]`` pin of every upper
macro of an abutted pair (line banks and stack levels). Stacked macros now
stand 1 um apart, rounded to M4 tracks.

The RTL check could not pair the window's registers. Synthesis folded the
unpacked per-entry arrays into two 32-bit memory words, so the netlist's
``head[1][0..3]`` holds entry 8 while the RTL's holds entry 1, and everything
that reads them went unmatched. The window now declares them as packed arrays
(commit 4671bc7). The crossing entries still named the bridge's old state
decode, and the held register-port fields were classified asynchronous
because their maximum-delay exception started at the ports. The entries now
name ``bridge.served``, the shift-mode entry is gone (sign-off searches only
the functional mode) and the exception runs from cfg_clk through the ports.
A crossings run on the R07 database with these changes passed 5 of 5 items.

The own checks on the final database gave the figures below. The clock tree
is the open item: at SS the insertion is 368 ps over registers and macros
(limit 350 ps), the skew 112 ps (limit 80 ps), and 8 of 21 macro clock pins
lie more than 15 ps after the register mean.

.. code-block:: text

   clock_func_slow  FAIL  insertion/core_clk   368.4 ps  <= 350 ps
   clock_func_slow  FAIL  skew/core_clk        111.9 ps  <= 80 ps
   clock_func_fast  FAIL  skew/core_clk         99.7 ps  <= 80 ps
   cells            PASS  utilization          51.99 %   52 +- 1 %
   cells            PASS  slvt_share           17.07 %   <= 32 %
   cells            PASS  hold_buffer_area      2.21 %   < 10 %
   b0               PASS  b0_changes             832     <= 5059

The table compares the R06 placement with the R07 final layout.

===============================  =============  ==================
Figure                           R06            R07
===============================  =============  ==================
Stage                            placement      final, extracted
Setup WNS at SS                  +17.5 ps       +16.9 ps
Setup TNS at SS                  0 ps           0 ps
Hold WNS at FF (sign-off)        n/a            -4.5 ps, 12 paths
Global route overflow            0              0
Router violations                n/a            6
Static IR drop (VDD)             n/a            3.51 %
Clock insertion at SS            n/a            368 ps
Clock skew at SS                 n/a            112 ps
Cell area                        16,281 um2     17,489 um2
Placed cells                     118,998        126,497
Hold buffers                     0              3,899 (2.2 % area)
SLVT share of cells              17.0 %         17.1 %
Power (sign-off)                 n/a            110.4 mW
Detailed route time, 12 threads  n/a            66 min, 45 GB
===============================  =============  ==================

Scan and gate-level runs
------------------------

Scan stitching put 14,765 flip-flops on eight chains (seven core_clk chains
of 2,103 or 2,104, one cfg_clk chain of 38). The scan flush on the final
netlist loaded and unloaded every chain with no mismatch (shift 1,422 s). The
four-state reset run passed on the RTL and on the final netlist, with
``ray_ready`` high 66 cycles after reset release.

Not checked
-----------

The hand-off views (LEF abstract, Liberty per corner) were not built. The ECO
stage is not in the chain: its dry run on the global-route database removed
the dead buffers but failed in incremental global routing (GRT-0703). The
sign-off's DRC deck ran on 134 of 667 windows. Every path through a fakeram
macro and the macro power are estimates, because the macro views are typical
only. The clock-slew reading of the own clock script did not exist yet.
