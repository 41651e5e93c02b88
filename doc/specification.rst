.. ===========================================================================
.. specification.rst : Matane-RNC block specification
.. ===========================================================================

=================================
Matane-RNC ray node cache (rnc)
=================================

1 Design
========

1.1 Function
------------

The block walks up to 256 rays of one compute unit through a compressed
four-wide bounding volume hierarchy (BVH). A ray arrives on the launch port
and is written into a 256-slot ray store. It then fetches one node line at a
time. Pending fetches wait in a reorder window that groups them by line
address, so rays that want the same node are tested one after the other from
a single read of the line. The node cache holds 512 lines of 64 bytes in two
banks of four ways. The box tester moves the ray into the node's quantized
frame and tests the four children in two cycles. The stack unit orders the
hit children by entry distance, emits a record for every leaf hit, continues
with the nearest internal child and pushes the other internal children onto
the ray's stack. When no internal child is hit, the nearest stacked entry is
popped, and a ray with an empty stack completes. Misses leave on the miss
port and lines return on the fill port. Records leave on the result port,
out of order between rays.

The block is implemented flat as one hardened level, top module ``rnc``, in
the ASAP7 kit with 21 fakeram7 macros. It runs on core_clk at 850 MHz.
Registers are reached through a request/acknowledge port on cfg_clk, which is
asynchronous to core_clk. The ports, the register map and the external data
formats are defined in the document Matane-RNC interface. The box test
arithmetic is defined in the document Box tester (rnc_tester).

1.2 Main figures
----------------

The main figures of the design are listed below.

=====================================  ==============================================
Figure                                 Value
=====================================  ==============================================
Ray slots                              256
Window entries (``WINDOW_ENTRIES``)    16, legal 16 to 40
Node cache                             32 KB, 2 banks x 4 ways x 64 sets, 64-byte lines
Stack                                  8 entries per ray
Result queue                           40 records
Sustained rate                         one node test every two cycles
Next fetch eligible                    13 cycles after the decision, for the first ray
                                       of a group on a hit
core_clk                               1.176 ns (850 MHz)
cfg_clk                                10 ns (100 MHz), asynchronous
Standard cells after synthesis         113,928, of which 14,765 flip-flops
                                       (run R09, frozen RTL)
=====================================  ==============================================

2 Units and memories
====================

The block is divided into the units listed below. The top module ``rnc``
instantiates them, and ``rnc_fetch`` holds the window, the cache, the fill
engine and the miss queue.

===================  ===================  ===================================================
Unit                 Module               Function
===================  ===================  ===================================================
launch               rnc_launch           accepts launches, writes the ray store, inserts the
                                          root into the window or parks it
ray state            rnc_ray_state        place and restart flag of every slot, active
                                          indices, parked list and activation
window               rnc_fetch            line entries, merges, held lists, oldest-first
                                          decisions
cache                rnc_fetch            tag lookup and parity, bank select, line register
fill and miss        rnc_fetch            miss queue, victim choice, tag and data writes,
                                          invalidate walk
tester               rnc_tester           box test of four children, latency 7 cycles
stack unit           rnc_stack_unit       distance table, sort, records, push, pop,
                                          overflow
result               rnc_result           result queue, credits, result port
registers            rnc_regs,            register file and the cfg_clk bridge
                     rnc_reg_bridge
===================  ===================  ===================================================

Every memory is a single-port fakeram7 macro behind a wrapper with a read
port and a write port (``rnc_sram_256x256``, ``rnc_sram_256x32``,
``rnc_sram_64x21``). Read data is valid in the cycle after the read and is
captured then. Each wrapper contains an assertion that a read and a write never
meet in one cycle. The memories are listed below.

=============  ==================  =====  ==========  ===========  ==========================
Memory         Macro               Count  Words       Row          Content
=============  ==================  =====  ==========  ===========  ==========================
node data      fakeram7_256x256    4      256 x 256   {set, way}   low or high half of a line
                                                                   of one bank
tags           fakeram7_64x21      8      64 x 21     set          tag word of one way of one
                                                                   bank
ray stacks     fakeram7_256x32     8      256 x 32    slot         stack level k in macro k
ray store      fakeram7_256x256    1      256 x 256   slot         ray word
=============  ==================  =====  ==========  ===========  ==========================

3 Data formats
==============

The ray word, the node line and the result record are external formats and
are defined in the document Matane-RNC interface, sections 3 and 7. The
formats below are internal.

3.1 Line address
----------------

A node is named by a 26-bit line address. Bit 0 selects the bank, bits 6:1
the set, and bits 25:7 form the 19-bit tag. Consecutive lines therefore
alternate between the banks.

3.2 Tag word
------------

Each tag macro holds one way of one bank, at row set. The word is laid out as
follows.

=======  =========================================
Bits     Field
=======  =========================================
[18:0]   tag (line address bits 25:7)
[19]     valid
[20]     parity, the XOR of bits [19:0]
=======  =========================================

A tag word whose parity fails is treated as an invalid way, so the lookup
misses and the line is fetched again, and ERROR[0] is set. While
CONTROL.parity_inject is set, every tag word written by a fill carries the
inverted parity.

3.3 Data rows
-------------

Bank b uses a low macro for line bits [255:0] and a high macro for bits
[511:256]. A line in set s and way w sits at row {s, w} (set in row bits
7:2, way in bits 1:0) of both macros of its bank, so one read returns the
whole 512-bit line.

3.4 Stack word and distance table
---------------------------------

A stack word holds a node line address in bits [25:0], and bits [31:26] are
zero. Level k of every ray lives in stack macro k at row slot.

A parked ray uses level 0 for its root and level 1 for the slot of the next
parked ray, in bits [7:0].

The stack keys of the active rays are held in flip-flops of the stack unit, in
a distance table of ``WINDOW_ENTRIES`` rows, one per active ray. A row holds,
for each of the eight levels, a valid bit and a 23-bit key (192 bits a row,
3,072 flip-flops at 16 entries), and the level of the ray's pop candidate. The
key of a child is bits [30:8] of its reported entry distance in FP32. A parked
ray needs no row.

4 Traversal
===========

4.1 Life of a ray
-----------------

A launch on a free slot writes the ray word into the ray store and starts the
ray at its root line. A launch to a busy slot is accepted on the port and
dropped, sets ERROR[1] and changes nothing else.

Every ray is in exactly one place at a time: parked, in a window entry, in
the lookup and tester pipeline, or done. A ray in a window entry or in the
pipeline is active, and at most ``WINDOW_ENTRIES`` rays are active. Each
active ray holds at most one window entry, so an insert always finds a
matching or a free entry and the tester never waits for the window. A slot
becomes free when the ray's completion record enters the result queue.

4.2 Node test
-------------

One node test proceeds as follows.

1. The tester computes, for every valid child c, hit[c] and the reported entry
   distance t_entry[c] by the arithmetic of Box tester (rnc_tester), section 4.
2. The hit children are ordered by t_entry, ascending, with ties to the lower
   child index.
3. In that order, every hit leaf child emits a leaf-hit record with its
   pointer and t_entry.
4. The first hit internal child in that order is the next node. The other hit
   internal children are pushed onto the ray's stack (section 4.3).
5. If no internal child is hit, the stack entry with the smallest key is
   popped and is the next node. If the stack is empty, the ray emits its
   completion record, with the restart flag, and ends.

The block never shortens t_max. The reference model implements exactly these
rules.

4.3 Ray stack
-------------

The stack of a ray is a set of up to eight entries, one per level. It is not
a last-in first-out list. The rules below decide which entry is popped and
which is dropped.

- Pop takes the valid entry with the smallest key, and on equal keys the
  lowest level.
- A push of n new children (n at most 3) into a stack with m valid entries
  drops m + n - 8 candidates when m + n exceeds 8. The dropped candidates are
  those of largest key among the m stored entries and the n new children. On
  equal keys a new child is dropped before a stored entry, a higher child
  index before a lower one, and a higher level before a lower one. The ray's
  restart flag is then set.
- The surviving new children take the lowest free levels, in order of child
  index (the lowest child index takes the lowest free level).

For example, a ray holds keys 10, 20, 30, 40, 50, 60 and 70 at levels 0 to 6,
and its test pushes child 1 with key 65 and child 3 with key 25. One of the
nine candidates must go, and it is the stored key 70 at level 6. The restart
flag is set, child 1 takes level 6 and child 3 takes level 7. Had child 1
carried key 70, child 1 would have been dropped instead.

The pop candidate is kept in the ray's distance-table row, so it is known
before the ray enters the tester, and its level is read from the stack macro
in cycle 1. If the test finds no internal hit, that entry is the next node,
and its level is cleared in the row update of cycle 13. A parked ray's root is
written to level 0 of its stack row, and activation takes it with an empty
distance-table row (section 5.7).

For the sort, the stack unit reads the ray's distance-table row again in
cycle 8, compares the stored keys in pairs in cycle 9 and ranks them in cycle
10. The pop choice and the entries that an overflow can drop are therefore
taken from flip-flops in cycle 11.

5 Window and cache pipeline
===========================

5.1 Window entries
------------------

The window holds ``WINDOW_ENTRIES`` entries, each for one line. At most one
entry exists for a line, in every state, so an insert either joins the entry
of its line or takes a free entry. The states are listed below.

===========  ===========================================================  ======================
State        Meaning                                                      Next state
===========  ===========================================================  ======================
free         unused                                                       waiting, on an insert
waiting      holds rays, no lookup made                                   issued, on a decision
issued       decision made, lookup in flight until cycle 3 of the         streaming on a hit,
             group's first ray                                            miss on a miss
streaming    rays of the group enter the tester, one a slot               free, or waiting if
                                                                          it has held rays
miss         miss request queued or outstanding, group waiting            ready, when filled
ready        line written by a fill, its way kept from replacement        issued, on a decision
===========  ===========================================================  ======================

An entry keeps a list of its rays. Rays taken into the pipeline while the
entry is issued stay on the list and are removed only on a hit, so a miss
puts the whole group back. An entry stays allocated until its last ray has
entered the tester, so a ray that merges into an issued or streaming entry
goes either with that group or with its held rays (section 5.6).

5.2 Decisions and access parity
-------------------------------

A free-running parity bit, cleared by the core reset, marks even and odd
cycles. Even cycles are decision slots. In each slot at most one ray enters
the pipeline, and it is either the next ray of the streaming group or the
first ray of a new decision. At most one entry streams, and it takes every
slot that admits a ray until its streamed rays have entered. A new decision
picks the oldest waiting or ready entry. A ray enters only if five result
credits are free (section 5.9) and the slot is not held for a park
(section 5.7). The decision, with the entry's state change,
completes in one cycle, so decisions in consecutive slots never name the same
line. An eligible entry is passed by at most two new decisions for every entry
older than it, so at most 2 (``WINDOW_ENTRIES`` - 1) times in all.

The cycle of a ray counts from its slot (cycle 0), so every cycle of a ray
has the parity of its number. Every macro reads on one parity and writes on
the other, as the following table shows. An access takes place at the clock
edge at the end of the named cycle.

===========  ============  ====================================  =====================================
Macro        Read edges    Reads                                 Writes (on the other parity)
===========  ============  ====================================  =====================================
tags         odd           lookup, cycle 1 of a decision         fill engine, invalidate walk
ray store    odd           cycle 1 of every ray                  launch
stacks       odd           pop candidate, cycle 1, and           pushes, cycle 14, and park (levels
                           read-ahead of the parked head         0 and 1)
                           (levels 0 and 1)
data         even          cycle 2 of a decision                 fill beats
===========  ============  ====================================  =====================================

5.3 Pipeline
------------

The pipeline of one ray is given below. The next-fetch figure is taken from
it, one stage a cycle.

=======  ===============================================================================
Cycle    Work
=======  ===============================================================================
0        decision: the ray entering is chosen, five credits are taken
1        tag read (first ray of a decision only), ray store read, read of the pop
         candidate's stack level
2        tag compare and parity, way to the data macros, data read (first ray only)
3        data out, bank select, line register loaded (first ray only), lookup result
4 to 10  tester: ray and line presented in cycles 4 and 5, result registered at the
         end of cycle 10
11       sort, next node, push list
12       overflow choice, window insert of the next node, records into the result
         queue, unused credits returned
13       entry eligible, push levels and distance-table row update
14       decision at the earliest, stack writes at the end of the cycle, pop candidate
         of the updated row
=======  ===============================================================================

The first ray of a group is eligible for its next fetch 13 cycles after the
group's decision on a hit. The k-th later ray of the group enters at slot 2k
and is eligible at 13 + 2k, which the specification counts as contention.

The pushes are written at the even edge that ends cycle 14, two cycles after
the next-node insert, so that the macro inputs are driven from flip-flops. A
ray's next decision falls in cycle 14 at the earliest, so its next pop read is
at the end of cycle 15 at the earliest and always sees its own pushes. The
delay therefore shows nowhere in the traversal.

5.4 Line register
-----------------

The data macros are read once per decision. The line register is loaded at
the end of cycle 3 of the group's first ray, on a hit only, and holds the
line until the group's last ray has taken it. The tester copies what it needs in its cycles
4 and 5. A new decision at slot s loads the register at the end of s + 3,
after the previous group's last ray, which entered at s - 2 at the latest, has
used it in s + 2 and s + 3. A fill may therefore replace a way in the data
macros while a group still streams from its line.

5.5 Speculative streaming and the kill on a miss
------------------------------------------------

The second ray of a group enters at slot 2, before the lookup result is
known. The result is known in cycle 3 of the first ray, which is cycle 1 of
the second. On a miss the first ray, and the second if it entered, are killed.
They are not tested, they return all five credits each, they are not counted
as node tests, and they stay in the entry. The entry goes to miss with its
whole group and sends the line's only miss request. No third ray enters,
because the miss is known before slot 4.

5.6 Merges and held merges
--------------------------

An insert matches the entry of its line in any state. The outcome depends on
that state, as the following table shows.

+----------------------------------------------+----------------------------------------------+
| Entry of the line                            | Outcome of the insert                        |
+==============================================+==============================================+
| none                                         | A free entry is allocated, as the youngest.  |
+----------------------------------------------+----------------------------------------------+
| waiting, miss or ready                       | The ray joins the group.                     |
+----------------------------------------------+----------------------------------------------+
| issued or streaming, the current stream,     | The ray joins the stream behind the rays     |
| with no held rays and no other entry waiting | already in it.                               |
| or ready                                     |                                              |
+----------------------------------------------+----------------------------------------------+
| issued or streaming, in any other case       | The ray is held.                             |
+----------------------------------------------+----------------------------------------------+

Once a ray is held, every later merge into the entry is held too, so the held
rays are always the tail of the list. A stream ends when its cursor reaches
the end of the list or the first held ray, or when a newer decision has been
made. If the entry then has held rays, it returns to waiting as the youngest
entry with the held rays as its group, and otherwise it is freed. A merge in
the cycle of the stream's last take is held in the same way, so the entry
waits instead of being freed. When held rays return to waiting in the cycle
in which another entry is allocated, the allocated entry is the younger. A
line that keeps gaining rays therefore cannot keep the tester from other
waiting lines.

Next-node inserts (cycle 12) fall on even cycles, and launch and activation
inserts on odd cycles. At most one insert is made in a cycle, and every
insert is accepted. An insert is registered and takes effect at the end of
the next cycle, so the next-node insert of cycle 12 is seen by the decision
of cycle 14.

5.7 Parking and activation
--------------------------

A launch is parked when ``WINDOW_ENTRIES`` rays are active or when any ray is
parked. Otherwise its root is inserted into the window at once. Parking
writes the root to level 0 of the slot's stack row. The parking order is a
list linked through level 1, which a parked ray does not otherwise use, so
when other rays are parked the slot is also written to level 1 of the last
parked ray's row. Because every launch parks while any ray is parked, new
launches never overtake parked rays.

The root and the link of the oldest parked ray, the head of the list, are
read ahead into registers at odd edges at which the issued ray does not read
the same level, or are taken straight from the park when the list was empty.
An activation therefore needs no macro access of its own. The head is
activated when fewer than ``WINDOW_ENTRIES`` rays are active. Its root is
inserted into the window, the link names the new head, and the ray's
distance-table row starts empty.

A park needs a write edge at which no push is written into levels 0 and 1
(cycle 14). After 7 write edges at which a park was blocked, the next
decision slot is held only if the pushes of that slot's own edge, which the
stack unit knows in the cycle before, block the park again. A park that
goes through at that edge therefore costs no slot. The held slot issues no
ray, so the write edge of its cycle 14 is free. That edge is the last from
which ray_ready returns within 32 cycles (30 cycles low at most). A ray's
pushes are known only in its cycle 13, so a park that is blocked at the held
slot's edge and goes through at one of the six edges after it still costs
the held slot.

The read-ahead needs a read edge that the issued ray leaves free (cycle 1),
and it holds no decision slot. While it waits, no ray enters the window, so
the active rays can only complete. With 7 or more rays active every slot can
be filled without an activation. With 6 or fewer, each ray issues at most
once in 7 slots, so at least one slot in 7 issues no ray and leaves both
levels free.

5.8 Fill engine and miss queue
------------------------------

A miss request carries the line address. At most one miss is outstanding per
line and per window entry, so at most ``WINDOW_ENTRIES`` misses are queued or
outstanding. Fills return in request order, two 256-bit beats per line, low
half first. fill_ready is asserted only while a miss is outstanding.

The fill engine takes one line at a time. fill_ready comes from a flip-flop,
and for a new line it rises only after a cycle in which the engine is idle,
a miss is outstanding, no walk is pending or running, and at least one way of
the oldest miss's set is not needed by a ready entry. If all four ways are
needed, fill_ready therefore stays low until one of those entries issues. The
victim is chosen among the ways that are not needed when the low beat is
taken. The first invalid way that is not needed is taken if there is one,
so a set that holds fewer than four lines never replaces a valid line. In a
full set the victim is the first way not needed from a replacement pointer
shared by all sets, which moves past each filled way. The valid bits come from
a flip-flop copy of the tag valid bits (64 rows covering both banks, written
with the tag macros), and the row of the oldest miss's set is read two cycles
before its low beat can be taken.

The engine writes the victim's tag invalid at the first even edge after the
low beat and then waits two cycles. It writes both halves of the line, from
the fill staging, at the first odd edge after the wait at which the high beat
is staged, and writes the tag valid at the next even edge, when the entry
becomes ready. A lookup that reads the tags in between sees the way invalid.
A lookup that read the old tag at an odd edge reads its data at the next even
edge, before any data write, so the wait is margin rather than a need. It
costs two cycles a fill.

5.9 Result credits
------------------

Each ray takes five record credits from the 40-record result queue at its
decision slot, and no ray enters without them. Five records cover the worst
node test, four leaf hits and a completion. Unused credits return in cycle 12,
with a bypass into the next decision, and killed rays return all five. The
credit check (credit_ok) is registered one cycle ahead of the decision that
uses it and includes the credits returned in that cycle. The credit of a
record that leaves on the port returns a cycle late, to keep res_ready off the
adder. At one ray every two cycles, seven rays are in flight between cycles 0
and 12 (35 credits), and the remaining five let a new ray enter while the
oldest ray's records are written. The result port carries one record a cycle,
so a workload that emits more than two records per node test is limited by the
port, not the tester.

5.10 Invalidate walk
--------------------

A write of 1 to CONTROL.invalidate starts the invalidate-all walk. Launches and
activations are held, with ray_ready low, from the moment the write is
performed in the core until the walk ends. The walk starts when the fill
engine has finished the line it is writing, and no new fill is accepted while
a walk is pending or running. At the start every ready entry returns to
waiting, so its next decision looks the line up again. The walk writes every
tag row invalid on the tag write parity, in 128 cycles, and at its end every
tag is invalid. The write's acknowledge follows the last row through the
served-flag synchronizer. Rays already active go on during the walk and may
use lines from before it, and a fill for a miss sent before the walk may be
accepted after it, so its line can be valid by the acknowledge.

The core reset runs the same walk on every cycle, in 64 cycles, with every
ready output low.

6 Clocks, resets and test
=========================

6.1 Clocks and modes
--------------------

The block has two clocks and two timing modes, as listed below.

===========  ======  ===========  ===============================================
Clock        Mode    Period       Source
===========  ======  ===========  ===============================================
core_clk     func    1.176 ns     GPU spine tap at the southwest corner
core_clk     shift   10 ns        scan tester
cfg_clk      func    10 ns        register bus clock, asynchronous to core_clk
cfg_clk      shift   10 ns        scan tester
===========  ======  ===========  ===============================================

Setup uncertainty is 35 ps on every clock. Hold uncertainty is 5 ps for A0
and 10 ps for B0. Apart from the reset synchronizers, the only crossing
between the clocks is the register bridge. Its request and its served flag
pass through two-flop synchronizers (``rnc_sync``). Its write flag, address
and data are taken in cfg_clk flip-flops at the edge that sets the request
flip-flop and change only at the next request, so the core copy, which opens
after the synchronized request, never samples a changing field, and a cfg
reset cannot change the fields before it resets the core half. The served flag is registered in a flip-flop
of its own in the core_clk half rather than decoded from the bridge's state
register, because a decode can glitch between states and the synchronizer
would sample the glitch.

6.2 Resets
----------

Every flip-flop has a synchronous reset or none, because no ASAP7 scan
flip-flop has an asynchronous reset. Each reset input enters through its own
synchronizer (``rnc_reset_sync``), which samples the input like data. Its
output asserts at the second clock edge that samples the input low and
releases at the second edge that samples it high. core_rst follows the core
synchronizer through one more flip-flop. The ready and valid flip-flops of
the core ports are reset by either, so they are already low at the edge
where core_rst takes effect and no port transfers while the core is in
reset. The internal resets and what they clear are listed below.

================  ==========  ============  ================================================
Reset             From        Clock         Clears
================  ==========  ============  ================================================
core_rst          core_rst_n  core_clk      every core_clk flip-flop except the bridge's
                                            core half, then runs the 64-cycle tag walk
port_rst          core_rst_n  core_clk      ray_ready, fill_ready, res_valid and
                                            miss_valid, from one edge before core_rst
cfg_rst           cfg_rst_n   cfg_clk       the bridge's cfg half
bridge_rst        cfg_rst_n   core_clk      the bridge's core half
================  ==========  ============  ================================================

The bridge's core half is not on core_rst, so a request that was served
before a core reset keeps its acknowledge and read data, and a new request
waits until the walk ends. What each reset does at the ports, and its minimum
length, is given in Matane-RNC interface, section 8.

6.3 Clock gates
---------------

Clock gates are ICGx1 cells behind the wrapper ``rnc_clock_gate``. Every
register group of 16 bits or more that holds its value in most cycles is
gated (window entries, the line register, distance-table rows, ray-state
groups, result queue words, fill staging, counters). The wrapper drives the
cell's enable with the register enable ORed with the domain's synchronized
reset, so a synchronous reset reaches every gated flip-flop. The cell's test
enable is scan_en.

The clock-tree stage makes every gate an ICGx4 in SLVT and clones each gate
that drives more than 12 registers, or registers spread over more than 20 um,
so that every gate drives its registers directly from the depth of a leaf
buffer. A clone takes the gate's clock,
enable and test enable, and one group of its registers from a bisection by
location. The synthesized netlist of run R08 has 322 gates, and the clock-tree
stage added 874 clones.

6.4 Scan
--------

Scan is inserted after synthesis. Every flip-flop becomes a mux-D scan
flip-flop (SDFH) after the floorplan, and the chains are stitched after
detailed placement. SDFH has only an inverting output, so every link of a
chain inverts. The SRAMs are not scanned. In shift mode scan_en is 1, every
clock gate is open through its test enable, and both clocks run at 100 MHz.
In func mode scan_en is 0.

The chains of run R08 are listed below.

=========  ==========  ===========  ================================================
Chain      Clock       Flip-flops   Order
=========  ==========  ===========  ================================================
0 to 6     core_clk    2,103 or     one vertical band each, west to east, walked
                       2,104        down its west half and up its east half in
                                    strips 4 um high
7          cfg_clk     38           the register bridge's cfg half, north to south
=========  ==========  ===========  ================================================

Each chain starts at a buffer beside its scan_in pin and ends at a buffer
beside its scan_out pin, all on the north edge. No chain ends on the first
stage of a synchronizer. The flow writes the order of every chain to
``3_scan_chains.txt`` beside the placed database, for the shift simulation.

7 Floorplan
===========

7.1 Core size
-------------

The core is sized by the floorplan stage for a utilization of 52%, counting
the standard cells of the synthesized netlist and the macros, in a rectangle
of 1.3:1, wide east to west. With A_cells the standard-cell area and A_macros
the macro area, the core area, width and height are

    A_core = (A_cells + A_macros) / 0.52

    W = sqrt(1.3 A_core),  H = A_core / W

rounded up to whole sites of 0.054 um and whole rows of 0.27 um. The die adds
a margin of 2.16 um on every side. The inputs of run R03 (commit 357c78c) are
listed below.

==============================  ======  ===============  ============
Item                            Count   Area each (um2)  Area (um2)
==============================  ======  ===============  ============
fakeram7_256x256 (33.25 x 84)   5       2,793.00         13,965.0
fakeram7_256x32 (8.36 x 42)     8       351.12           2,809.0
fakeram7_64x21 (5.51 x 11.2)    8       61.71            493.7
A_macros                                                 17,267.7
A_cells, synthesis (run R03)    96,646                   12,943.5
==============================  ======  ===============  ============

This gives a core of 5,090 sites by 783 rows, **274.86 x 211.41 um** (58,108
um2), at 52.0% utilization (runs R03 and R04, which share the floorplan).
A_cells is taken before scan replacement and placement buffering, so the
utilization rises during placement, to 56.7% in R03. Every 1,000 um2 of cells
adds 1,923 um2 of core, about 1.6% on each side.

The planned size is the measured one. The synthesis of the frozen RTL has
113,928 standard cells, 99,163 logic cells and 14,765 flip-flops (run R09),
against the plan's estimate of 50,000. The difference is the tester, which
alone takes about 70,000 cells in its own trial synthesis (Box tester
(rnc_tester), section 7.1), against the 20,000 of the plan. The first
synthesis, at 24 window entries, gave 103,982 logic cells (run R01), so
``WINDOW_ENTRIES`` was set to 16, the end of the accepted range of 16 to 40
nearest the estimate.

7.2 Macro placement
-------------------

The macros are placed by the flow from the core outline, so the placement
follows the core size of section 7.1. Macros keep their pins on a vertical
edge, so only R0 and MY are used, pins west and east respectively. Every
channel between facing macros is at least 15 um wide, because shorter rows get
no tap cells, and rows are cut with a halo of 2 um around every macro.
Coordinates are in um from the lower-left corner of the core and give the
lower-left corner of each macro's outline. The placement of run R08 is
listed below.

========================  =====  ======  ==================================  =========
Macros                    Count  Orient  Lower left                          Pins face
========================  =====  ======  ==================================  =========
ray store                 1      MY      (0.00, 132.288)                     east
stack levels 0, 1         2      MY      (62.694, 0.00), (62.694, 43.008)    east
stack levels 2, 3         2      R0      (86.054, 0.00), (86.054, 43.008)    west
stack levels 4, 5         2      MY      (94.414, 0.00), (94.414, 43.008)    east
stack levels 6, 7         2      R0      (117.774, 0.00), (117.774, 43.008)  west
tags, bank 0 ways 0 to 3  4      R0      (188.844, 118.224 - 11.232 w)       west
tags, bank 1 ways 0 to 3  4      R0      (188.844, 73.296 - 11.232 w)        west
data, bank 0 low          1      MY      (194.354, 85.008)                   east
data, bank 0 high         1      R0      (247.604, 85.008)                   west
data, bank 1 low          1      MY      (194.354, 0.00)                     east
data, bank 1 high         1      R0      (247.604, 0.00)                     west
========================  =====  ======  ==================================  =========

The four data macros form a block of 86.5 x 169 um in the southeast corner,
flush with the south and east edges, bank 1 in the south row and bank 0 above
it, 1.008 um (21 M4 tracks) higher. In each row the low macro is mirrored, so that both halves face a central
data channel, which holds the bank multiplexer, the line register and the fill
staging. Neither row is flipped north to south, so the clock pins of each row
lie near its top edge, at 83.7 and 168.7 um. The earlier plan put the block
in the northeast corner with bank 0 flipped, so that all four clock pins met
at the seam. The flow does neither, so the clock pins of bank 0 are about
85 um farther from the clock pin than those of bank 1 (section 8.2). A strip
of 47.3 um north of the block holds standard cells. The line leaves the channel westward on M6, about 40 um
over the low column and the tags, into the tester.

The eight tag macros stand in one column against the back of the low column,
centred on the seam between the banks, bank 0 above it, pins west. A tag is
11.2 um high, which is off the M4 track pitch of 0.048 um, so the tags step by
11.232 um (234 tracks) to keep every pin on a track. The slits of 32 nm
between them hold no row. The ray store sits in the northwest corner with its
pins east, next to the launch pins of the west edge. The stack macros stand in
four columns flush with the south edge, centred between the west edge and the
tag column, south of the tester. The columns are mirrored, plain, mirrored and
plain, so that levels 0 and 1 face levels 2 and 3 across one channel, levels 4
and 5 face levels 6 and 7 across another, and the two pairs stand back to
back. The fill and miss pins lie on M6 over the high column.

The channels and gaps beside the macros are listed below.

=====================================  ========  ========================================
Channel                                Width     Holds
=====================================  ========  ========================================
data channel, low to high column       20.00     bank mux, line register, fill staging,
                                                 hold buffers of the data macros
stack channel, levels 0-1 to 2-3       15.00     stack address and data, hold buffers
stack channel, levels 4-5 to 6-7       15.00     stack address and data, hold buffers
west edge to stack block               62.69     standard cells
stack block to tag column              62.71     standard cells, tag compare
data block to north edge               47.26     standard cells
=====================================  ========  ========================================

The stacked macros (data banks and stack levels) stand 1.008 um apart, and
all other macro edges abut a macro or the core edge. Abutted, they left M4
spacing errors at the lowest read-data pin of each upper macro (run R07). The width of the data
channel follows from its vertical traffic. About 770 wires cross the seam
inside it (512 read bits of one bank and 256 write bits to the other). M3, M5
and M7 offer 64 vertical tracks per um at pitches of 0.036, 0.048 and 0.064
um, before the power straps, so the 20 um channel offers about 1,280 tracks,
of which the crossing takes about 60%. The three facing channels carry soft
placement blockages with a density limit of 60%, which keep room for the hold
buffers of the macro inputs. The blockages are soft because the detailed
placer took over ten minutes on hard partial blockages, while the global
placer already keeps the channels light. In R02 and R03 the channels held 19
to 21% of their area in cells.

7.3 Pin edges
-------------

Pins sit on the edges listed below. The pin order is given in Matane-RNC
integration notes, section 3.

=====  =====================================  =====  ===============  ==========================
Edge   Interface                              Pins   Layers           Span
=====  =====================================  =====  ===============  ==========================
west   core_clk, core_rst_n, launch, result   360    M4, M6           south of the ray store,
                                                                      core_clk southernmost
east   miss, fill                             286    M6               over the high data column
north  register port, cfg_clk, cfg_rst_n,     94     M5, M7           from 30% of the way from the
       scan                                                           west edge to the data block,
                                                                      to 4 um short of the block
south  none
=====  =====================================  =====  ===============  ==========================

Signals route on M2 to M7. M8 and M9 carry only the power grid.

8 Clock tree
============

8.1 Structure
-------------

core_clk enters at the southwest corner, 3 um above the die's lower edge.
Three buffers, placed by the placement repair along the clock net and sized
up to BUFx16f (SLVT) after the tree is built, carry it to the root of the
tree near the centre of the core. The tree builder then builds one tree over every register and
every clock gate of core_clk, in SLVT buffers, with leaf clusters of up to 20
sinks within 45 um and buffers at branch points only where a branch is 200 um
long. Clusters of 30 within 60 um left a leaf net 38 um wide at 69.7 ps of
slew at TT (run R08). Its depth is 3 or 4 buffers below the root. No tree is built below a
gate, because each gate drives at most 12 registers within 20 um itself
(section 6.3).

The clock reaches every sink through the root, so the sinks near the root
arrive first and those in the southwest corner, next to the clock pin, last.
In run R09 the routed tree spread the arrivals at SS over 93.4 ps, the sinks
in the centre 19 ps before the register mean and those in the southwest
corner 20 ps after it, at the same depth of buffers everywhere. Every clock
gate and leaf buffer whose registers arrive more than 25 ps before the
register mean therefore gets a chain of BUFx4 (SLVT) at its clock input, one
for each 21 ps of the shortfall (one stage at SS, 13 ps at FF) and at most
three. A chain delays every path that its registers launch, so it is cut to
the setup slack of those paths less 10 ps, read before timing repair. In
run R10 this left 76 of the 424 line-register flops, which launch the line,
behind one or two stages. On the R09 placement, before
timing repair, the plain chains took the estimated spread at SS from 87.9 to
68.3 ps, with 273 buffers, all on clock gates. The chains do not lower the
insertion, which the late southwest corner sets, and they raise the register
mean by about 2 ps, so the macro branches are chosen after them. The late
corner cannot be made earlier by moving its drivers to earlier taps, because
the added load delays every other sink below those taps.

The 21 macro clock pins are taken off before the tree is built. Afterwards
each gets its own BUFx8 beside its pin, fed from the output of an ungated
tree buffer within 120 um whose arrival plus the branch delay lies nearest the
register mean. The choice is corrected in three rounds from the measured
arrival, and a step moves the buffers still more than 5 ps late to an
earlier tap within 150 um. That step moves only late branches, and in run
R10 it left tag bank 0 ways 0 and 3 and stack level 6 17 to 21 ps early
once routed, against the 15 ps budget, and fed one branch from a tap 148 um
away, whose buffer input slewed 142.2 ps at SS. A last step therefore gives
every branch more than 10.5 ps early (half a stage) up to two BUFx4 (SLVT)
delay cells at its buffer's input, cut to the setup slack of the macro's
read paths less 10 ps as for the registers, and moves the first delay cell
of a branch whose tap lies more than 90 um away to the midpoint between
the tap and itself. On the R09 placement, before timing repair, this took
the macro offsets at SS from -28.5 to +9.0 ps to -8.5 to +10.5 ps with five
delay cells, and the long branch's input slew from 117.7 to 53.3 ps
(estimates on placement parasitics). A macro buffer moved up its branch
instead drove half the wire itself and made four macros 10 to 25 ps later,
so the buffer stays at the pin. cfg_clk enters on the north edge and drives only the bridge's cfg
half, 38 flip-flops next to its pins, through a tree of its own.

8.2 Distances
-------------

The insertion delay is set by the farthest sinks. Their Manhattan distances
from the clock pin, measured on the placed database of run R03, are listed
below. The placement is not final, so the distances are estimates.

===============================================  ===============  ========
Sink                                             Location (um)    Distance
===============================================  ===============  ========
tester registers north of the data block         (264.6, 183.1)   449 um
clock pin of the bank 0 high data macro          (241.6, 167.7)   411 um
clock pin of the bank 0 low data macro           (221.6, 167.7)   391 um
clock pin of the bank 1 high data macro          (241.6, 83.7)    327 um
clock pin of the highest tag macro               (182.9, 128.7)   313 um
clock pin of the bank 1 low data macro           (221.6, 83.7)    307 um
clock pin of the ray store                       (33.2, 211.2)    246 um
farthest stack clock pin                         (114.8, 83.4)    199 um
===============================================  ===============  ========

The delay per um of the trunk at SS is the main unknown of the tree. At 0.63
to 0.88 ps per um, the range of the estimates made during planning, 449 um
costs 283 to 395 ps. The 350 ps limit holds up to 0.78 ps per um and the
300 ps budget up to 0.67 ps per um. The first clock-tree run measures the
rate. Above 0.78 ps per um the registers that placement puts north of the data
block must be moved closer to the clock pin, which the flow does not do yet.

The routed tree of run R09 showed that the distance from the clock pin does
not set the insertion, so the rate above is not the measure of the tree.
The latest sinks were the result buffer's registers in the southwest corner,
within 40 um of the clock pin, which the clock reaches only through the
root. The clock took 129 ps from the pin to the root at (125, 115) and up to
219 ps more from the root down to them, through three tree buffers and a
clock gate, 348.2 ps in all. The registers north of the data block arrived
4 ps after the register mean on average and at most 21.5 ps after it. The
insertion is therefore set by the trunk to the root and the branch from the
root to the southwest corner.

8.3 Clock budgets
-----------------

The clock budgets are listed below. The neighbouring blocks balance against
the insertion and skew limits.

====================================================  ======  ==================
Item                                                  Limit   Budget
====================================================  ======  ==================
core_clk insertion delay at SS                        350 ps  350 ps, 2 ps kept
skew over every register and macro clock pin          80 ps   50 ps
macro clock pins against the register mean                    +/-15 ps
registers on port paths against the register mean     30 ps   +/-30 ps
clock-pin slew at TT                                  60 ps   60 ps
====================================================  ======  ==================

The first budget of the insertion, 300 ps with 50 ps kept, cannot be met
with the clock pin at the southwest corner and the root of the tree near
the centre. In run R10 the clock took 126.2 ps from the pin to the root
and up to 221.8 ps from the root down to the southwest corner, 348.0 ps in
all at SS. The budget is therefore the limit, 350 ps, with 2.0 ps kept, and
a tree that puts its root nearer the clock pin is the way to more margin.
At FF the insertion is 260.7 ps. After the clock ECO and the trims that
R14's flow ran on the routed tree (R14 run record), the signed-off run
R14 has 343.4 ps at SS and 254.7 ps at FF, and a skew of 76.5 ps at SS and 66.4 ps at FF, against the skew budget of
50 ps that the tree stage aims for and the 80 ps limit (own clock check on
the final database).

8.4 Tree faults at the tree stage
---------------------------------

The tree that the tree stage builds is the one that signs off, so the
stage mends its own faults, on placement estimates, in the order below.
No stage after routing edits the tree except the ECO's macro delay cells,
which it keeps only if setup and hold hold their targets (section 8.5).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case, on placement estimates at SS
     - Edit
   * - A register clock pin on a net that also drives tree buffers
     - The pin moves to the output net of the nearest of those buffers, so
       that every register hangs below a leaf buffer.
   * - A tree pin (buffer, gate, register or macro clock pin) over 74 ps
     - Per group of such pins within 40 um on one net, a clone of the
       driver halfway to the group, fed from the driver's input net, where
       the group lies over 30 um away, and otherwise the driver one size
       up. Up to three rounds, after the register tree and again after the
       macro branches.
   * - A clock port net with a pin over 74 ps
     - One BUFx16f (SLVT) at the port takes over every load of the net, so
       every sink of the clock gains the same stage.
   * - The register tree later than the other registers by more than half
       a stage of the tree builder's delay buffer above it
     - The delay buffer is taken out, before any balancing step.
   * - A macro branch late after its repeater
     - The branch is balanced again within 90 um, and early branches take
       delay cells, twice at most.
   * - A macro still more than 12 ps late
     - Its chain moves to the nearest tap that is its offset plus 5 ps, and
       at most 40 ps more, earlier than its own, or else to the latest tap
       before that, through a BUFx8 halfway when the tap lies over 60 um
       away, and then takes up to three delay cells to the mean.

A clone keeps every sink's stage count. Repeaters in series, which the
stage used up to R15, made the sinks below them one stage late each: R15's
routed registers behind no repeater arrived at 274.1 ps on average and
those behind three at 346.1 ps, a spread of 106.0 ps at SS (R16 run
record). On R15's placement the clones and the delay buffer taken out
took the tree estimate's spread from 91.2 to 59.3 ps and its latest
register from 380.9 to 326.1 ps.

The global-route stage reads the tree once more on its routed estimates,
after its timing repair, and gives pins over 77 ps the same clone or
stronger driver, in up to four passes, each timed on new global routes,
until a pass edits nothing. A clone loads its driver's input net, which
the next pass reads. Pins still over are listed, and the gate stops the
build on them. A clone on a macro branch shortens the branch: on R16 the
one clone made stack level 5 35 ps earlier, 31.2 ps before the register
mean. The macro stage after it therefore gives every macro more than 12 ps
early on the global routes a BUFx4 (SLVT) delay cell beside its buffer for
each 24 ps, within the setup slack of its read paths less 10 ps, with all
offsets read before the first edit. Hold into the delayed macros is left
to the ECO. No stage after it edits the tree above the macro delay cells
of section 8.5.

Before the detailed route starts, ``scripts/gate_route.sh`` runs the own
clock check on the macro stage's database at SS, TT and FF on its
global-route estimate, and reads that stage's setup at SS; a miss stops the
build there. Its limits, listed below, come from the global-route
estimate of R15 set against the extraction of R15's detailed route. That
estimate read every register arrival late by 38.8 ps at SS on average
(30.3 ps at the first percentile; 26.8 ps at TT, 24.9 ps at FF), which is
taken off its insertion, the skew 4 to 5 ps wide, and every macro offset
between 0.8 ps early and 13.3 ps late.

==========================================  ===========================
Gate item, global-route estimate            Limit at SS, TT and FF
==========================================  ===========================
insertion, less the first percentile error  340 ps
skew over the core_clk registers            72 ps
macro offsets against the register mean     -20 to +14 ps
tree pins                                   77 ps
setup at SS                                 -46.3 ps or better
==========================================  ===========================

An early macro down to -20 ps is left to the ECO's delay cells, since no
stage after routing can make a macro earlier. The port registers are not
gated, since the own clock check does not measure them.

The 74 and 77 ps limits come from a calibration against run R14's routed
tree, extracted before any clock ECO (``scripts/calibrate_rc.tcl`` on
R14's ``route/5_2_route.odb``). The errors of each estimate at the 16,866
tree pins are listed below, as the extracted value less the estimate.

====================================  ===========  ===========  ==========  =============
Estimate                              Slew, 50%    Slew, 99%    Slew, max   Arrival, mean
====================================  ===========  ===========  ==========  =============
placement, clock wires at M5 RC       +0.5 ps      +5.6 ps      +36.9 ps    -25.8 ps
placement, clock wires fitted         +0.4 ps      +5.5 ps      +13.6 ps    -75.8 ps
global routes, platform layer RC      -1.3 ps      +2.9 ps      +14.7 ps    -41.3 ps
global routes, fitted layer RC        -1.1 ps      +3.5 ps      +11.8 ps    -44.5 ps
====================================  ===========  ===========  ==========  =============

The tree stage keeps clock wires at M5's RC, which reads slews as well as
the fitted clock-wire values (37.6 ohm/um, 0.152 fF/um) and arrivals
50 ps nearer. Its limit is 80 ps less the 6 ps of the 99th percentile; the
global-route limit is 80 ps less 3 ps. The arrivals read 2.6 to 37.6 ps
late on placement estimates, so the insertion at the tree stage reads
about 26 ps over the routed figure. The macro offsets against the register
mean, which set the macro budget, agreed within 9 ps for 20 of the 21
macros; the ray store read 18 ps earlier than routed.

The global-route stage's layer RC is fitted to the same extraction
(``scripts/fit_rc.py``, ``flow/rc_calibration.tcl``). Over the 42,327 nets
of 5 um or more, the platform's values read signal wire capacitance at
1.091 times the extracted at the median (0.908 to 1.434 for 80% of the
nets), and the fit at 1.014 (0.844 to 1.330).

8.5 Clock edits after routing
-----------------------------

The ECO stage reads the detailed route's extraction. A macro more than 12
ps after the register mean whose buffer is fed by a delay cell of its own
(from the tree or the macro stage) loses that cell; on R16's route this
took stack level 4 from +17.4 ps back toward the mean. A macro more than 12
ps before the register mean gets BUFx4 (SLVT) delay cells beside its clock
buffer, one for each 21 ps. The stage then times setup at SS and hold at
FF and SS, with scan enable free so that shift paths count, and removes
the cells again if setup or hold falls below its target or its value
before, and puts back any cell that it took out. A late macro with no
delay cell of its own cannot be mended after routing, since that needs an
earlier tap and a new branch wire.

9 Power grid and IR drop
========================

9.1 Grid
--------

The grid is built from the layers listed below.

==========  ===============================================================
Layers      Use
==========  ===============================================================
M1, M2      standard-cell rails
M5, M6      straps over the standard cells, and macro grids that reach the
            fakeram VDD and VSS pins on M4
M7          narrow straps at 10.8 um, two pairs under each M9 pair, joining
            the M6 and M8 straps, which both run east to west (about 10% of
            the M7 signal tracks)
M8, M9      straps, with the block's VDD and VSS pins on M9
==========  ===============================================================

The M5 straps are 0.216 um wide at a pitch of 5.4 um. At 0.12 um the M5 to M6
via over each tag macro had two cuts and carried 1.9 mA, and the tags saw a
static drop of 3.5% (run R07). The wider strap gives that via four cuts.

The M7 straps stand at a pitch of 10.8 um. At 21.6 um the current of the tag
column ran up to 10 um along the M6 straps to the nearest M7 pair, and the
tags saw 3.02% of VSS drop (run R08). The R08 layout with its grid rebuilt at
10.8 um read 2.25% on VSS and 2.20% on VDD in a trial with the sign-off's
currents. M7 carried 3.8% of the global-route demand in R08, so the extra
straps cost no routing.

9.2 Currents
------------

The IR limit counts each macro at a fixed power, which at the typical supply
of 0.7 V gives the currents below. The figures rest on
the typical-only fakeram views and are estimates.

==================  =====  =======  =======  ========  ========
Macro               Count  mW each  mA each  mW total  mA total
==================  =====  =======  =======  ========  ========
fakeram7_256x256    5      3.0      4.29     15.0      21.43
fakeram7_256x32     8      0.8      1.14     6.4       9.14
fakeram7_64x21      8      0.3      0.43     2.4       3.43
all macros          21                       23.8      34.00
==================  =====  =======  =======  ========  ========

The four data macros draw 17.1 mA in the southeast block of 86.5 x 169 um, and
the tag column 3.4 mA beside it, so that corner carries the densest current.
The standard-cell current is pending the first power run on the routed
database.

9.3 IR budget
-------------

The limit is a static drop of 3% per rail at the typical corner, 21 mV on VDD
and 21 mV on VSS, measured from the block's M9 pins. It is shared between the
layers as listed below.

=====================================  ==========
Part of the path                       Budget
=====================================  ==========
M9 and M8 straps from the pins         5 mV
M7 to M5 vias and straps, macro grids  8 mV
M2 and M1 rails and their vias         6 mV
kept                                   2 mV
total per rail                         21 mV
=====================================  ==========

The drop in the chip's grid up to the block's pins is outside this budget and
adds to it.

10 Timing budgets
=================

10.1 Ports
----------

Every output is driven from a flip-flop, and every input is registered before
more than a little logic. The outside delays are targets, and the inside
budget is the period less the outside delay and the setup uncertainty. Both
count from the mean clock arrival at the registers.

========================  ======  ========  ==========  ================================
Ports                     Mode    Outside   Inside      Reason for the outside delay
========================  ======  ========  ==========  ================================
ray_*, res_*              func    470 ps    671 ps      traversal scheduler on the west
miss_*, fill_*            func    650 ps    491 ps      L2 crossbar across the array
reg_*                     func    5.0 ns    4.965 ns    register bus on cfg_clk
scan_in, scan_out         shift   5.0 ns    4.965 ns    scan tester at 100 MHz
========================  ======  ========  ==========  ================================

Minimum input and output delays are 0. The inside budget contains the port register's
setup time and its 30 ps clock allowance of section 8.3. core_rst_n and
cfg_rst_n are asynchronous inputs, bounded only into their synchronizers.
scan_en is held by case analysis in each mode.

10.2 Macro paths
----------------

The fakeram views are typical-only, so sign-off derates them by 10%. A macro
read costs about 240 ps of the cycle (218 ps in the view), and a macro input
needs 50 ps of setup and 50 ps of hold at every corner. These figures are
estimates.

- After a read, 1,176 - 35 - 240 - 15 = 886 ps remain for the logic, the
  wires and the setup of the capturing flip-flop (15 ps for the macro clock
  offset of section 8.3).
- Into a macro, 1,176 - 35 - 50 - 15 = 1,076 ps remain for the launching
  flip-flop and the path.
- For hold under B0 rules at FF, a macro input needs about 90 ps of path (50
  ps hold, 10 ps uncertainty, 15 ps offset, about 15 ps of OCV on the tree).
  The launching flip-flop covers about 35 ps, which leaves about 55 ps of
  padding on each of the 1,898 macro inputs.

10.3 Transition and Vt
----------------------

The data-net transition limit is 120 ps for A0 and 80 ps for B0. The A0 flow
repairs data nets to 80 ps at placement and after the tree, while A0 is
signed off at 120 ps. The routed A0 database still has a few hundred data
nets between 80 and 120 ps (353 in run R14, none over 120 ps), since later
stages judge routed nets against the A0 limit, and B0 repairs them.

The net from a port buffer to its output pin is not repaired by the
resizer's design repair. After that repair, the ECO therefore takes the
buffer of each output port still over 108 ps at SS to SLVT, and then up one
drive at a time (BUFx4, BUFx4f, BUFx5, BUFx6f and on), until the port reads
under 108 ps.

SLVT cells may make up at most 32% of the cells, and RVT and LVT are free. The
A0 flow holds SLVT to 28%, so that B0, which changes at most 4% of the cells,
cannot exceed the limit even if every change is an SLVT cell.

10.4 Hold buffers
-----------------

Hold buffers must stay under 10% of the standard-cell area of the same
database, B0 included. Hold repair uses the delay cells HB1xp67 to HB4xp67,
which the platform's don't-use list bars by default, because they give the
most delay per area. The hold-buffer area is budgeted by location as listed
below, as shares of the cap (1,567 um2 on the 15,675 um2 of cells placed in
run R03, an estimate until the clock tree and hold repair are built). The
macro channels are kept under 60% placement density in A0, so that the B0
buffers have room.

=========================================  ============  =======  ==============
Location                                   Endpoints     Share    Area (est.)
=========================================  ============  =======  ==============
data channel                               1,064 macro   35%      549 um2
                                           inputs
stack channels                             336 macro     10%      157 um2
                                           inputs
tag column                                 232 macro     7%       110 um2
                                           inputs
ray store edge                             266 macro     8%       125 um2
                                           inputs
ports, scan paths and other registers                    20%      313 um2
B0 reserve                                               20%      313 um2
total                                                    100%     1,567 um2
=========================================  ============  =======  ==============

11 B0 stepping
==============

B0 is a timing ECO script on the signed-off A0 database. It closes hold at 10
ps uncertainty and data-net transition at 80 ps. RTL, macros, pins, power
grid and clock tree stay as they are, at most 4% of the standard cells are
added, resized or moved, setup still closes, the SLVT and hold-buffer caps
still hold, and the result is equivalent to the A0 netlist.

A0 prepares for it in four ways. The A0 flow repairs data-net transition to
80 ps. It repairs hold at every macro input and on every scan path to the B0
uncertainty of 10 ps, so that B0 is left with functional paths between
flip-flops. A trial B0 run counts its changes before A0 is frozen. The macro
channels stay under 60% placement density.

11.1 Stages
-----------

The B0 stages are listed below in their order. Each reads the database of
the one before.

===================  ====================================================================
Stage                Work
===================  ====================================================================
repair               On A0's extraction, with placement estimates for the nets that it
                     changes: data nets to 76 ps, setup, then hold to 3 ps beyond the
                     10 ps uncertainty, with the tree and the registers frozen. Only new
                     and resized cells are legalized. Stops above the change cap.
route                Every signal wire removed and routed again from the repaired global
                     routes, the tree's wires kept.
markers              A full route again if the route leaves markers.
swaps                On the route's own extraction: drivers of data nets over 79 ps one
                     threshold flavour faster, at most twice, then setup under 1 ps and
                     hold under 1 ps mended by swaps; the change count checked again.
                     A swap keeps every shape, so no wire changes and no route follows.
resize               On the same extraction: a driver still over 80 ps takes the smallest
                     larger cell of its function that grows into empty row sites on the
                     side away from its input pin, with every via enclosure of its nets
                     on the new pin of the same name and at M1 spacing from the cell's
                     other shapes, and that brings the net to 78 ps with hold and setup
                     at 1 ps. No wire changes and no route follows.
reroute              Only for a net that the resize stage lists: the smallest larger
                     driver that reaches 72 ps on the present wire, legalized with every
                     other cell locked, and the nets on its pins routed again on the
                     routed database. Stops on a marker. Extracts the route and lists
                     every net over 80 ps.
final                Fill, extraction, and the B0 figures, which stop the flow unless hold
                     and setup close and every data net over 80 ps is one that the
                     reroute stage listed.
===================  ====================================================================

The swap stage follows run R13, whose B0 route moved 31 data nets that the
repair had left under 76 ps to between 80 and 94.5 ps, and setup from
+1.4 to -2.0 ps, since the full route changes the wires of nets that the
repair did not touch. A net whose driver is already SLVT is left over and
passed to the resize stage. The swap stage does not resize, because on
R14 every incremental route after a resize held the same markers to its
last iteration, whichever nets it routed. The resize stage therefore takes
only a larger cell that keeps every wire of its nets where it is. The
kit's buffers keep their input pin and the start of their output strip at
the same place in every size, so a buffer can grow over its own wires
where the sites beside it are empty. A net that no such cell mends is
passed to the reroute stage, which resizes it and routes its nets again.
On B0 of R17 the resize stage took six of the seven nets that the swaps
left, and the reroute the seventh with no marker (record of B0 on R17,
sections 3 and 4).

11.2 Change budget
------------------

The 4% is taken of the standard cells of the A0 final database, counted
without tap, fill and decap cells, which carry no logic. Every other cell
counts, clock-tree cells and hold buffers included. A change is a cell added,
resized or moved, as the sign-off counts them in cells_added, cells_resized
and cells_moved, so a cell that is resized and moved counts twice. The budget
on the A0 final databases of runs R09, R14 and R17 is listed below.

=================================  =========  =========  =========
Figure                             Run R09    Run R14    Run R17
=================================  =========  =========  =========
A0 standard cells                  126,448    127,035    125,032
change budget, 4% rounded down     5,057      5,081      5,001
=================================  =========  =========  =========

The B0 sign-off bounds the sum of the three counts by this figure. The
repair stage stops before routing when its own count exceeds it, and the
swap and resize stages when the count with their own changes does. The figure is taken again from the A0 database that is signed off. Hold work is planned at 2.5%
of the cells, and the rest is kept for setup recovery around the new buffers.

12 Protocol model
=================

The miss, fill and window protocol was model-checked before its RTL was
written, in two Murphi models described in the document Miss, fill and window
protocol models, which also records the runs. A message model covers the miss
port, the two-beat fill, the invalidate-all walk and the core reset. A cycle
model follows the window, the lookup stages, the line register and the fill
engine cycle by cycle. Both run at three entries, three lines and two ways of
one set, the cycle model with three rays. They check ownership (one entry per
line, one miss per entry, no replacement of a needed way), data (every ray
reads its own line), order (oldest-first decisions, request-order fills) and
progress.

The models found the points below, which this specification now states.

- A core reset that leaves the L2 channel running lets a low beat presented
  before the reset be taken after it with no miss outstanding. The channel is
  therefore reset by core_rst_n (Matane-RNC interface, section 8.2).
- The L2 releases a line at the transfer of its high beat, while the fill
  engine keeps the miss outstanding until its tag-valid write, so the two
  queues differ by one line while the engine finishes (section 5.8).
- The two-cycle wait between the tag invalidate and the data write is not
  needed, and is kept as margin (section 5.8).

Writing the models fixed the rules of sections 5.1, 5.4, 5.6, 5.8 and 5.10 on
registered inserts, group lists, held merges, the end of a stream, the fill
engine's flip-flop fill_ready, the edges of the fill writes, the walk between
fill lines and the line register loading on a hit only.

The models leave out several sets and banks, tag parity errors, the walk and
the core reset in the cycle model, result credits beyond a slot hold, and the
exact tester latency. At their size no stream lasts long enough to starve a
waiting entry, so the rule that holds merges while another entry waits is
covered by case P4 of the fetch unit testbench instead, and by a check bound
into the fetch unit and core testbenches. Each counterexample and each
decision above is a directed test of the testbench (cases P1 to P8 of that
document).

13 Flow
=======

13.1 Stages
-----------

The flow runs ORFS for synthesis and the project's own Tcl stages after
it, one openroad session a stage, each saving its database. Yosys numbers
its pass-through buffers in an order that changes from run to run, and the
placer takes cells in file order, so the synthesized netlist is put in a
fixed order before its database is made: the numbered cells of each master
take the sorted list of their pin lists (``scripts/canonical_netlist.py``).
This renames instances and changes no logic. Cell mirroring runs only
at the start of a stage, in a session that has made no cells: run after
the tree stage's own edits, it mirrored another set of cells in each run.
Two builds of one commit at the pinned thread counts gave byte-equal
databases through the tree stage, and equal reports, route guides and DEF
through the gate (run R18).
The stages after placement are listed below with the threads that they
are pinned to; the router's result depends on its thread count.

===================  =======================  =======  ==============================================
Stage                Script                   Threads  Work
===================  =======================  =======  ==============================================
scan stitch          flow/scan_stitch.tcl     8        chains by location
clock tree           flow/cts.tcl             8        tree, gate clones, tree faults (section 8.4),
                                                       repair, hold to 5 ps over the SDC
global route         flow/global_route.tcl    8        mirroring, calibrated layer RC, slew, setup
                                                       and hold repair, tree pins over 77 ps
macro stage          flow/macro_balance.tcl   8        delay cells on macros more than 12 ps early
                                                       on the global routes (section 8.4)
gate                 scripts/gate_route.sh    4        own clock check at SS, TT and FF on the
                                                       global routes, setup at SS (section 8.4)
detailed route       flow/detail_route.tcl    12       full route, M2 to M7
extraction           flow/extract.tcl         8        in a session of its own
ECO                  flow/eco.tcl             8, 12    swaps, then buffers and an incremental route
                                                       only for what the swaps leave (section 8.5)
marker stage         flow/eco_markers.tcl     12       full route from the kept global routes, only
                                                       if the ECO's route left markers
hold swaps           flow/eco_vt.tcl          8        hold to 5 ps by swaps to RVT, no route
final                flow/final.tcl           8        fill, extraction, reports, netlist, SPEF
===================  =======================  =======  ==============================================

13.2 Kept stages
----------------

A stage runs again when the content of its committed inputs changes, not
their dates. The Makefile keeps the sums of each stage's scripts,
constraints and settings in the build folder (``sums/STAGE.sum``) and
rewrites a sum file only when it differs; a stage depends on its sum file
and on the database before it. A checkout laid anew over a build folder
that came back therefore resumes at the first stage whose inputs differ,
and ``make -n`` lists what would run, since the sums are written under
``make -n`` too. A dry run records the inputs that it saw, so a change
that is tried and then reverted counts as a change. The installed tools
and kit are not summed.

13.3 Memory and order
---------------------

The router holds 38 to 42 GB whatever it routes, and a sign-off about 13
GB, on a machine of 47 GB. Stages that route, and the sign-offs, take the
memory lock alone; every other stage, the own checks and the simulations
share it. ``make signoff`` runs A0's sign-off work beside B0's stages
under that lock. The sign-offs do not run side by side: the rtl check
failed on B0 on R14 in a release run beside another sign-off, with no
partner for 487 registers, and passed alone on the same database in 597 s
(2.9 GB).
