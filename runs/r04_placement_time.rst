R04: global placement without routability mode
===============================================

Global placement took 26 of the 35 minutes from synthesis to the placement
report in R03, which leaves the landing checks far from their 20-minute aim.
R03 had no global route overflow and used under 40% of any layer, so R04
placed the same floorplan database (commit 357c78c) with timing-driven mode
alone, to see what routability mode bought.

Cause and fix
-------------

Routability mode inflates cells in crowded bins and repeats the Nesterov
iterations until the estimated congestion settles. Here it cost eight minutes
and bought nothing measurable:

.. code-block:: text

   R03  [INFO GPL-1012] Total routability artificial inflation: 1453.85 (+7.86%)
   R03  global_place 1555.86 s
   R04  global_place 1064.04 s
   R04  tester   -217.9 ps   579 failing
   R04  stack_unit -128.4 ps 140 failing

The flow now places without routability mode. Congestion is still judged at
every run by the global route estimate of the report stage, and the mode
comes back if that shows overflow.

The table gives both runs.

===========================  ==========  ==========
Figure                       R03         R04
===========================  ==========  ==========
Global placement time        25.9 min    17.7 min
Setup WNS at SS (placement)  -224.2 ps   -217.9 ps
Setup TNS at SS              -82,348 ps  -86,509 ps
Setup WNS at global route    -266.3 ps   -260.5 ps
Hold WNS at FF (ideal clock) -11.7 ps    -12.3 ps
Global route overflow        0           0
M2 and M3 usage              39%, 36%    37%, 34%
Buffers                      24,931      24,048
Cell area                    15,675 um2  15,567 um2
SLVT share                   9.3%        9.4%
===========================  ==========  ==========

``make check_floorplan`` passed all twelve items on the R04 database.

Not checked
-----------

One seed and one netlist only, so the slack difference of a few ps is within
run-to-run noise. Detailed routing was not run, which is where congestion
would finally show. As in R03: no clock tree, no stitched chains, and
typical-only fakeram views.
