R05: placement of the final tester at 16 window entries
========================================================

R05 runs the flow of R04 on commit 52fcb65, which carries the tester's
second rework (one alignment window per axis, radix-8 Booth multipliers,
Kogge-Stone adders with kept level nets) and the register bridge's served
flag from its own flop. The stack unit is still the R04 version. Setup at SS
is met at placement for the first time. The picture is ``r05_place.png``.

Cause and fix
-------------

R04 missed by 218 ps in the tester, where flat logic mapping had turned the
carry-save and carry trees into ripple chains of MAJ cells, 38 cells deep.
The tester now writes its adders as explicit parallel-prefix trees and keeps
every second level net, so mapping cannot chain them. The tester grew from
about 52,000 to about 68,000 cells in its own trial synthesis, and the block
from 89,291 to 101,696 logic cells. The stack unit's key compare, which
failed by 128 ps in R04, passes here: its ripple came from the same relaxed
mapping, and the mapping changed with the netlist around it.

.. code-block:: text

   setup_wns_slow_ps      8.2
   setup_tns_slow_ps      0.0
   grt_setup_wns_slow_ps  -20.5
   hold_wns_fast_ps       -12.1      (ideal clocks)
      8.2  fill_valid                                   fetch.fill.line[24]/D
      9.0  tester...g_axis[1].plane.exit_sign/QN        tester.out_hit[3]/D
     15.8  tester...g_axis[1].plane.entry_sign/QN       tester.out_dist[88]/D

The worst endpoint is now the fill port's input path into the fill engine's
line register, inside its 491 ps budget. No endpoint fails at placement, and
the global route estimate misses by 20.5 ps on a few tester endpoints.

The table gives R04 and R05.

===========================  =============  =============
Figure                       R04            R05
===========================  =============  =============
RTL                          357c78c        52fcb65
Setup WNS at SS (placement)  -217.9 ps      +8.2 ps
Setup TNS at SS              -86,509 ps     0 ps
Setup WNS at global route    -260.5 ps      -20.5 ps
Hold WNS at FF (ideal clock) -12.3 ps       -12.1 ps
Logic cells                  89,291         101,696
Cells with a Vt flavour      113,340        120,388
Flip-flops                   13,919         14,733
Buffers                      24,048         18,690
Cell area                    15,567 um2     16,448 um2
Core                         274.9 x 211.4  282.6 x 217.4 um
Utilization at floorplan     52.0%          52.0%
SLVT share of cells          9.4%           15.9%
Global placement time        17.7 min       41.7 min
===========================  =============  =============

Global routing of the report stage had no overflow and used 39% of M2,
36% of M3 and 20% of all resources (1,106,119 um of wire).

Global placement took 41.7 minutes because two other flow runs and the
mutant runs shared the machine; the settings are those of R04.

Not checked
-----------

No clock tree, so hold, clock insertion and the port budgets against the mean
clock arrival are not meaningful yet. Scan chains are not stitched. No
routing, DRC, IR drop or power. The floorplan check and the early sign-off
were not run on this database (they run in CI on every landing). Figures
through a fakeram macro rest on its typical-only view and are estimates.
