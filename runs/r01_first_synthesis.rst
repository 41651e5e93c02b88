R01: first full synthesis and a stalled global placement
=========================================================

The first synthesis of the complete RTL (design.json as of the fetch unit's
landing) ran through ORFS with LVT, RVT and SLVT, no adder map and
``-noabc``. The floorplan stages then sized the core from the netlist and
placed the 21 macros, the pins, the grid, the taps and the scan flops without
error. Global placement did not finish.

Synthesis
---------

The netlist holds twice the planned cell count. The core is sized from the
synthesized area, so the outline grew with it.

.. code-block:: text

      111896 3.18E+04 cells
   Chip area for module '\rnc': 31817.097700
     of which used for sequential elements: 4721.295600 (14.84%)
   Cells 14854.3 um2, macros 17267.7 um2, core 283.39 x 218.16 um, utilization 52.0%

The table gives the synthesized figures against the plan.

=============================  ==========  ===========
Figure                         Plan        Synthesis
=============================  ==========  ===========
Cells, all                     50,000      111,896
Logic cells (no buffer, tie)   --          103,982
Flip-flops                     11,000      16,191
Clock gates                    --          342
Standard cell area             7,900 um2   14,854 um2
SLVT share of cells            <= 32%      19.6%
Core                           251 x 193   283.4 x 218.2
=============================  ==========  ===========

Stall in global placement
-------------------------

The first timing-driven iteration of global placement called the resizer,
which stayed for over 40 minutes in one net without printing progress. A
stack trace of the running process showed where:

.. code-block:: text

   #1 pdr::primDijkstra(...)
   #2 stt::SteinerTreeBuilder::makeSteinerTree(...)
   #6 est::EstimateParasitics::updateParasitics()
   #7 rsz::RepairDesign::repairNet(...)
   #11 gpl::TimingBase::executeTimingDriven(bool)

Two nets caused it. The scan stage had joined every scan flop's SE pin to the
scan enable (16,533 pins), and ``remove_buffers`` before placement had taken
the synthesis buffer trees off the resets and enables. The resizer rebuilds
the Steiner tree of such a net after every buffer it adds. A second run with
a fanout bound of 24 stalled at the same place, since fanout repair updates
the parasitics in the same way. Both runs were stopped.

The fix keeps the synthesis buffers and builds the scan enable tree in the
scan stage: loads in name order, 32 to a BUFx4, which gives 517 buffers and
17 above them. The largest signal net is then the 425-pin gated clock of the
line register. R02 places with this change.

Not checked
-----------

Timing, congestion and the placement itself were not reached. The netlist
was synthesized before three tester files (``rnc_fp_align_shift.sv``,
``rnc_fp_carry_tree.sv``, ``rnc_fp_key.sv``) landed; design.json does not list
them yet, and synthesis of the current RTL stops at elaboration.
