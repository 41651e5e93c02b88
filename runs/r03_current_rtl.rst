R03: placement of the reworked tester and the 16-entry window
==============================================================

R03 runs the whole flow on commit 357c78c, which carries the tester's
timing rework (Booth multiplier, planes with one alignment window per axis)
and the window cut from 24 to 16 entries. The flow is that of R02 with one
more report, the worst path and failing endpoint count of each unit. Setup
improved from -482 to -224 ps at SS, and only the tester and the stack unit
still fail. The picture is ``r03_place.png``.

Netlist
-------

.. code-block:: text

      96646 2.99E+04 cells
   Cells 12943.5 um2, macros 17267.7 um2, core 274.86 x 211.41 um, utilization 52.0%
   DFFHQNx1_ASAP7_75t_L      13919 replaced
   scan enable tree level 0: 443 buffers
   scan enable tree level 1: 14 buffers

Timing at placement
-------------------

Clocks are ideal, parasitics come from placement, and the functional
constraints apply with their derates and uncertainty.

.. code-block:: text

   tester       -224.2 ps    576 failing  tester.g_axis[2].transform.inverse_significand[8] -> tester.g_member[0].g_axis[2].plane.exit_truncated[11]
   stack_unit   -145.3 ps    135 failing  stack_unit.row_key[93] -> stack_unit.an_top_key[2]

The tester's worst path goes from the scaled reciprocal of axis 2 through the
plane product and the exit rounding: 38 cells, 8 of them MAJx2 of a carry
chain, with seven buffers that placement added. The stack unit's worst path
is the compare of stored 23-bit keys, a ripple of 17 MAJx2 cells, followed by
the pick of the smallest key (1,262 ps of arrival). Both are logic depth, not
wire: the placement buffers add about 100 ps on each.

The table gives the figures of R02 and R03.

===========================  =============  =============
Figure                       R02            R03
===========================  =============  =============
RTL                          fetch landing  357c78c
Setup WNS at SS (placement)  -482.2 ps      -224.2 ps
Setup TNS at SS              -278,083 ps    -82,348 ps
Setup WNS at global route    -519.9 ps      -266.3 ps
Hold WNS at FF (ideal clock) -11.7 ps       -11.7 ps
Global route overflow        0              0
Logic cells                  103,961        89,291
Flip-flops                   16,191         13,919
Buffers                      34,648         24,931
Cell area                    18,447 um2     15,675 um2
Utilization at placement     57.8%          56.7%
SLVT share                   11.6%          9.3%
Global placement time        24.9 min       25.9 min
===========================  =============  =============

Global routing used 39% of M2 and 36% of M3 with no overflow. The facing
channels held 19 to 21% of their area in cells.

Checks
------

``make check_floorplan`` passed all twelve items. The early sign-off of this
database gave SIGNOFF PARTIAL (lock, placement, constrained, exceptions and
sdc passing, 60,132 timed endpoints, 16 exceptions).

Not checked
-----------

As in R02: no clock tree, no stitched chains, no routing, DRC, IR drop or
power, and the fakeram views are typical only, so figures through a macro
are estimates. The run was made from a clean export of the commit because
the working tree held uncommitted tester edits at the time.
