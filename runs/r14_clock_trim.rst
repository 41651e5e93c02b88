R14: clock trims on the routed tree
===================================

R14 resumes R13 from its marker stage: R13's build folder up to
``route/5_4_markers.odb`` and its extraction was copied into a new build
folder, and ``make`` ran the stages after them in a worktree of commit
550705d with the clock trim stage and the changed threshold-swap input
(commit 08e09fa) laid over it. No stage up to the marker stage ran again,
so R14's placement, tree and timing ECO are R13's. R13's 15 threshold
swaps are not in R14: the swap stage now runs after the trims, on their
extraction.

1 Cause
-------

R13 missed three clock items, each on a single sink. The sinks of R13's
final database at the ends of the spread are listed below (own clock
arrival table, SS).

==============================================  ========  ====================================
Sink (SS)                                       Arrival   Driver of its clock net
==============================================  ========  ====================================
``ray_state.busy_set_slot[4]``                  249.9 ps  ``clkbuf_5_1__f_core_clk_regs``
next earliest, ``tester.range_stage[0][110]``   266.9 ps  ``clkbuf_leaf_24_core_clk_regs``
latest, ``tester.pair_planes_q[17]``            343.2 ps  ``clkbuf_leaf_129_core_clk_regs``
``tester.pair_planes_q[30]``                    281.9 ps  ``clkbuf_5_28__f_core_clk_regs``
``ray_store.macro``                             311.0 ps  ``macro_clock_buffer_20``
==============================================  ========  ====================================

- ``busy_set_slot[4]`` hangs on a fifth-level branch net beside seven leaf
  buffer inputs, one stage above every other register, and came 17.0 ps
  before the next sink. Without it the spread at SS was 76.3 ps.
- ``pair_planes_q[30]`` hangs on another branch net, at the end of its
  long wire with ``clkbuf_leaf_146_core_clk_regs`` (65.7 and 66.6 ps at
  SS). This is the pin that slewed 60.247 ps at TT in the sign-off.
- The ray store sat 16.5 ps after the register mean at SS behind
  ``eco_macro_delay_0``, a 29.9 ps delay cell that the timing ECO had
  chosen on the clock ECO's extraction (R13 record, section 4).

Both branch sinks come from the clock-tree stage, which put a register on
a net that otherwise drives only buffers. The probe of their slacks on
R13's final database gave hold at FF of 31.2 ps into
``busy_set_slot[4]`` and 21.9 ps into ``pair_planes_q[30]``, and 3.1 ps
into the ray store, which a 29.9 ps earlier clock would raise; so all
three could move without a hold miss.

2 Change
--------

A clock trim stage (``flow/eco_trim.tcl``, specification section 8.4)
runs after the marker stage on its extraction. It moves every register on
a net that also drives tree buffers to the output net of the nearest of
those buffers, and removes a timing-ECO delay cell ahead of a macro more
than 12 ps late where that brings the macro nearer the mean and within
15 ps. It routes only the nets whose pins changed, and stops if the
router leaves a marker. The threshold-swap stage reads its extraction.
Its edits on R13's route:

.. code-block:: text

   register_mean_ps 294.6
   branch sink ray_state.busy_set_slot\[4\]$_DFF_P_/CLK 249.9 ps on clknet_5_1__leaf_core_clk_regs: to clknet_leaf_7_core_clk_regs (3.1 um)
   branch sink tester.pair_planes_q\[30\]$_DFF_P_/CLK 281.9 ps on clknet_5_28__leaf_core_clk_regs: to clknet_leaf_146_core_clk_regs (7.0 um)
   late macro ray_store.macro/clk +16.5 ps: delay cell removed (29.9 ps), -13.4 ps estimated
   branch sinks moved: 2, macro delay cells removed: 1

A first start of the stage kept the ray store's delay cell under a rule
that asked for 12 ps after removal; it was stopped in pin access and the
rule changed to the specification's 15 ps before this run.

3 Stages
--------

The stages of R14 are listed below with their wall times and peaks.

=================  ========  ========  =============================================
Stage              Time      Peak      Result
=================  ========  ========  =============================================
clock trims        1,486 s   40.3 GB   5 nets routed again, 0 markers after four
                                       iterations, no DRT-1231 stop
extraction         102 s     2.0 GB
threshold swaps    126 s     3.6 GB    none needed: setup +5.2 ps at SS, hold
                                       +5.5 ps at FF
final              211 s     4.3 GB
=================  ========  ========  =============================================

The router went through the whole die in its first two iterations (9
minutes each) for five nets. It left 29 markers after the first (shorts,
spacing and cut spacing on M1 to M5), 7 spacing markers on M1 and M2 after
the second and third, and none after the fourth.

4 Results
---------

The table compares R14 with R13, both from the final report, the own
checks (``scripts/run_checks.sh``) and the own clock arrival table.

==========================================  ===============  ===============
Figure                                      R13              R14
==========================================  ===============  ===============
setup WNS at SS (final report)              +5.4 ps          +5.2 ps
hold WNS at FF (final report)               +3.1 ps          +5.5 ps
clock insertion at SS / FF                  343.2 / 254.5    343.4 / 254.7
clock skew at SS / FF                       93.3 / 76.0      76.5 / 66.4
macro offsets at SS                         -11.1 to +15.9   -11.1 to +11.0
macro offsets at FF                         -14.5 to +11.3   -14.4 to +5.4
ray store offset at SS / FF                 +15.9 / +11.3    -6.6 / -2.8
clock-tree slew, worst at SS / FF           104.2 / 101.0    104.2 / 101.0
hold buffers, share of cell area            3.13%            3.13%
SLVT share of cells                         16.87%           16.87%
B0 precheck, changes against 5,081          374              353
own checks                                  2 failed         128 of 128 pass
==========================================  ===============  ===============

The sign-off ran twice in the worktree (``signoff run signoff/rnc.toml
-j 8 --record``), with only the B0 repair stage, the own checks and the
views beside it and no swap in use. The first run read a pending list
that still held R13's clock-pin slew row, which was removed from the
worktree's list during the run, and failed on that row alone:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 1944 s
           fail pending/slew/*: nothing fails under the pending row rnc:clocks:slew/*: remove the row
   SIGNOFF FAIL rnc (not signed off): 26 passed; failed: clocks

The second run, with an A0 pending list that holds no row, passed every
check in 1,947 s at a peak of 13.1 GB, the rtl check included:

.. code-block:: text

   PASS  rtl          7 of 7 items passed
           note: not a full proof: 8 of 47199 compare points rest on 20000 random cycles
   PASS  clocks       16 of 16 items passed
           slew/func/TT: 42.279 ps (at most 60), result.g_bank[0].g_row[3].record[19]$_DFF_P_/CLK; 0 of 14765 pins over
           port_skew/func/FF/core_clk: 0.02778 ns (at most 0.0588), result.res_data[28]$_SDFF_PN0_/CLK; 0 of 1005 port registers over
   SIGNOFF PASS rnc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

R13's sign-off, run again alone on R13's final database before R14 (no
other job on the machine), had also passed its rtl check (7 of 7), and
ended in SIGNOFF OPEN on the clock-pin slew row, so the rtl failure of
R13's first run was not repeated. The worst paths of R14's sign-off are
excerpted below. The worst setup end at SS is still the clock gate fed from
the core reset synchronizer; the worst hold end at FF moved from the ray
store to a tester operand register, in both modes. Shift mode's worst
setup at SS is the cfg port path with 958.2 ps.

.. code-block:: text

   func, SS, setup
   Startpoint: core_reset_sync.second_stage$_DFF_P_
   Endpoint: gate_clone_106
     1.3454   data arrival time
     1.3507   data required time
     0.0052   slack (MET)

   func and shift, FF, hold
   Startpoint: tester.g_member[1].g_axis[0].plane.exit_operand_truncated[10]$_DFF_P_
   Endpoint: tester.g_member[1].g_axis[0].plane.exit_operand_truncated[9]$_DFF_P_
     0.1959   data arrival time
     0.1904   data required time
     0.0055   slack (MET)

A third run with the release bars (``signoff run signoff/rnc.toml
--release -j 8``, its own output folder, no other job on the machine) also
passed, and compared the 23 recorded figures of ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rnc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a worktree outside the project folder.
The scan flush loaded and unloaded all 8 chains (14,765 flip-flops, 1,427 s
of shift), and the four-state reset passed on the RTL and on the final
netlist. The clock arrival table of the final database is in
``r14_clock_arrival.rst``.

5 Not checked
-------------

- A run from a clean checkout of this flow: R14 reused R13's databases up
  to the marker stage.
- The trim stage times none of its edits: it moved the two registers and
  removed the delay cell on the strength of the slack probe of section 1,
  and hold and setup after it were judged only by the swap stage (func
  mode at FF), the final report and the sign-off. A guard that times each
  edit in both modes and corners, and undoes one that costs hold or setup,
  is not written.
- The trim stage's register mean includes the 38 cfg_clk registers (294.6
  ps against the own check's 295.2 ps at SS).
- The trim stage takes the nearest buffer on the branch net with no limit
  on distance or fanout. On R14 the moves were 3.1 and 7.0 um, and the TT
  clock-pin slew was judged only by the sign-off.
