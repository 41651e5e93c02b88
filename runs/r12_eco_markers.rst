R12: clean run to the ECO, and the marker stage as a full route
===============================================================

R12 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh worktree of commit
a658589, with an empty build folder, on a replaced machine: the build
folder of R11 was gone, so every stage ran again from synthesis. The
worktree was moved to commit f9672d6 during global placement; that commit
changes only the B0 stages, their Makefile rules and a document, so every
A0 stage ran on the inputs of a658589. The run was stopped in the marker
stage (section 3), which was rewritten, and that stage alone was run again
on the ECO's database. No sign-off ran.

1 Stages to the ECO
-------------------

The stages up to detailed route ran on the same inputs as R11, but not to
the same placement: the clock stage put 177 delay buffers on early units
where R11's put 377, and the clock stage's register mean at placement was
318.8 ps over 457 taps. R11 ran on another machine of the same kind; the
stage scripts and thread counts are the same, so the difference lies in
the global placement, whose output was not kept from R11 to compare.

The ECO stage read the extracted route and gave these lines:

.. code-block:: text

   macro branch macro_clock_buffer_0: input slew 185.2 ps from clkbuf_4_14__f_core_clk, repeater at (201.7, 144.4) um
   macro branch macro_clock_buffer_1: input slew 179.0 ps from clkbuf_4_14__f_core_clk, repeater at (209.2, 144.4) um
   macro branch macro_clock_buffer_20: input slew 121.1 ps from clkbuf_4_6__f_core_clk, repeater at (36.1, 166.5) um
   macro clock repeaters: 3
   ECO clock delay cells: 0
   [INFO RSZ-0032] Inserted 252 hold buffers.
   nets to reroute: 530
   [ERROR DRT-1231] Pin stack_unit.g_row\[15\].g_level\[7\].key\[17\]$_DFF_P_/SE does not have access point
   route attempt 1: wires of 1 nets removed
   [INFO DRT-0199]   Number of violations = 946.
   [INFO DRT-0199]   Number of violations = 337.
   markers left for the marker stage: 337

The bank 0 data branches slewed at 185.2 and 179.0 ps on this placement,
where R11 routed them at 123.8 and 123.6 ps, so the ECO's repeater rule
(input slew over 110 ps) was needed in R12 too. No clock unit had its
earliest sink more than 78 ps before the latest, so no delay cell was
added. The figures before and after the ECO's repair are listed below
(extracted parasitics for untouched nets, placement estimates for the rest).

==========================  ===========  ===========
Figure                      Before ECO   After ECO
==========================  ===========  ===========
setup WNS at SS             -13.0 ps     +5.0 ps
hold WNS at FF              -5.5 ps      +10.0 ps
hold WNS at SS              +21.3 ps     +26.2 ps
==========================  ===========  ===========

2 ECO route markers
-------------------

After the DRT-1231 retry, the ECO's router fell from 946 violations to 337
by its fourth iteration and stayed at 337 through the 64th. The markers lie
over the whole die, 172 of them on M2; 161 are shorts and 119 end-of-line
keep-outs, each between a rerouted net and a wire that the router kept:

.. code-block:: text

   violation type: Short
     srcs: net:_003050_ net:net31075
     bbox = (3.7750, 50.4360) - (3.8390, 50.4540) on Layer M2

The marker stage as committed at a658589 removed the wires of the 261
signal nets that the markers name and routed them again in a session of
its own, as it had taken a copy of R11's ECO database from 62 markers to 0.
Here it stopped once more on the same DRT-1231 pin, and ended its first
round at 647 markers, twice as many, spread the same way. The run was
stopped in the second round.

The marker stage now removes every signal wire and routes the whole design
again from the global routes, which the ECO updated for the nets that it
changed. The detailed-route stage converges from the same kind of guides
(R12: 41,002 violations after the first iteration, 0 at the end), and the
closing notes of the sign-off's help report the same cure for an ECO that
will not route clean. It costs a full detailed route, about 53 minutes,
where the ECO's own route took 25.

3 Full route from the guides
----------------------------

The rewritten marker stage ran on the ECO's database in a session of its
own. It removed the wires of 128,032 nets, routed the design again in 2,834
s at a peak of 36.8 GB, with no DRT-1231 stop, and ended at 0 markers:

.. code-block:: text

   ECO route markers: 337
   wires removed: 128032 nets
   [INFO DRT-0199]   Number of violations = 40232.
   [INFO DRT-0199]   Number of violations = 0.
   markers after the full route: 0

The final stage then ran on that database. Its report and the own clock
check (``scripts/check_clock.tcl``, func mode) on the final database and
SPEF gave the figures below, against R11's first pass. No sign-off ran, so
none of them is a sign-off figure.

==========================================  ===============  ===============
Figure                                      R11 pass 1       R12
==========================================  ===============  ===============
router markers before the final stage       62               0
setup WNS at SS (final report)              +6.0 (sign-off)  -0.4 ps, 1 path
hold WNS at FF (final report)               +10.0 (sign-off) -15.4 ps
clock insertion at SS / FF                  348.4 / 263.3    337.7 / 260.0
clock skew at SS / FF                       85.2 / 79.9      87.8 / 81.5
macro offsets at SS                         -12.9 to +9.2    -11.6 to +33.5
clock-tree slew, worst at SS / FF           123.8 / -        119.1 / 126.7
==========================================  ===============  ===============

Three faults remain, each found on this database:

- The ray store's macro clock pin is 33.5 ps after the register mean at SS
  (24.2 ps at FF), against 15 ps. The ECO's repeater on its branch (input
  slew 121.1 ps, just over the 110 ps trigger) adds a BUFx8 stage to that
  branch with nothing taken off, and no offset is read after the ECO's
  clock edits (design review, row C-09).
- Hold at FF misses by up to 15.4 ps: all ten hold paths of the final
  report (ten at most) miss, one into bank 1 high data's write data and
  the others from the line register (clocked at about 175 ps) into the
  tester's pair planes (about 255 ps). The same miss (-15.7 ps) stood in
  a final report made from the ECO's own database before the full route,
  so the full route did not cause it. The ECO repairs hold after its clock
  edits on the routed SPEF of 5_2, which still gives the edited tap nets
  their old branches (STA-1651: macro_clock_buffer_0, 1 and 20 "not
  connected to net"), and placement estimates for the new clock nets. Its
  own figure after repair was +10.0 ps; routed, the clock arrivals differ.
- Skew is 87.8 ps at SS and 81.5 ps at FF, from
  ``ray_state.busy_set_slot[4]`` (earliest) to ``tester.pair_planes_q[17]``
  (latest), and ``clkbuf_leaf_129_core_clk_regs/A`` slews at 126.7 ps at
  FF (119.1 ps at SS). No unit qualified for the ECO's delay cell, whose
  trigger is the earliest sink more than 78 ps before the latest at SS on
  the ECO's stale parasitics.

The fix that these point to is to route and extract the ECO's clock edits
before its timing repair: a clock ECO stage (repeaters with their delay
counted against the macro's offset, early units), routed and extracted,
then the setup, slew and hold repair on that extraction. It was not made
in this session.

4 B0 electrical check on the A0 tree
------------------------------------

B0's sign-off holds clock-tree pins to the 80 ps data-net limit, which
signoff/pending lists as a fault of the command. It was tried again with
signoff 1.6d, by the electrical check alone on a final database made from
R12's ECO database (markers included), in two configurations: B0's as
committed, and one with the limits' ``max_slew_ns`` at 0.120 and the SDC at
120 ps on the design and 80 ps on data paths only (``-data_path``). Both
held the clock pins to 0.08 ns:

.. code-block:: text

   as committed:   fail slew/func/SS: 1615 pins over; worst clkbuf_leaf_129_core_clk_regs/A 0.1193 ns (at most 0.08)
   data path only: fail slew/func/SS: 1607 pins over; worst clkbuf_leaf_129_core_clk_regs/A 0.1193 ns (at most 0.08)

The second run's effective SDC carries ``set_max_transition -data_path
0.080000`` on both clocks and 0.120000 on the design, and its slew report
gives the leaf buffers' inputs a limit of 0.080000. The pending row stays,
with these figures; ``scripts/check_b0_slew.tcl`` stands in for it.

5 Not checked
-------------

- The sign-off, the own cell and B0 prechecks, the shift-mode clock check,
  scan flush and four-state reset of R12, and the B0 stage. The run was
  stopped in the marker stage; after the full route only the final stage,
  the func-mode clock check and the picture ran.
- Why R12's placement differs from R11's on the same inputs: R11's
  placement was not kept.
