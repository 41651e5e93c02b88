R09: one make signoff from a clean checkout
===========================================

R09 is the first run that rebuilt the design as one ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 06faf52, with an empty
build folder: synthesis, floorplan, scan, placement, clock tree, routing,
GDS, hand-off views and picture, then the full sign-off, the own checks, the
four-state reset and the scan flush. The RTL is the frozen 4671bc7. The
picture is ``r09_final.png``.

The flow carried four fixes from the R08 results, each first tried on the
R08 layout or placement:

* M7 straps at a pitch of 10.8 um instead of 21.6 um. The R08 layout with
  its grid rebuilt this way and the sign-off's currents read 2.25% on VSS
  and 2.20% on VDD, against 3.02% and 2.86%.
* Leaf clusters of 20 sinks within 45 um instead of 30 within 60 um. On the
  R08 placement the trial tree's register arrivals spread over 83 ps
  instead of 110 ps, with placement parasitics.
* At global route, a second slew repair after hold repair with the delay
  cells still free, a short second hold pass, and 15 ps more hold margin on
  the input ports for that repair only.
* The constraints read again once parasitics exist (global route and final
  report), and the final report reads the SPEF once for each corner.

The last fix came from the R08 hold discrepancy. Each port budget is tied
to the register clock pin nearest the tree's mean, chosen when the SDC is
read. The stages read it at load, before any parasitics, and took
``result.g_bank[0].g_row[0].record[47]`` (207.3 ps at FF), where the
sign-off, reading it on the extracted tree one corner at a time, took
``fetch.fill.g_row[28].value[7]`` (177.8 ps). The flow therefore saw the
``ray_data[58]`` hold path at +24.4 ps and the sign-off at -5.0 ps.

Sign-off
--------

The full sign-off gave the verdict below. Four of the failing checks fail
only on R08 pending rows under which nothing fails any more.

.. code-block:: text

   SIGNOFF FAIL rnc (not signed off): 23 passed; failed: ir, slack, clocks,
     electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
     faults, record
   fail setup/func/SS: -0.027426 ns (at least 0),
     tester.g_member[1].g_axis[1].plane.exit_operand_truncated[5]$_DFF_P_/QN to
     tester.g_member[1].g_axis[1].plane.exit_exponent[8]$_DFF_P_/D;
     13 of 32589 endpoints miss, by 0.1679 ns in all
   fail pending/hold/*/FF: nothing fails under the pending row
     rnc:slack:hold/*/FF: remove the row
   fail pending/drop/VSS: nothing fails under the pending row
     rnc:ir:drop/VSS: remove the row
   fail pending/slew/*/TT: nothing fails under the pending row
     rnc:clocks:slew/*/TT: remove the row
   fail pending/slew/*: nothing fails under the pending row
     rnc:electrical:slew/*: remove the row
   drop/VDD  2.1969 % (at most 3), 15.4 mV at the tag macros
   drop/VSS  2.2484 % (at most 3), 15.7 mV at the tag macros
   hold/func/FF  0.003869 ns, stack_unit key to stack_unit key (scan input)
   slew/func/SS  0 pins over; worst data macro wd_in[226] 0.1136 ns
   clocks slew/func/TT  41.778 ps (at most 60); 0 of 14765 pins over

The lock check is not applicable in a clone outside the project folder,
because the sign-off finds the locked limits only beside the checkout. The
limits in ``signoff/`` were not changed. The pending list was then rewritten
for R09, with the setup miss as its only sign-off row, and a rerun of the
affected checks on the same layout (``--only slack,ir,clocks,electrical``)
passed ir, clocks and electrical and left slack open on that row
(``SIGNOFF PARTIAL``, nothing failed).

The job took 4 hours 18 minutes of wall time and peaked at 47,174,684 KB
(45 GB) in detailed routing. It ended with status 2, from the sign-off
verdict and the own clock check. The scan flush loaded and unloaded all 8
chains of 14,765 flops (shift 1,410 s), and the four-state reset passed on
the RTL and on the final netlist.

Causes and fixes
----------------

The IR drop, the hold misses, the hold-cell slew and the clock-pin slew are
closed, and the flow's final report now gives the sign-off's hold slack
(+3.9 ps at FF in both).

Setup is new. After global route the flow read -61.0 ps at SS, and after
extraction -27.4 ps on 13 endpoints, in one plane of the tester and in one
adder of the transform ahead of it. The worst path is launched at 301.2 ps
and captured at 239.6 ps, 62 ps of negative skew within one plane. The launch
register hangs on leaf buffer 102 at (174, 200), reached through a
fifth-level buffer whose stage takes 57 ps. The capture registers hang on
leaf 95 at (141, 169). The smaller clusters raised the leaf buffers from
about 160 to 242 and gave the tree a fifth level, and the late strip north of
the data block got later. The placement estimate after the tree promised a
spread of 87.5 ps at SS (111.4 ps in R08); the routed tree spreads 93.4 ps.

The clock and macro figures of the own checks are listed below.

.. code-block:: text

   clock_func_slow  PASS  insertion/core_clk   348.2 ps  <= 350 ps
   clock_func_slow  FAIL  skew/core_clk         93.4 ps  <= 80 ps
   clock_func_fast  FAIL  skew/core_clk         83.3 ps  <= 80 ps
   clock_func_slow  PASS  clock_slew/core_clk  103.6 ps  <= 120 ps
   clock_func_slow  FAIL  macro_offset/...g_tag_bank[1].g_tag_way[2]...  +16.2 ps
   clock_func_slow  FAIL  macro_offset/...g_tag_bank[1].g_tag_way[3]...  +15.5 ps
   cells            PASS  utilization           52.36 %  52 +- 1 %
   cells            PASS  slvt_share            16.83 %  <= 32 %
   cells            PASS  hold_buffer_area       3.03 %  < 10 %
   b0               PASS  b0_changes              423    <= 5057

The next fixes follow from these lines. The 13 setup endpoints can be
repaired on the routed database, by the ECO stage with a setup pass, or by
moving the launch register to an earlier leaf. The skew needs the north
strip's leaves fed earlier; cluster sizes between the two tried (24 within
50 um) are to be judged at global route, not at the tree's estimate.

The table compares R08 and R09 at the final, extracted layout.

===============================  ==================  ==================
Figure                           R08                 R09
===============================  ==================  ==================
Flow commit                      stage by stage      06faf52, one job
Setup WNS at SS (sign-off)       +8.3 ps             -27.4 ps, 13 paths
Hold WNS at FF (sign-off)        -5.0 ps, 17 paths   +3.9 ps
Hold WNS at FF (flow's report)   +2.2 ps             +3.9 ps
Slew violations at SS            44                  0
Clock-pin slew at TT             69.7 ps, 11 pins    41.8 ps, 0 pins
Router violations                0                   0
Static IR drop VDD / VSS         2.86 / 3.02 %       2.20 / 2.25 %
Clock insertion at SS            347.2 ps            348.2 ps
Clock skew at SS / FF            88.4 / 85.0 ps      93.4 / 83.3 ps
Macros over 15 ps at SS          1 of 21 (early)     2 of 21 (late)
Gate clones added                874                 899
Cell area                        17,657 um2          17,766 um2
Hold buffers                     2.88 % of area      3.03 % of area
B0 precheck                      578                 423
Power (sign-off)                 112.0 mW            113.2 mW
Global route, 8 threads          50 min              62 min
Detailed route, 12 threads       52 min, 45 GB       54 min, 45 GB
Sign-off, 8 jobs                 36 min, 12 GB       39 min, 12 GB
===============================  ==================  ==================

ECO trial
---------

The rewritten ECO stage (slew and hold repair on extracted parasitics) was
tried on the R08 final database while R09 ran. Its repair found 7 slew
violations and 190 hold endpoints under a 10 ps margin, and placed 8 and 190
buffers. The first legalization failed (DPL-0033, 15 overlaps) because the
73 resized cells had been locked in place with the rest. With only the
unchanged cells locked, the 393 touched nets went to the router. The
detailed route then held 45 GB on 4 threads, as much as the full route on
12, and was stopped in its first pass to keep memory for R09. The ECO is
not in the chain.

Not checked
-----------

The record check was not compared (``--record`` writes the figures). The
lock check could not run in the clone. The ECO stage was not run to the
end. Every path through a fakeram macro, the macro power and the IR drop
are estimates, because the macro views are typical only.
