B0 trial on the R09 database
============================

The B0 stage (``flow/b0.tcl`` and ``flow/b0_route.tcl``) was tried on a
copy of the A0 final database of run R09, with the B0 constraints of 10 ps
hold uncertainty and 80 ps data-net transition. R09 misses setup at SS by
27.4 ps on 13 endpoints, so it is not the signed-off A0 database that B0 is
meant to start from. The trial tests the stage, its change count and the
own B0 checks.

Under the B0 rules the R09 layout has 418 data nets over 80 ps at SS, the
worst a data macro write-data pin at 113.6 ps, and hold at FF at -1.1 ps.
The frozen clock tree slews up to 103.6 ps at SS, within its A0 limit of
120 ps.

Repair stage
------------

The first try gave the resizer no parasitic estimate. It fell back to wire
load models for the nets that it changed (EST-0027), and with a 10% slew
margin it found 2,426 violations and placed 3,533 buffers, for 4,107
changes and setup at -76.3 ps. The stage now sets placement estimates as
the source for changed nets and reads the extracted parasitics over them,
and repairs to 76 ps (5% margin). The slew repair then found 1,054
violations and placed 1,528 buffers in 1,029 nets.

That slew repair took setup from -27.4 ps to -68.9 ps, and a setup pass
restored it to +0.1 ps with 12 buffers and 86 resized cells (76 of them
Vt swaps). Legalization moved new buffers away from ports over the data
macros and off critical paths, which left setup at -15.9 ps and one output
port at 86.7 ps. A second round on the legal places followed.

The resizer does not repair an output port whose buffer stands at the west
edge of the high data column while its pin lies 38 um east on M6. Its own
estimate reads the wire at 1,228 ohm and inserts no buffer
(``miss_addr[1]``, BUFx4, 86.7 ps). The stage now gives such a driver the
smallest equivalent cell of its Vt that meets 76 ps (BUFx5, 73.8 ps).

The run of 05:01 UTC completed the repair stage with 1,809 changes. Of its
1,529 slew buffers, 349 were HB1xp67 delay cells, because the first slew
repair ran with the delay cells free, and they counted into the hold-buffer
area (3.15% of cell area). The stage now keeps the delay cells barred until
hold repair. With that, the slew repair took setup only to -44.5 ps on 24
endpoints, and the setup pass restored it with 6 buffers, one cloned gate
and 67 resized cells (60 of them Vt swaps). The run of 07:43 UTC completed
the repair stage in 378 s, at a peak of 6.4 GB, so the stage runs under the
memory lock. Its report lines were:

.. code-block:: text

   upsized output1094 to BUFx5_ASAP7_75t_R
   changes: 1647 added, 166 resized, 34 moved, 0 removed, 1847 of 5057
   B0 repaired: setup_slow_ps 0.9 setup_tns_slow_ps 0.0 hold_fast_ps 3.0
     hold_slow_ps 15.7 data_slew_nets 0 worst_data_slew_ps 78.3
   nets to reroute: 3110

The changes of that run by kind are listed below.

==========================================  =====
Change                                      Cells
==========================================  =====
slew buffers (wire, load_slew)              1,583
setup buffers (rebuffer)                    6
cloned gates                                1
hold buffers (hold, HB4xp67)                57
cells resized to another size               114
cells swapped to another Vt                 52
resized cells moved by legalization         34
total against the cap of 5,057              1,847
==========================================  =====

Route
-----

Every start of the detailed route was terminated when the memory lock passed
to run R10: at 05:13 UTC in pin access (the 05:01 repair), at 07:23 UTC in
the repair stage, and at about 08:00 UTC in the first routing iteration of
the 07:43 repair, at 23.5 GB. The route, GDS, extraction, views and the B0
sign-off did not run.

The part of ``flow/b0_route.tcl`` after the router (fill, names, database,
netlist, extraction, figures and the convergence test) was run alone on
the unchanged R09 database. It gave the sign-off's A0 figures (setup -27.4
ps at SS, 418 data nets over 80 ps) and stopped with the error that B0 did
not close, as it should on that input.

Figures
-------

The figures before and after the repair stage are listed below. The B0
figures rest on extracted parasitics for unchanged nets and placement
estimates for changed ones. They are not routed figures.

==================================  ====================  =====================
Figure                              A0, R09 (extracted)   B0 repaired (07:43)
==================================  ====================  =====================
setup WNS at SS                     -27.4 ps, 13 paths    +0.9 ps
setup TNS at SS                     -167.9 ps             0.0 ps
hold WNS at FF, 10 ps uncertainty   -1.1 ps               +3.0 ps
hold WNS at SS, 10 ps uncertainty   +14.4 ps              +15.7 ps
data nets over 80 ps at SS and FF   418                   0
worst data-net slew                 113.6 ps              78.3 ps
standard cells                      126,448               128,095
SLVT share                          16.83%                16.78%
hold-buffer area                    3.03%                 3.03%
macros equal to A0                  21 of 21              21 of 21
power-grid shapes equal to A0       136,708               136,708
==================================  ====================  =====================

Not checked
-----------

* The routed B0 layout: router violations, the routed and extracted
  timing, transition after routing, the sign-off in both modes, equivalence
  with the A0 netlist and the [frozen] and goals checks.
* The B0 views (GDS, LEF, Liberty at three corners) and the B0 picture.
* The own data-net transition check on a B0 layout. It was run only on the
  R09 A0 database, where it fails as it should (418 nets over 80 ps).
