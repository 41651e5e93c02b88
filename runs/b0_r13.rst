B0 on R13: timing ECO of the A0 final database
==============================================

This is ``make b0`` in the worktree of run R13, on R13's final A0 database
after its threshold swaps (section 3 of the R13 record), with the B0
constraints: hold uncertainty 10 ps, data nets at 80 ps, clock nets at
A0's 120 ps. The B0 repair stage ran beside R13's first sign-off attempt,
and the route beside its second.

1 Changes
---------

The repair stage's figures before and after, on A0's extracted parasitics
for untouched nets and placement estimates for the rest, are listed below.

==========================  ==============  ==============
Figure                      A0 final        B0 repaired
==========================  ==============  ==============
setup WNS at SS             +5.4 ps         +1.4 ps
hold WNS at FF (10 ps)      -1.9 ps         +3.0 ps
hold WNS at SS (10 ps)      +14.8 ps        +16.8 ps
data nets over 80 ps        353             0
worst data-net slew         110.0 ps        78.5 ps
==========================  ==============  ==============

The changes by kind, against the cap of 4% of A0's 127,036 standard cells
(5,081), were:

.. code-block:: text

   [INFO RSZ-0034] Found 892 slew violations.
   [INFO RSZ-0038] Inserted 1292 buffers in 859 nets.
   [INFO RSZ-0032] Inserted 53 hold buffers.
   changes: 1348 added, 127 resized, 50 moved, 0 removed, 1525 of 5081
   nets to reroute: 2523

2 Route
-------

The route removed every signal wire, kept the 1,908 clock nets' wires of
the frozen tree, and routed the design again from the repaired guides on
12 threads: 5,221 s at a peak of 35.5 GB, beside the A0 sign-off and in
swap for most of it, with no DRT-1231 stop and 0 markers at the end. The
marker stage then had nothing to do (55 s). The final stage's figures on
the extracted route, against the repair stage's estimates, are listed
below.

==========================  ==============  ==============
Figure                      B0 repaired     B0 routed
==========================  ==============  ==============
setup WNS at SS             +1.4 ps         -2.0 ps
setup TNS at SS             0.0 ps          -2.1 ps
hold WNS at FF (10 ps)      +3.0 ps         +2.2 ps
hold WNS at SS (10 ps)      +16.8 ps        +17.8 ps
data nets over 80 ps        0               31
worst data-net slew         78.5 ps         94.5 ps
==========================  ==============  ==============

The final stage stops when B0 does not close in one pass, and it did:

.. code-block:: text

   B0 routed: setup_slow_ps -2.0 setup_tns_slow_ps -2.1 hold_fast_ps 2.2 hold_slow_ps 17.8 data_nets 128597 data_slew_nets 31 worst_data_slew_ps 94.5 worst_data_pin _168139_/B
   Error: b0_final.tcl, 103 B0 did not close in one pass: setup_slow_ps -2.0 below 0.0, 31 data nets over 80.0 ps, worst _168139_/B

The repair sized its 1,292 slew buffers on placement estimates with 5%
of margin on 80 ps; once routed, 31 data nets came out between 80 and
94.5 ps, and setup lost 3.4 ps. The repair's slew margin and a setup
margin against routing are the next step, judged again at global route.

3 Sign-off and what was not checked
-----------------------------------

B0 has no GDS, views or sign-off from this run, since its final stage
stopped. The own B0 checks (frozen macros and grid, data-net slew, cell
counts) did not run on it. The B0 electrical check's tool row was not run
again either.
