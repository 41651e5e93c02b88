R02: first placement at full size
=================================

R02 places the R01 netlist (111,896 cells) with the two changes that R01
called for: the synthesis buffers stay, and the scan stage builds the scan
enable tree. Every stage ran to the detailed placement, the floorplan check
passed on all twelve items and the early sign-off gave its best verdict.
Setup misses by 482 ps at SS, inside the tester. The picture is
``r02_place.png`` (macros blue, cells green, channel blockages hatched, pins
red).

Cause and fix
-------------

Timing-driven global placement now ran in 25 minutes. The resizer worked
through all nets in steps instead of stalling on one:

.. code-block:: text

   scan enable tree level 0: 517 buffers
   scan enable tree level 1: 17 buffers
       10600 |     +0.3% |     893 |     2201 |     95444
   [INFO GPL-1013] Total timing-driven delta area: 3577.99 (+16.86%)
   [INFO RSZ-0038] Inserted 1349 buffers in 712 nets.
   Design area 35927 um^2 58% utilization.

The stage times were these (wall clock, 8 threads, other jobs running).

=============  ========
Stage          Time
=============  ========
synthesis      7.2 min
floorplan      12 s
macros         13 s
pins           13 s
power grid     92 s
taps           14 s
scan flops     14 s
global place   24.9 min
detail place   20 s
reports        137 s
=============  ========

Timing at placement
-------------------

Clocks are ideal, parasitics come from placement, and the derates and
uncertainty of the functional constraints apply. The worst paths lie in the
tester's plane stage, 40 to 50 cells deep, with little wire in them:

.. code-block:: text

   -482.2  tester.g_member[1].g_axis[1].plane.exit_sign    -> tester.out_hit[3]
   -468.1  tester.g_axis[1].transform.inverse_significand[4] -> ...plane.exit_exponent[9]
   -375.3  c4_ray[91] -> tester.g_axis[2].transform.sum_magnitude_q[25]

The first runs through an OR tree of the exit exponent compare, a carry
chain of MAJ cells and the hit select (1,601 ps of arrival, of which about
300 ps are in nine buffers that placement added on long nets). The second runs from the scaled reciprocal through
the plane multiply and the exit exponent adder. All of the 40 worst endpoints
are in the tester. The tester RTL has since been reworked for timing (Booth
multiplier, shorter compares); this netlist predates that change.

The table gives the figures before and after the fixes of R01.

===========================  ===========  =============
Figure                       R01          R02
===========================  ===========  =============
Stage reached                global place detailed place
Setup WNS at SS (placement)  --           -482.2 ps
Setup TNS at SS              --           -278,083 ps
Setup WNS at global route    --           -519.9 ps
Hold WNS at FF (ideal clock) --           -11.7 ps
Global route overflow        --           0
Logic cells                  103,982      103,961
Buffers                      7,913        34,648
Cell area                    14,854 um2   18,447 um2
Utilization (cells, macros)  52.0%        57.8%
SLVT share                   19.6%        11.6%
===========================  ===========  =============

Global routing used 40% of M2 and 38% of M3 and had no overflow. The
channels between facing macros held 19 to 21% of their area in cells,
against the 60% bound.

Checks
------

``make check_floorplan`` passed all items. A copy of the database with one
stack macro turned to R90 failed three (orientation, a channel of 8.36 um, and
1,008 cells inside the halo), and a copy of the settings with
``MAX_ROUTING_LAYER = M9`` failed the layer item; both exited with 1.
``signoff run signoff/rnc.toml --early`` gave SIGNOFF PARTIAL with lock,
placement (taps), constrained, exceptions and sdc passing. Two copies of the
configuration, each with one fault in a copy of the functional SDC, failed:

.. code-block:: text

   fail paths: 1 of 17 exceptions match no path in any mode: set_false_path at .../unmatched.sdc:131
   fail output_delay/func: 28 outputs have no set_output_delay: fill_ready, miss_addr[0], ...

Not checked
-----------

No clock tree, so hold and the port budgets against the mean clock arrival
are not meaningful yet. Scan chains are not stitched (each SI takes its own
flop's output). No routing, DRC, IR drop or power. The fakeram views are
typical only, so every figure with a macro in its path is an estimate.
