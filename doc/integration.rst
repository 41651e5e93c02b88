.. ===========================================================================
.. integration.rst : Matane-RNC notes for chip integration
.. ===========================================================================

=============================
Matane-RNC integration notes
=============================

1 Block
=======

Matane-RNC is the ray node cache of one compute unit. It holds up to 256 rays,
walks them through the BVH from a 32 KB node cache, and returns leaf hits and
completions. The GPU carries 60 instances, one per compute unit, of one
hardened block, ``rnc``, built flat in ASAP7 with 21 fakeram7 macros and
89,291 logic cells in run R03, against the plan's estimate of 50,000 cells.
Two revisions are delivered, A0 on the current timing
rules and B0, a timing ECO of A0 on the rules that the first silicon of the
neighbouring blocks set. Both have the same outline, pins, macros, power grid
and clock tree.

The block meets three neighbours. The traversal scheduler abuts the west edge
(launch and result ports), the L2 crossbar's channel arrives at the east edge
(miss and fill ports), and the register bus arrives at the north edge.
core_clk comes from the GPU spine tap at the southwest corner. The ports, the
register map and every protocol are defined in Matane-RNC interface.

The core is sized from the synthesized cell area and the macro area at 52%
utilization, in a rectangle of 1.3:1 (the specification, section 7.1), and
the die adds a margin of 2.16 um on every side. The figures of the
latest placed runs are listed below. They change with every netlist until the
RTL is frozen, and they include no clock tree or routing.

=================================  ===================  ===================
Figure                             Run R03              Run R04
=================================  ===================  ===================
RTL                                357c78c              357c78c
logic cells                        89,291               89,291
flip-flops                         13,919               13,919
buffers after placement            24,931               24,048
cell area after placement          15,675 um2           15,567 um2
core                               274.86 x 211.41 um   274.86 x 211.41 um
die                                279.18 x 215.73 um   279.18 x 215.73 um
utilization at the floorplan       52.0%                52.0%
utilization after placement        56.7%                56.5%
=================================  ===================  ===================

2 Placement of the instance
===========================

The pin edges below assume the block as drawn (R0), with the scheduler to
the west, the crossbar's channel to the east, the register bus to the north
and the spine tap at the southwest corner. The views serve any orientation.
A mirrored placement moves the clock pin and the port edges with it, and
changes the distance that the spine and the neighbours see.

The LEF abstract obstructs every routing layer from M1 to M9 over the whole
outline, because the block routes signals on M2 to M7 and its power grid on
M8 and M9. No chip net can cross the block, and the chip's supply reaches it
only through the M9 pins of section 7. The keep-out that the chip must leave
around the outline is given with the LEF abstract and is pending the first
routed run.

3 Pins
======

Every pin sits on the outline, on the layers and in the order listed below.
Buses are in ascending bit order. The flow places the pins in this order
(runs R02 to R04). The pin order file delivered with the views gives the exact
positions and is pending the A0 routed run, because the positions follow the
core size.

=====  ==============  ======  ================================================================
Edge   Direction       Layers  Order
=====  ==============  ======  ================================================================
west   south to north  M4, M6  core_clk, core_rst_n, res_valid, res_ready, res_data[0:63],
                               ray_valid, ray_ready, ray_slot[0:7], ray_root[0:25],
                               ray_data[0:255], all south of the ray store macro
east   south to north  M6      miss_valid, miss_ready, miss_addr[0:25], fill_valid, fill_ready,
                               fill_data[0:255], over the high data macros
north  west to east    M5, M7  cfg_clk, cfg_rst_n, reg_req, reg_write, reg_ack, reg_addr[0:7],
                               reg_wdata[0:31], reg_rdata[0:31], scan_en, scan_in[0:7],
                               scan_out[0:7]
south                          none
=====  ==============  ======  ================================================================

The west edge carries 360 pins, the east edge 286 and the north edge 94.
Where two layers are listed, neighbouring pins alternate between them.

4 Clocks
========

core_clk runs at 850 MHz (1.176 ns) in functional mode. Inside the block it is
distributed from the southwest corner by a trunk and a balanced tree. The
neighbouring blocks balance against the budgets listed below. Measured
figures are pending the first clock-tree run and will be reported for every
corner with the views.

=============================================  ======  ========================
Item                                           Limit   Design budget
=============================================  ======  ========================
insertion delay, pin to registers              350 ps  300 ps at SS, 50 ps kept
skew over registers and macro clock pins       80 ps   50 ps
=============================================  ======  ========================

cfg_clk runs at 100 MHz and is asynchronous to core_clk. It drives about 40
flip-flops next to the north pins, so its insertion delay is small. In scan
shift mode both clocks run at 100 MHz from the tester.

The port budgets outside the block are listed below. They count from the
mean clock arrival at the block's registers, so the insertion delay of the
block is part of what the neighbours balance.

======================  ======================  ====================================
Ports                   Outside delay (func)    Neighbour
======================  ======================  ====================================
ray_*, res_*            470 ps                  traversal scheduler
miss_*, fill_*          650 ps                  L2 crossbar channel
reg_*                   5 ns of cfg_clk         register bus
======================  ======================  ====================================

5 Resets
========

5.1 Reset inputs
----------------

core_rst_n and cfg_rst_n are active low and may be asserted and released
asynchronously, in any order. Each is synchronized inside the block. Both
clocks must run while either reset is low. core_rst_n must stay low for at
least 4 core_clk cycles, and cfg_rst_n for at least 4 cfg_clk cycles and 4
core_clk cycles. A core reset aborts every ray and clears the core, and a
cfg reset clears only the register bridge. Matane-RNC interface, section 8,
gives what each does at the ports.

5.2 L2 channel
--------------

The L2 crossbar's channel to this block must be reset by the same
core_rst_n. While core_rst_n is low the channel holds miss_ready and
fill_valid low, and it forgets every miss of this block that it has accepted
and not yet filled. No fill is then owed across a core reset, and a beat of
an old line can never be taken as part of a new one. The channel's reset must
last as long as the block's.

5.3 Traversal scheduler
-----------------------

A core reset loses every ray in the block, and every slot is free afterwards.
The scheduler must count every ray as lost, including a launch transferred in
the two core_clk cycles after core_rst_n falls, which the block drops. After
the release, ray_ready stays low while the block invalidates its 64 tag rows,
and rises within 80 core_clk cycles. Resetting the scheduler's side of the
ports with core_rst_n is the simplest way to meet this.

5.4 Sequence
------------

At power-up both clocks are started, both resets are held low for at least
their minimum lengths, and they are released in any order. Register accesses
may start in the first cfg_clk cycle after cfg_rst_n is released. An access
that arrives while the core is still in reset or walking is served when the
walk ends. Launches start when ray_ready rises. A core reset alone may be
applied at any time later, and so may a cfg reset alone, as long as the
requester keeps reg_req low during it.

6 Scan
======

The block has full scan on eight chains, inserted after synthesis, with
mux-D scan flip-flops and every clock gate opened by scan_en in shift mode.
The modes are listed below.

======  =========  ==========================================  =====================
Mode    scan_en    Clocks                                      Ports timed
======  =========  ==========================================  =====================
func    0          core_clk 1.176 ns, cfg_clk 10 ns            all functional ports
shift   1          core_clk and cfg_clk 10 ns                  scan_in, scan_out
======  =========  ==========================================  =====================

scan_in[i] and scan_out[i] are the ends of chain i. Chains 0 to 6 are clocked
by core_clk and chain 7 by cfg_clk. scan_in and scan_out are timed with 5 ns
outside delays in shift mode. The scan flip-flops have inverting outputs, so
each chain's polarity follows from its cells. The chain lengths and
polarities are pending scan insertion and are delivered in the chain
description with the netlist. The SRAMs are not scanned and lose their
contents during a test. scan_en must be 0 in functional operation, and both
resets must be applied after a test.

7 Power
=======

The block has one supply, VDD, and ground, VSS, with pins on its M9 straps.
The nominal supply is 0.70 V, and the timing corners are SS (0.63 V, 100 C),
TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

The specification's static IR limit is 3% per rail at the typical corner,
21 mV on VDD and 21 mV on VSS, measured inside the block from its M9 pins.
The drop in the chip's grid up to those pins is outside this share and adds
to it. The chip must hold its own share so that the sum meets the chip's
limit. The macros draw 23.8 mW, 34.0 mA at 0.7 V (estimate on the
typical-only SRAM views), of which the four node-data macros in the southeast
corner of the block draw 17.1 mA. The block's total power and current, the
measured IR drop and the positions and pitch of the M9 pins are pending the
first power and IR runs on the routed database.

8 Hand-off views
================

The views below are delivered for A0 and for B0. Each is built by the
repository's Makefile from a clean checkout. The flow runs so far end at
detailed placement, with no clock tree, routing or GDS, so none of the views
exists yet, and each is pending the run named.

=====================  =======================================  ===========================
View                   Content                                  Pending
=====================  =======================================  ===========================
GDS                    full layout, macros merged               A0 and B0 routed runs
LEF abstract           outline, pins, obstructions on M1 to M9  A0 routed run
Liberty                one file per corner (SS, TT, FF), each   A0 and B0 sign-off runs
                       written in its own session so that the
                       fast view keeps its own clock-to-output
netlist                final Verilog netlist with scan          A0 and B0 routed runs
SPEF                   parasitics per corner                    A0 and B0 sign-off runs
SDC                    one file per mode (func, shift)          constraints by mode
pin order              edge, layer and position of every pin    A0 routed run
chain description      length and polarity of each scan chain   scan insertion
=====================  =======================================  ===========================

9 Open items
============

The following figures and views do not exist yet, and no value is given for
them here. They will be added with the run that produces each.

- Final die outline, keep-out and the exact pin positions (A0 routed run).
  The outline and pins of runs R03 and R04 follow their netlist.
- Measured clock insertion delay and skew at SS, TT and FF (first clock-tree
  run, then sign-off).
- Total power, current and IR drop (power and IR runs on the routed
  database).
- Final cell count, cell area and utilization (routed runs). Section 1 gives
  the figures after placement.
- Scan chain lengths and polarities (scan insertion).
- Every hand-off view of section 8, for A0 and B0.
- The sign-off result of each revision.
