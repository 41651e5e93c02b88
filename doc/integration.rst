.. ===========================================================================
.. integration.rst : Matane-RNC notes for chip integration
.. ===========================================================================

=============================
Matane-RNC integration notes
=============================

1 Block
=======

1.1 Function and revisions
--------------------------

Matane-RNC is the ray node cache of one compute unit of a console GPU. It
holds up to 256 rays, walks them through the BVH from a 32 KB node cache with
traversal-stack reorder, and returns leaf hits and completions. The GPU
carries 60 instances of one hardened block, ``rnc``, built flat in ASAP7 with
21 fakeram7 macros and clocked at 850 MHz. The ports, the register map and
every protocol are defined in Matane-RNC interface, and the design in the
Matane-RNC specification.

Two revisions are delivered. A0 is built on the current timing rules. B0 is a
timing ECO script run on the A0 final database, under the hold and
transition rules that the first silicon of the neighbouring blocks set. The
rules of each revision are listed below.

=================================  ===========  ===========================
Rule                               A0           B0
=================================  ===========  ===========================
setup uncertainty                  35 ps        35 ps
hold uncertainty                   5 ps         10 ps
data-net transition limit          120 ps       80 ps
clock-tree transition limit        120 ps       120 ps, tree frozen at A0
standard cells changed from A0                  at most 4%
=================================  ===========  ===========================

B0 keeps the RTL, macros, pins, power grid and clock tree of A0, and its
netlist must be equivalent to the A0 netlist. The 4% counts cells added,
resized or moved in the A0 final database, without tap, fill and decap cells.
On the 125,032 standard cells of the A0 final database of run R17 it allows
5,001 changes (Matane-RNC specification, section 11.2). The B0 sign-off
holds the ports, the pin positions, the outline and the clock tree to the A0
database, so the outline, LEF abstract, pin order and supply pins of
section 2 serve both revisions.

1.2 Size and outline
--------------------

The synthesized netlist of the RTL of commit af300b6 has 113,323 standard
cells, of which 14,807 are flip-flops (synthesis report of run R17), and the
sign-off of run R17 counts 113,302 cells on it. R17 built A0 from synthesis
and kept no stage of an earlier run. Its database cannot be built again,
since the flow now puts the synthesized netlist in a fixed order (run R18
record, section 2); run R18, of the current flow, has the same cell
count, core, die and utilization at its tree stage, and its final
database does not exist yet, so the final-database figures below are
R17's. The core is sized for 52% utilization
of the synthesized cells and the macros in a rectangle of 1.3:1, and the die
adds 2.16 um on every side (Matane-RNC specification, section 7.1). The
measured figures of run R17 are listed below, the utilization and the
synthesized area as the own cell check reads them.

=========================================  ==========================  ======
Figure                                     Value                       Run
=========================================  ==========================  ======
die                                        284.742 x 220.05 um         R17
die area                                   62,657.5 um2                R17
core                                       280.422 x 215.73 um         R17
core aspect, width over height             1.300:1                     R17
synthesized standard-cell area             14,428.1 um2                R17
macro area, 21 macros                      17,267.7 um2                R17
utilization at the floorplan               52.39%                      R17
placed standard cells, final database      125,032                     R17
standard-cell area, final database         17,593.7 um2                R17
=========================================  ==========================  ======

The floorplan stage's log reads 51.98% on 14,177.8 um2 of cells, the figure
that the run R17 record, section 1, quotes. The final database adds the
clock tree, scan buffers, repair buffers and hold buffers to the synthesized
netlist. Signals are routed on M2 to M7 only (run R17), and M8 and M9 carry
the power grid.

2 Placement of the instance
===========================

The pin edges assume the block placed as drawn (R0), with the traversal
scheduler abutting the west edge (launch and result ports), the L2 crossbar's
channel arriving at the east edge (miss and fill ports), the register bus at
the north edge and the GPU spine tap at the southwest corner. The views serve
any orientation. A mirrored placement moves the clock pin and the port edges
with it, and changes the distance that the spine and the neighbours see.

Inside the outline the four node-data macros form a block of 86.5 x 169 um
flush with the south and east edges of the core, beside a column of eight
tag macros. The
ray store sits in the northwest corner and the eight stack macros along the
south edge (Matane-RNC specification, section 7.2). The southeast block draws
the densest current of the die (section 7).

The LEF abstract of run R17 holds the items listed below. Coordinates are in
um from the lower-left corner of the outline.

====================  ======================================================
Item                  Content (run R17)
====================  ======================================================
macro                 ``rnc``, CLASS BLOCK, FOREIGN rnc at (0, 0)
size                  284.742 x 220.05 um
obstructions          M1 to M9 and the six Vt layers, each one rectangle from
                      (0, 1.237) to (284.742, 220.05)
signal pins           740, each one rectangle 0.192 um deep from the edge,
                      0.024 um wide on M4 and M5, 0.032 um wide on M6 and M7
VDD                   13 vertical M9 straps, 1.6 um wide at a pitch of 21.6
                      um, from x = 8.56 um, y 2.151 to 217.899 um
VSS                   13 vertical M9 straps, as VDD, from x = 5.36 um
M8 straps             10 horizontal straps of each rail, 1.6 um wide, also
                      listed as pin shapes, under the M8 obstruction
====================  ======================================================

The obstruction covers every routing layer over the outline, because
the block routes signals on M2 to M7 and its grid on M8 and M9. No chip net
can cross the block, and the chip's supply reaches it only through the M9
straps, each VSS strap 3.2 um west of its VDD strap. The abstract carries no
keep-out beyond the outline (section 9).

3 Pins
======

Every signal pin sits on the outline, on the layers and in the order listed
below. Buses are in ascending bit order. The order is placed by the flow's
pin stage (flow/pin_place.tcl) from the pin edges of Matane-RNC
specification, section 7.3. The table was checked against the pin order file
of run R17 (``rnc_pins.csv`` of section 8), which gives the exact edge, layer
and centre of each of the 742 pins, VDD and VSS included, and every edge,
layer, count and bus order agrees.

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

Where two layers are listed, neighbouring pins alternate between them. The
exceptions are the first three west pins (core_clk, core_rst_n and
res_valid), all on M4, and reg_rdata[31] and scan_en, both on M5. The span
of each edge in run R17 is listed below.

=====  ====  ======  =======  =====================  ================
Edge   Pins  Inputs  Outputs  Span of pin centres    Mean spacing
=====  ====  ======  =======  =====================  ================
west   360   294     66       y 2.988 to 129.936     0.35 um
east   286   258     28       y 3.984 to 167.184     0.57 um
north  94    53      41       x 58.812 to 192.060    1.43 um
=====  ====  ======  =======  =====================  ================

core_clk is the southernmost west pin, at y = 2.988 um. core_rst_n follows
3.0 um above it and res_valid 4.0 um above core_rst_n. The west pins end 4 um
south of the ray store, the east pins lie over the high data column, and the
north pins end 4 um short of the data block.

4 Clocks
========

4.1 Clock inputs
----------------

core_clk runs at 1.176 ns (850 MHz) in functional mode and at 10 ns in shift
mode. It enters on the west edge next to the southwest corner. In run R17
one BUFx16f at the port drives the first trunk buffer and the two clones of
it that the tree stage made for slew (run R17 record, section 2), and the
trunk carries the clock to one tree. The tree reaches every register and
clock gate, each of the 21 macro clock pins has a BUFx8 of its own, and the
branches that arrive early carry delay chains (Matane-RNC specification,
section 8.1). cfg_clk runs at 10 ns in
both modes, is asynchronous to core_clk and drives the 79 flip-flops of the
register bridge's cfg half through a tree of its own (run R17).

4.2 Insertion, skew and slew
----------------------------

The figures below were measured on the routed and extracted layout of run
R17, by the block's own clock check at SS, TT and FF, and the clock-pin slew
at the registers by the sign-off at TT. Insertion is the latest arrival at
any register or macro clock pin, and skew is the spread of the arrivals over
every register and macro clock pin, both taken late (max rise) from the
clock pin.

==================================================  =========  ========  ========  ========
Item (run R17)                                      Limit      SS        TT        FF
==================================================  =========  ========  ========  ========
core_clk insertion                                  350 ps     335.6 ps  269.9 ps  237.8 ps
core_clk skew, registers and macro clock pins       80 ps      66.5 ps   51.1 ps   43.9 ps
core_clk register mean, late                                   300.4 ps  243.6 ps  215.2 ps
clock-pin slew at the registers                     60 ps                44.1 ps
clock-tree slew, worst pin                          120 ps     71.2 ps   67.5 ps   68.3 ps
cfg_clk insertion                                   350 ps     72.0 ps   56.8 ps   49.4 ps
cfg_clk skew                                        80 ps      5.7 ps    5.5 ps    5.6 ps
==================================================  =========  ========  ========  ========

The insertion keeps 14.4 ps against its limit at SS, and the skew 13.5 ps.
The latest sink is ``stack_unit.g_row[9].valid_bits[7]`` at SS and TT and
``tester.out_tag[32]`` at FF, and the earliest is ``c3_index[3]`` at every
corner. The neighbouring blocks balance against the 350 ps and 80 ps
limits.

The port budgets count from a reference register clock pin, which the SDC
chooses nearest the mean of the early and late arrivals in each corner. In
the sign-off of run R17 the registers on port paths lay within 25.0 ps of
the mean at SS, 20.8 ps at TT and 18.1 ps at FF, against the
specification's 30 ps (``fetch.fill.data_write_hi_data[132]`` the farthest
at every corner).

4.3 Macro clock offsets
-----------------------

Each macro clock pin is balanced against the core_clk register mean, within
a budget of 15 ps. The offsets of run R17, measured by the own clock check
on the final database, are listed below (late arrivals, negative when the
macro clocks before the mean).

=====================  ========  ========
Macro (run R17)        SS        FF
=====================  ========  ========
data, bank 0 low       +12.8 ps  +9.6 ps
data, bank 0 high      -3.7 ps   -1.4 ps
data, bank 1 low       +6.9 ps   +3.9 ps
data, bank 1 high      +5.1 ps   +7.6 ps
tag, bank 0 way 0      -8.4 ps   -5.6 ps
tag, bank 0 way 1      +13.2 ps  +10.0 ps
tag, bank 0 way 2      +12.0 ps  +12.1 ps
tag, bank 0 way 3      -6.8 ps   -7.9 ps
tag, bank 1 way 0      -12.8 ps  -11.1 ps
tag, bank 1 way 1      -13.3 ps  -11.6 ps
tag, bank 1 way 2      -1.5 ps   -3.5 ps
tag, bank 1 way 3      +7.1 ps   +0.4 ps
stack level 0          -4.7 ps   -10.9 ps
stack level 1          +1.1 ps   -0.4 ps
stack level 2          +3.9 ps   +2.6 ps
stack level 3          +1.3 ps   +0.1 ps
stack level 4          -4.7 ps   -4.0 ps
stack level 5          +2.9 ps   +1.6 ps
stack level 6          -7.6 ps   -6.2 ps
stack level 7          +0.9 ps   -0.7 ps
ray store              -5.0 ps   -1.8 ps
=====================  ========  ========

Tag bank 1 way 1 keeps 1.7 ps against the budget at SS, and tag bank 0
way 1 keeps 1.8 ps. The ECO of run R17 added two delay cells on the clocks of
macros that arrived early on the routed tree (run R17 record, section 5).

4.4 Port budgets and port timing
--------------------------------

The neighbours' budgets outside the block are listed below. Each outside
delay counts from the port reference of section 4.2, so the block's
insertion is part of what the neighbours balance. The inside budget is the
period less the outside delay and the setup uncertainty. Minimum input and
output delays are 0.

======================  =========  ========  ========  ======================
Ports                   Clock      Outside   Inside    Neighbour
======================  =========  ========  ========  ======================
ray_*, res_*            core_clk   470 ps    671 ps    traversal scheduler
miss_*, fill_*          core_clk   650 ps    491 ps    L2 crossbar channel
reg_*                   cfg_clk    5.0 ns    4.965 ns  register bus
======================  =========  ========  ========  ======================

The register port's write flag, address and write data are taken in cfg_clk
flip-flops with the request, and cross to core_clk copies that open only
after the synchronized request. Those paths are bounded to 1,176 ps from
cfg_clk, as the request is. core_rst_n and cfg_rst_n are asynchronous and bounded only
to 1,176 ps into their synchronizers.

The worst slack of each port group in functional mode is listed below, for
setup at SS and for hold at FF, the worst hold corner of every group (run
R17, sign-off timing). Output figures are exact. Input figures are the worst
of the endpoints whose own worst path starts at a port of the group. None of
these paths passes through a macro.

==============  =======================  ======================  =========================  ========================
Ports (R17)     Input setup, SS          Output setup, SS        Input hold, FF             Output hold, FF
==============  =======================  ======================  =========================  ========================
ray_*, res_*    +38.2 ps (ray_valid)     +403.9 ps (ray_ready)   +19.2 ps (ray_data[238])   +47.5 ps (res_data[50])
miss_*, fill_*  +26.1 ps (miss_ready)    +194.3 ps (miss_valid)  +28.6 ps (fill_data[191])  +76.5 ps (miss_addr[13])
reg_*           +4,637.5 ps (reg_req)    +4,782.8 ps (reg_ack)   +7.5 ps (reg_addr[3])      +45.4 ps (reg_rdata[8])
==============  =======================  ======================  =========================  ========================

The reset bound keeps +976.2 ps at SS (core_rst_n). Over every path of the
block, setup at SS closes with +16.9 ps and hold at FF with +4.0 ps, in both
modes (run R17). The worst setup path runs from register to register into
the tester's transform stage, but the worst hold path ends at a data input
of stack level 2 (``g_stack[2].stack.macro/wd_in[6]``), so the hold figure
is an estimate.
Every path into or out of a macro is an estimate, because the fakeram views
are typical only.

5 Resets
========

5.1 Reset inputs
----------------

core_rst_n and cfg_rst_n are active low and may be asserted and released
at any time, in any order, without regard to either clock. Each enters the
block through its own synchronizer. Both clocks must run while either reset
is low. The minimum lengths and the effect of each reset are listed below.

===========  =======================================  ==============================
Reset        Minimum low time                         Clears
===========  =======================================  ==============================
core_rst_n   4 rising edges of core_clk               every ray and the core, not the
                                                      register bridge
cfg_rst_n    4 rising edges of cfg_clk and 4 of       the register bridge only
             core_clk
===========  =======================================  ==============================

Matane-RNC interface, section 8, gives what each reset does at the ports.

5.2 L2 channel
--------------

The L2 crossbar's channel to this block must be reset by the same
core_rst_n, for at least as long as the block. While core_rst_n is low the
channel holds miss_ready and fill_valid low and forgets every miss of this
block that it has accepted and not yet filled. No fill is then owed across a
core reset, and a beat of an old line can never be taken as part of a new
one.

5.3 Traversal scheduler
-----------------------

A core reset loses every ray in the block, and every slot is free afterwards.
The scheduler must count every ray as lost, including a launch transferred at
the first three core_clk edges that sample core_rst_n low, which the block
drops. After the release, ray_ready stays low while the block invalidates
its 64 tag rows and rises within 80 core_clk cycles. In the four-state reset
simulation of the RTL of commit af300b6, and of the final netlist of run
R17, it rose 67 cycles after the first edge that sampled core_rst_n high.
Resetting the scheduler's side of the ports with core_rst_n is the simplest
way to meet these rules.

5.4 Sequence
------------

At power-up both clocks are started, and both resets are held low for at
least their minimum lengths and released in any order. Register accesses may
start in the first cfg_clk cycle after cfg_rst_n is released. An access that
arrives while the core is still in reset or in its tag walk is served when
the walk ends. Launches start when ray_ready rises. A core reset alone may be
applied at any time later, and so may a cfg reset alone as long as the
requester keeps reg_req low during it.

6 Scan
======

The block has full scan on eight chains of mux-D scan flip-flops, inserted
after synthesis and stitched after placement. In shift mode scan_en opens
every clock gate through its test enable. The modes are listed below.

======  =======  ====================================  ===========================================
Mode    scan_en  Clocks                                Scan port budgets outside
======  =======  ====================================  ===========================================
func    0        core_clk 1.176 ns, cfg_clk 10 ns      470 ps for chains 0 to 6, 5 ns for chain 7
shift   1        core_clk and cfg_clk 10 ns            5 ns for every chain
======  =======  ====================================  ===========================================

scan_in[i] and scan_out[i] are the ends of chain i, all on the north edge.
Chains 0 to 6 hold the core_clk flip-flops and chain 7 the cfg_clk
flip-flops. Each link runs from the inverting output of one scan flip-flop to
the scan input of the next, so a chain of odd length inverts the data that
it shifts. The chains of run R17 and the gate-level scan flush on its final
netlist are listed below.

=======  ========  ==========  ==============  ====================================
Chain    Clock     Flip-flops  scan_out        Scan flush (run R17)
=======  ========  ==========  ==============  ====================================
0 to 6   core_clk  2,104 each  not inverted    loaded and unloaded, no mismatch
7        cfg_clk   79          inverted        loaded and unloaded, no mismatch
=======  ========  ==========  ==============  ====================================

The flush compares scan_out with the loaded stream, inverted for a chain of
odd length, and found no mismatch on any chain, so the polarity in the table
is measured. The 14,807 scan flip-flops were shifted in 1,933 s of
simulation (run R17). In shift mode the scan ports keep +4,641.3 ps of setup
at SS (scan_in[6]) and +4,646.9 ps at the outputs (scan_out[0]), and +26.9
ps of hold at FF (scan_in[2]) and +68.8 ps at the outputs (scan_out[4]) (run
R17). The SRAMs are not scanned and lose their contents during a test.
scan_en must be 0 in functional operation, and both resets must be applied
after a test. scan_out is not defined by a reset, and in the four-state
reset simulation of the final netlist of run R17 scan_out[2], [6] and [7]
stayed unknown.

7 Power and IR drop
===================

The block has one supply, VDD, and ground, VSS, with pins on its M9 straps
(section 2). The nominal supply is 0.70 V. The timing corners of the Liberty
views are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

The power of run R17 was taken by the sign-off on the workload test of the
testbench, over 60.6 us of traffic in functional mode at TT, and is listed
below.

===========================  =========  =========
Share (run R17)              Power      Note
===========================  =========  =========
clock network                10.6 mW
sequential cells             7.7 mW
combinational cells          20.0 mW
macros                       75.0 mW    estimate
total                        113.3 mW   estimate
of which leakage             3.1 mW
===========================  =========  =========

The macro share rests on the typical-only fakeram views and on the fixed
power per macro of the sign-off limits, so it and the total are estimates.
The activity comes from a simulation without cell delays, so glitch power is
left out. At 0.70 V the total draws 161.8 mA (run R17, estimate).

The static IR drop is limited to 3% per rail at the typical corner, 21 mV on
VDD and 21 mV on VSS, measured inside the block from its M9 pins with ideal
supplies on the 13 straps of each rail. The drops of run R17 are listed
below.

======  ======  =======  =======  ===========================================
Rail    Limit   Drop     Drop     Worst point (run R17)
======  ======  =======  =======  ===========================================
VDD     3%      2.11%    14.8 mV  tag macro of bank 1 way 0, (193.327, 80.88)
VSS     3%      2.17%    15.2 mV  tag macro of bank 1 way 0, (193.327, 80.88)
======  ======  =======  =======  ===========================================

The IR analysis counts each macro at a fixed power, 3.0 mW for a 256x256,
0.8 mW for a 256x32 and 0.3 mW for a 64x21, which at 0.7 V gives 34.0 mA
for the 21 macros (estimate). The four node-data macros in the southeast
block draw 17.1 mA of it. The IR drops are estimates for the same reason as
the power. The drop in the chip's grid up to the block's M9 pins is outside
this share and adds to it, so the chip must hold its own share to meet its
limit.

8 Hand-off views
================

Every view is built by the repository's Makefile from the final database of
its revision, and none is committed. ``make views`` builds the A0 views in
``build/rnc/views`` and ``make views_b0`` the B0 views in
``build/rnc_b0/views``. ``make signoff`` builds both before signing each
off. The A0 figures of this document come from the views and reports of run
R17.

The Liberty views are timing models written by ``flow/views.tcl`` from the
routed database with its extracted parasitics. Each corner is written in a
session of its own, because with several corners loaded the fast view takes
the slow clock-to-output. The clock ports are given ideal input transitions,
so that the driving cell of the SDC is not counted into every arc. Every
corner uses the typical-only fakeram timing views, so every arc through a
macro is an estimate. The area in the Liberty cell (34,565.6 um2 in run
R17) is not the outline, which the LEF gives.

The A0 views are listed below. The views folder of run R17 holds these ten
files and no other. Its netlist contains no tap, fill or decap cell, and its
GDS and SPEF are byte copies of those of the final database.

==============  ===============  ================================================  ====================  ===================================
View            File             Made by                                           Corner                Use
==============  ===============  ================================================  ====================  ===================================
GDS             rnc.gds          ``make final`` (stock GDS merge), copied by       none                  chip layout merge, with the
                                 ``make views``                                                          fakeram macros as empty cells
LEF abstract    rnc.lef          ``make views``, flow/views.tcl                    none                  chip floorplan and routing
Liberty, SS     rnc_slow.lib     ``make views``, flow/views.tcl, slow session      SS, 0.63 V, 100 C     chip setup timing
Liberty, FF     rnc_fast.lib     ``make views``, flow/views.tcl, fast session      FF, 0.77 V, 0 C       chip hold timing
Liberty, TT     rnc_typical.lib  ``make views``, flow/views.tcl, typical session   TT, 0.70 V, 25 C      typical timing
netlist         rnc.v            ``make views``, flow/views.tcl                    none                  chip netlist, without tap, fill and
                                                                                                         decap cells
SPEF            rnc.spef         ``make final``, flow/final.tcl, copied by         one RC set for every  flat chip timing
                                 ``make views``                                    corner
SDC, func       rnc_func.sdc     constraints of the mode, copied by                every corner          block timing in functional mode
                                 ``make views``
SDC, shift      rnc_shift.sdc    constraints of the mode, copied by                every corner          block timing in scan shift mode
                                 ``make views``
pin order       rnc_pins.csv     ``make views``, flow/views.tcl                    none                  port, direction, edge, layer and
                                                                                                         centre of every pin
==============  ===============  ================================================  ====================  ===================================

The B0 views are built the same way from the B0 final database and are
listed below. ``make b0`` runs the ECO (flow/b0.tcl), its route
(flow/b0_route.tcl), the marker stage (flow/eco_markers.tcl), the threshold
swaps on the route's extraction (flow/b0_vt.tcl), the growth of drivers
into empty sites over their own wires (flow/b0_size.tcl), a larger driver
and a new route for a net still over (flow/b0_reroute.tcl) and the fill
and extraction (flow/b0_final.tcl) on a copy of the A0 final database. The
B0 views of B0 on R17 were built from a final database that its sign-off
did not pass (section 9).

==============  ===================  ================================================  ====================  ===============================
View            File                 Made by                                           Corner                Use
==============  ===================  ================================================  ====================  ===============================
GDS             rnc.gds              ``make b0`` (stock GDS merge), copied by          none                  chip layout merge
                                     ``make views_b0``
LEF abstract    rnc.lef              ``make views_b0``, flow/views.tcl                 none                  as A0, outline and pins frozen
Liberty, SS     rnc_slow.lib         ``make views_b0``, flow/views.tcl, slow session   SS, 0.63 V, 100 C     chip setup timing
Liberty, FF     rnc_fast.lib         ``make views_b0``, flow/views.tcl, fast session   FF, 0.77 V, 0 C       chip hold timing
Liberty, TT     rnc_typical.lib      ``make views_b0``, flow/views.tcl, typical        TT, 0.70 V, 25 C      typical timing
                                     session
netlist         rnc.v                ``make views_b0``, flow/views.tcl                 none                  chip netlist
SPEF            rnc.spef             ``make b0``, flow/b0_final.tcl, copied by         one RC set for every  flat chip timing
                                     ``make views_b0``                                 corner
SDC, func       rnc_b0_func.sdc      B0 constraints, copied with rnc_func.sdc,         every corner          block timing in functional mode
                                     which they read
SDC, shift      rnc_b0_shift.sdc     B0 constraints, copied with rnc_shift.sdc,        every corner          block timing in scan shift mode
                                     which they read
pin order       rnc_pins.csv         ``make views_b0``, flow/views.tcl                 none                  as A0, pins frozen
==============  ===================  ================================================  ====================  ===============================

The SDC files tie the port budgets to the port reference through a helper of
the sign-off installation, which is not among the views (section 9).

9 Open items
============

A0 of the current RTL is not signed off and has no final layout yet. The RTL
changed at commits 378aa38 and d0e18a3, which hold a decision slot for a
blocked park only when the park needs it and none for the read-ahead of the
parked head. Run R17 built A0 from synthesis on the RTL of commit af300b6,
and its sign-off ended in SIGNOFF OPEN with 27 checks passed and the goals
check open on the workload figure, which the RTL of d0e18a3 meets in the
testbench (2.0000 cycles per node test). The own checks (188 of 188), the
scan flush and the four-state reset of run R17 passed on the same final
database. Every A0 figure of sections 1 to 8 comes from run R17, so the
figures are of the RTL before 378aa38. On the RTL
before af300b6, A0 was signed off in run R14 (SIGNOFF PASS, 27 checks
passed, no pending row).

The clock items that run R10 had left open meet their limits in run R17:
the clock-tree slew (71.2 ps at SS against 120 ps), the macro clock offsets
(-13.3 to +13.2 ps against 15 ps) and the port registers (25.0 ps from the
port reference at SS against 30 ps), all in sections 4.2 and 4.3. The
shift-mode budget of the scan ports is 5 ns in the SDC and in the sign-off,
as in the specification (section 6). The grid with the sparser rail cuts has
been routed since run R11 and is the grid of the R17 database. The items
below are still open for A0.

- The sign-off's clocks check allows the port registers 58.8 ps from the
  port reference, and the specification 30 ps. The 30 ps budget is checked
  only by reading the sign-off's figure (section 4.2).
- The LEF obstructions start 1.237 um above the lower edge of the outline
  (run R17), so a strip of that height along the south edge is not
  obstructed. No keep-out beyond the outline is defined.
- The SDC views of run R17 read a helper of the sign-off installation that
  chooses the port reference, and it is not delivered with them.
- The order of each scan chain is written by the flow beside the placed
  database and is not among the views. The polarity of each chain is given
  in section 6.
- The sign-off's DRC deck ran on 134 of the die's 667 windows in run R17,
  and the 78,804 markers in the 16 rules that stock blocks also break were
  not judged. The fakeram macros are empty cells in the GDS and were taken
  as their LEF pins.
- The A0 database was not built by one ``make final`` from a clean
  checkout. R17 started with an empty build folder, but it went on twice
  from the tree stage after fixes to the flow (commits f17691d and b835c59)
  and kept the stages before it, whose inputs had not changed (run R17
  record, section 2).
- The extraction of run R17 gives about a thousand STA-1652 warnings on
  nodes of scan-enable tree nets. What they remove from the shift-mode
  parasitics of the SPEF view was not checked.

B0 is not signed off. B0 on R17 changed 1,888 cells of R17's final
database by its own count (1,878 by the sign-off's) against the cap of
5,001, and has no data net over 80 ps. Its sign-off ended in SIGNOFF FAIL
with 27 checks passed, the electrical check among them. The goals check is
open on the workload item. The rtl check failed with 485 result-bank
registers unpaired, while the equiv check of the same run proved the
netlist equal to the synthesized one, which A0's rtl check matches to the
RTL, and its items now stand in the sign-off's pending list as faults of
the command (record of B0 on R17, section 6). The figures in which B0
differs from A0 are listed below, from the two sign-offs and the own checks.

==================================  ===========  ==========================
Figure                              A0 (R17)     B0 on R17
==================================  ===========  ==========================
hold uncertainty                    5 ps         10 ps
setup WNS at SS                     +16.9 ps     +3.5 ps
hold WNS at FF                      +4.0 ps      +0.9 ps (estimate, at a
                                                 data macro's input)
data nets over 80 ps at SS          365          0 (worst 79.99 ps)
standard cells                      125,032      126,653
cell area                           17,594 um2   17,748 um2
SLVT share                          17.93%       17.83%
hold-buffer area                    3.14%        3.19%
clock-pin slew at TT                44.1 ps      44.5 ps
power (estimate)                    113.3 mW     113.4 mW
==================================  ===========  ==========================

The clock tree, its wires, the macros, pins and power grid are A0's in
B0 (the sign-off's frozen check and the own B0 checks). Swaps and hold
buffers on register inputs change the load on the tree slightly, which
moved the clock figures by under 0.5 ps. The own clock check on the B0
database is listed below against A0's, in func mode.

==================================  ==================  ==================
Clock figure                        A0 (R17)            B0 on R17
==================================  ==================  ==================
insertion at SS / FF                335.6 / 237.8 ps    335.4 / 238.3 ps
skew at SS / FF                     66.5 / 43.9 ps      66.4 / 44.4 ps
macro offsets at SS                 -13.3 to +13.2 ps   -13.2 to +13.7 ps
macro offsets at FF                 -11.6 to +12.1 ps   -11.5 to +12.4 ps
clock-tree slew at SS / FF          71.2 / 68.3 ps      70.6 / 68.6 ps
==================================  ==================  ==================
