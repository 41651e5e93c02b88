R06: placement with the stack unit's registered key compare
============================================================

R06 runs the flow of R05 on commit b5509ee. The only RTL change since R05 is
in the stack unit: the distance-table row of the ray is read in cycle 8, the
28 pairwise compares of stored keys are registered in cycle 9, and cycle 10
ranks and picks from flip-flops. In R04 that compare had been mapped as a
17-cell MAJ ripple in series with the pick and failed by 128 ps. The function
is unchanged (a lockstep comparison of old and new RTL over 400,000 cycles
showed no difference, and the bench passes). The picture is
``r06_place.png``.

.. code-block:: text

   setup_wns_slow_ps      17.5
   setup_tns_slow_ps      0.0
   grt_setup_wns_slow_ps  -14.5
   hold_wns_fast_ps       -12.4      (ideal clocks)
     17.5  tester...g_axis[2].plane.exit_operand_truncated[4]  ...plane.exit_exponent[10]/D
     19.1  tester...g_axis[0].plane.entry_sign                  tester.out_dist[115]/D
     31.7  fill_valid                                           fetch.fill.line[21]/D

No stack unit path is among the worst endpoints. The table gives R05 and R06.

===========================  =============  =============
Figure                       R05            R06
===========================  =============  =============
RTL                          52fcb65        b5509ee
Setup WNS at SS (placement)  +8.2 ps        +17.5 ps
Setup TNS at SS              0 ps           0 ps
Setup WNS at global route    -20.5 ps       -14.5 ps
Hold WNS at FF (ideal clock) -12.1 ps       -12.4 ps
Global route overflow        0              0
Logic cells                  101,696        100,549
Flip-flops                   14,733         14,765
Buffers                      18,690         18,447
Cells with a Vt flavour      120,388        118,998
Cell area                    16,448 um2     16,281 um2
SLVT share of cells          15.9%          17.0%
Global placement time        41.7 min       41.5 min
===========================  =============  =============

Not checked
-----------

As in R05: no clock tree, no stitched chains, no routing, DRC, IR drop or
power; figures through a fakeram macro are estimates. The floorplan check and
the early sign-off were run on the R05 database (both pass) but not on this
one.
