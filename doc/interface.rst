.. ===========================================================================
.. interface.rst : Matane-RNC ports, protocols and registers
.. ===========================================================================

====================
Matane-RNC interface
====================

1 Ports
=======

The block meets the traversal scheduler on its west edge, through the launch
and result ports, and the L2 crossbar on its east edge, through the miss and
fill ports. Both pairs run on core_clk. The register port on the north edge
runs on cfg_clk, which is asynchronous to core_clk. Every output is driven
from a flip-flop, and every input is sampled at the rising edge of its clock.

The clock and reset ports are listed below.

============  ===  =====  =============================================================
Port          Dir  Width  Description
============  ===  =====  =============================================================
core_clk      in   1      core clock, 1.176 ns in func mode
core_rst_n    in   1      core reset, active low, asynchronous, synchronized inside
cfg_clk       in   1      register clock, 10 ns, asynchronous to core_clk
cfg_rst_n     in   1      register-port reset, active low, asynchronous, synchronized
                          inside
============  ===  =====  =============================================================

The core_clk ports are listed below.

============  ===  =====  =============================================================
Port          Dir  Width  Description
============  ===  =====  =============================================================
ray_valid     in   1      launch offered
ray_ready     out  1      launch accepted at this edge if ray_valid is high
ray_slot      in   8      slot of the ray
ray_data      in   256    ray word (section 7.1)
ray_root      in   26     line address of the root node
res_valid     out  1      result record offered
res_ready     in   1      result record taken at this edge if res_valid is high
res_data      out  64     result record (section 3.2)
miss_valid    out  1      miss request offered
miss_ready    in   1      miss request taken at this edge if miss_valid is high
miss_addr     out  26     line address of the miss
fill_valid    in   1      fill beat offered
fill_ready    out  1      fill beat accepted at this edge if fill_valid is high
fill_data     in   256    fill beat, half of a node line (section 7.2)
============  ===  =====  =============================================================

The cfg_clk ports are listed below.

============  ===  =====  =============================================================
Port          Dir  Width  Description
============  ===  =====  =============================================================
reg_req       in   1      request, four-phase
reg_write     in   1      1 for a write, 0 for a read
reg_addr      in   8      register index (word index, section 6)
reg_wdata     in   32     write data
reg_ack       out  1      acknowledge, four-phase
reg_rdata     out  32     read data, valid while reg_ack is high after a read
============  ===  =====  =============================================================

The scan ports are listed below. They are described in section 10.

============  ===  =====  =============================================================
Port          Dir  Width  Description
============  ===  =====  =============================================================
scan_en       in   1      scan shift enable and test enable of every clock gate
scan_in       in   8      scan chain inputs
scan_out      out  8      scan chain outputs
============  ===  =====  =============================================================

1.1 Valid/ready rules
---------------------

The launch, result, miss and fill ports follow the same rules. A transfer
takes place at every rising edge of core_clk at which valid and ready are
both high. A source that raises valid holds it, and holds the payload
unchanged, until the transfer. The block obeys this for res_valid and
miss_valid, and the scheduler and the L2 obey it for ray_valid and
fill_valid. Only a core reset withdraws a valid (section 8). Ready may be
high before valid, and no ready depends on the valid of the same cycle.

2 Launch port
=============

A launch names a slot, a ray word and the line address of the root node. At
a transfer to a free slot the ray word is written into the ray store,
LAUNCHES is incremented and the ray starts at its root. A transfer to a busy
slot is dropped, sets ERROR[1] and changes nothing else, so it gives no
record and is not counted in LAUNCHES. A slot is busy from the accepted
launch until its completion record enters the result queue.

ray_ready is low while the core is in reset or runs a walk, while
CONTROL.enable is 0, and in cycles in which the launch path is busy with the
previous launch. The scheduler must not rely on a pattern of ray_ready. While
CONTROL.enable is 1 and no reset or walk is in progress, ray_ready is high at
least once in every 32 core_clk cycles.

The scheduler guarantees that every field of the ray word is finite, that the
inverse direction components are nonzero (an infinite reciprocal is clamped to
a signed 2^64), and that 0 <= t_min <= t_max. The block does not check these
conditions. For other inputs the records follow the arithmetic of Box tester
(rnc_tester), sections 3 and 4, which reads every field as a finite number,
and every ray still completes.

3 Result port
=============

3.1 Records and order
---------------------

Every record reports either a leaf hit or the completion of a ray. The
records of one ray leave in traversal order, and its completion record is
its last. Within one node test, the leaf hits leave in order of increasing
entry distance, ties to the lower child index. The records of different rays
interleave freely. At most one record leaves in a cycle, and res_ready may
be held low for any number of cycles without loss (section 9).

The slot of a ray is free as soon as its completion record enters the result
queue, which is before the record leaves the port. A scheduler that launches
into a slot only after it has taken the slot's completion record therefore
always finds the slot free.

3.2 Record format
-----------------

The two kinds of record are laid out as follows.

=======  ====================================  ==========================
Bits     Leaf hit                              Completion
=======  ====================================  ==========================
63       1                                     0
62:55    slot                                  slot
54:29    leaf address (child pointer)          [54] restart flag,
                                               [53:29] zero
28:0     entry distance, FP32 bits [30:2]      zero
=======  ====================================  ==========================

The entry distance is t_entry of the leaf child, rounded down to FP32 as
defined in Box tester (rnc_tester), section 4.4. It is never negative and has
a 16-bit significand, so its FP32 encoding is {1'b0, res_data[28:0], 2'b00}.
The restart flag is set when the ray's stack overflowed at least once. A
subtree was then dropped, and the leaf hits inside it are missing from the
ray's records.

4 Miss and fill ports
=====================

4.1 Miss requests
-----------------

The block sends a miss request for a line that is not in the cache. At most
one miss per line is outstanding at any time, and at most
``WINDOW_ENTRIES`` (16) misses are outstanding in all. A miss is outstanding
from its transfer until the second beat of its fill has been transferred.
miss_ready may be held low for any number of cycles.

4.2 Fills
---------

The L2 returns the fills in the order of the miss transfers. Each fill is
two beats, beat 0 carrying line bits [255:0] and beat 1 line bits
[511:256]. fill_ready is high only while a miss is outstanding, and may be
low before either beat, for example while every way of the line's set is
needed (section 9). The block takes one line at a time, so fill_ready is low
for a few cycles after a high beat while that line is written. The L2 holds
fill_valid and fill_data until the transfer.

5 Register port
===============

5.1 Handshake
-------------

The register port uses a four-phase handshake on cfg_clk. One access is made
as follows.

1. The requester drives reg_write, reg_addr and, for a write, reg_wdata, and
   raises reg_req. These inputs stay stable while reg_req is high.
2. The block performs the access in the core_clk domain and raises reg_ack.
   After a read, reg_rdata holds the value while reg_ack is high. After a write
   reg_rdata is not specified.
3. The requester lowers reg_req.
4. The block lowers reg_ack. The requester may raise reg_req again once it
   has seen reg_ack low.

Every index is acknowledged. Indices without a register read 0 and ignore
writes.

5.2 Timing
----------

The reg_* ports are timed against cfg_clk with 5 ns outside delays. With
core_clk at 850 MHz, reg_ack rises within 8 cfg_clk cycles after reg_req is
sampled high and falls within 8 cfg_clk cycles after reg_req is sampled low.
Two cases take longer. A write of 1 to CONTROL.invalidate is acknowledged
only after its walk has ended (section 6.2). A request that arrives during a
core reset or its walk is performed, and acknowledged, after the walk ends,
within the bound above, counted from the end of the walk.

6 Registers
===========

6.1 Register map
----------------

The registers hold 32 bits each and live in the core_clk domain. The core
reset sets them to their reset values, and the cfg reset leaves them
unchanged. The map is listed below.

=====  ===========  ======  ===========  ==================================================
Index  Name         Access  Reset        Description
=====  ===========  ======  ===========  ==================================================
0x00   ID           RO      0x524E4300   block identification
0x01   CONTROL      RW      0x00000001   enable, invalidate, parity inject (section 6.2)
0x02   STATUS       RO      0x00000001   idle and walk flags (section 6.3)
0x03   ERROR        W1C     0x00000000   sticky error flags (section 6.4)
0x04   LAUNCHES     RW      0x00000000   launches to a free slot
0x05   COMPLETIONS  RW      0x00000000   completion records entering the result queue
0x06   NODE_TESTS   RW      0x00000000   rays that reached the sort stage (killed rays
                                         excluded)
0x07   HITS         RW      0x00000000   lookups that hit, one per group decision
0x08   MISSES       RW      0x00000000   miss requests transferred on the miss port
0x09   RESTARTS     RW      0x00000000   completion records with the restart flag
=====  ===========  ======  ===========  ==================================================

The counters wrap at 2^32, and a write loads the written value. If a counter
is written in the cycle of one of its events, the written value is loaded and
the event is not counted. The reset value of STATUS is the value after the reset
walk, which is the first moment an access can be served.

6.2 CONTROL
-----------

The fields of CONTROL are listed below. Bits [31:3] read 0 and ignore writes.

=====  ==============  ======  =====  ==============================================================
Bit    Field           Access  Reset  Description
=====  ==============  ======  =====  ==============================================================
0      enable          RW      1      Launches are accepted only while set. Active and parked rays
                                      go on when it is cleared.
1      invalidate      W1S     0      A write of 1 starts the invalidate-all walk and is
                                      acknowledged when the walk has ended. Reads 1 while a walk
                                      runs. A write of 0 has no effect.
2      parity_inject   RW      0      While set, every tag word written by a fill carries inverted
                                      parity.
=====  ==============  ======  =====  ==============================================================

Because no access is served during a walk, invalidate reads 0 in practice.
While parity_inject is set, a line that is filled never looks valid, so a ray
that needs it keeps fetching it again and does not complete until the bit is
cleared. Each of those lookups sets ERROR[0] and counts in MISSES.

6.3 STATUS
----------

The fields of STATUS are listed below. Bits [31:2] read 0.

=====  ==========  ======  ======================================================================
Bit    Field       Access  Description
=====  ==========  ======  ======================================================================
0      idle        RO      1 when no ray is active or parked, no miss is outstanding and no walk
                           runs. Records may still wait in the result queue.
1      walk_busy   RO      1 while the reset walk or the invalidate walk runs. Reads 0 in practice.
=====  ==========  ======  ======================================================================

6.4 ERROR
---------

The fields of ERROR are listed below. A write of 1 to a bit clears it, and a
write of 0 leaves it. If an error occurs in the cycle in which its bit is
cleared, the bit stays set. Bits [31:2] read 0.

=====  ============  ======  ==================================================================
Bit    Field         Access  Description
=====  ============  ======  ==================================================================
0      tag_parity    W1C     A tag word read by a lookup failed its parity. The way was treated
                             as invalid.
1      busy_launch   W1C     A launch was transferred to a busy slot and dropped.
=====  ============  ======  ==================================================================

7 Ray and node formats
======================

7.1 Ray word
------------

The ray word on ray_data holds eight FP32 fields, as listed below.

==========  ===============================
Bits        Field
==========  ===============================
[31:0]      origin x
[63:32]     origin y
[95:64]     origin z
[127:96]    inverse direction x
[159:128]   inverse direction y
[191:160]   inverse direction z
[223:192]   t_min
[255:224]   t_max
==========  ===============================

Subnormal fields are read as zero of the same sign.

7.2 Node line
-------------

A node line is 512 bits. Fill beat 0 carries bits [255:0] and beat 1 bits
[511:256]. The fields are listed below, with c the child index (0 to 3) and k
the plane byte (0 to 5).

========================  ====================================================================
Bits                      Field
========================  ====================================================================
[31:0]                    parent origin x (FP32)
[63:32]                   parent origin y (FP32)
[95:64]                   parent origin z (FP32)
[103:96]                  exponent e_x (unsigned, bias 127)
[111:104]                 exponent e_y
[119:112]                 exponent e_z
[120 + 48c + 8k +: 8]     plane byte k of child c, in the order qlo_x, qlo_y, qlo_z, qhi_x,
                          qhi_y, qhi_z (unsigned)
[312 + 26c +: 26]         pointer of child c, the line address of an internal child or the
                          leaf address of a leaf child
[416 + c]                 valid bit of child c
[420 + c]                 leaf bit of child c
[511:424]                 reserved, ignored
========================  ====================================================================

The box of child c on axis a spans p_a + qlo_a x 2^(e_a - 127) to
p_a + qhi_a x 2^(e_a - 127). An invalid child never hits. A leaf child is
reported and never visited.

8 Resets
========

8.1 Minimum lengths
-------------------

Both resets may be asserted and released at any time, in any order and
without regard to the other clock. Both clocks must run while either reset
is low. cfg_clk may stop while cfg_rst_n is high and no access is in
progress (reg_req and reg_ack low). The core is not affected. The two clocks
may run in any ratio, each at most at its functional rate. The bounds of
section 5.2 hold at the functional rates. The minimum lengths are listed
below. A shorter pulse is not allowed.

===========  ========================================  =============================================
Reset        Minimum low time                          Reason
===========  ========================================  =============================================
core_rst_n   4 rising edges of core_clk                the synchronizer may miss the first edge,
                                                       every flip-flop needs two reset edges,
                                                       gated ones included, and one edge is spare
cfg_rst_n    4 rising edges of cfg_clk and 4 of        the bridge's two halves each have their own
             core_clk                                  synchronizer and need the same four edges
===========  ========================================  =============================================

At the functional clock rates the cfg_clk condition implies the core_clk one.

8.2 Core reset alone
--------------------

The core reset takes effect at the fourth rising edge of core_clk that
samples core_rst_n low. From that edge every ray is aborted and every slot is
free, the window, the pipeline and the miss queue are cleared, the records
in the result queue are lost, and the registers take their reset values. No
fill is owed to the block afterwards, because the L2 channel is reset by
core_rst_n as well. ray_ready, fill_ready, res_valid and miss_valid are
already low when that edge samples them, and stay low until the reset has
ended, so only the edges before it can transfer.

A transfer at the first three edges that sample core_rst_n low completes on
the port, and its effect is then lost with the rest of the state. A launch
accepted there is dropped without a record, and a fill beat accepted there is
discarded.

After core_rst_n is sampled high, the reset ends at the third edge and the
tag walk runs for 64 cycles, writing every tag row invalid. ray_ready stays
low during the walk and rises within 80 core_clk cycles after the first edge
that samples core_rst_n high, as CONTROL.enable resets to 1. fill_ready,
res_valid and miss_valid stay low until there is something to transfer. The
contents of the ray store, the stack macros and the data macros are not
cleared, since the walk makes every line invalid and a slot is written before
it is read.

The core reset does not touch the bridge. Its effect on a register access is
given in section 8.5.

8.3 cfg reset alone
-------------------

The cfg reset clears both halves of the register bridge and nothing else.
reg_ack is low from the third rising edge of cfg_clk that samples cfg_rst_n
low until a new request is acknowledged. The registers and the core_clk ports
are not affected, and rays go on.

8.4 Both resets
---------------

When both resets overlap, each does what sections 8.2 and 8.3 state. The
order of assertion and release is free.

8.5 Register access across a reset
----------------------------------

A register access that meets a reset ends in one of the ways listed below.
No access is ever performed twice, and each request is acknowledged at most
once.

+----------------------------------------+------------------------------------------------------------+
| Case                                   | Outcome                                                    |
+========================================+============================================================+
| core reset, access already performed   | reg_ack rises or stays high as usual, and a read returns   |
| by the core                            | the value from before the reset. A write took effect and   |
|                                        | is then overwritten by the reset values.                   |
+----------------------------------------+------------------------------------------------------------+
| core reset, access not yet performed   | The access waits, is performed once after the reset walk   |
|                                        | on the reset values, and is then acknowledged.             |
+----------------------------------------+------------------------------------------------------------+
| cfg reset during an access             | reg_ack goes low and the access is not acknowledged. It    |
|                                        | may or may not have been performed. reg_ack may still rise |
|                                        | at the first two cfg_clk edges that sample cfg_rst_n low,  |
|                                        | and is low from the third. The requester ignores reg_ack   |
|                                        | and reg_rdata while cfg_rst_n is low. It must hold reg_req |
|                                        | low while cfg_rst_n is low and start again afterwards.     |
+----------------------------------------+------------------------------------------------------------+
| request in the first cfg_clk cycle     | Served as usual once the bridge has left reset, within the |
| after cfg_rst_n is sampled high        | bound of section 5.2 counted from the release.             |
+----------------------------------------+------------------------------------------------------------+
| request in the first cycle after the   | Waits for the walk, then served.                           |
| core reset ends                        |                                                            |
+----------------------------------------+------------------------------------------------------------+

9 Requests that meet
====================

Wherever two requests can meet on one address or resource, the outcome is
fixed as listed below, or the order is stated to be free.

+----------------------------------------+------------------------------------------------------------+
| Case                                   | Outcome                                                    |
+========================================+============================================================+
| two rays want one line                 | They share one window entry, one lookup and at most one    |
|                                        | miss request, and enter the tester in the order they       |
|                                        | joined. A ray that joins a streaming entry while other     |
|                                        | lines wait is held and follows as a new group.             |
+----------------------------------------+------------------------------------------------------------+
| an insert in the cycle its line issues | The ray joins that entry and goes with its group, or with  |
| or streams                             | its held list. No second entry and no second miss request  |
|                                        | is made.                                                   |
+----------------------------------------+------------------------------------------------------------+
| two launches to one free slot          | The first is accepted and the second is dropped as a       |
|                                        | launch to a busy slot, unless the first ray has already    |
|                                        | completed.                                                 |
+----------------------------------------+------------------------------------------------------------+
| a launch to a busy slot                | Dropped. ERROR[1] is set, no record is made and LAUNCHES   |
|                                        | is unchanged.                                              |
+----------------------------------------+------------------------------------------------------------+
| a launch transferred while the slot's  | The order is free. The launch is either dropped as busy or |
| completion record enters the result    | accepted as a new ray. A scheduler that waits for the      |
| queue                                  | completion record never meets this case.                   |
+----------------------------------------+------------------------------------------------------------+
| a fill to a set whose four ways are    | fill_ready stays low until one of those entries issues,    |
| all needed by ready entries            | and the beat waits on the port.                            |
+----------------------------------------+------------------------------------------------------------+
| a fill with no miss outstanding        | fill_ready is low, so no transfer takes place.             |
+----------------------------------------+------------------------------------------------------------+
| a fill while an invalidate walk is     | fill_ready is low, except for the second beat of a line    |
| pending or running                     | whose first beat was already taken.                        |
+----------------------------------------+------------------------------------------------------------+
| result back-pressure                   | Records wait in the 40-record queue. No ray enters the     |
|                                        | tester without five free credits, rays in flight finish    |
|                                        | and nothing is dropped. Launches go on while slots are     |
|                                        | free.                                                      |
+----------------------------------------+------------------------------------------------------------+
| invalidate all with rays active        | Launches and activations are held, with ray_ready low,     |
|                                        | from the moment the write is performed in the core until   |
|                                        | the walk ends, a few cycles before reg_ack rises. Active   |
|                                        | rays go on and may use lines from before the walk, and     |
|                                        | lines they need again are fetched with new miss requests.  |
|                                        | At the end of the walk every tag is invalid. A fill for a  |
|                                        | miss sent before the walk may be taken after it, so its    |
|                                        | line can be valid by the acknowledge.                      |
+----------------------------------------+------------------------------------------------------------+
| a counter written in the cycle of one  | The written value is loaded and the event is not counted.  |
| of its events                          |                                                            |
+----------------------------------------+------------------------------------------------------------+
| an error in the cycle its ERROR bit is | The bit stays set.                                         |
| cleared                                |                                                            |
+----------------------------------------+------------------------------------------------------------+
| a register access across a reset       | Section 8.5.                                               |
+----------------------------------------+------------------------------------------------------------+

10 Scan ports
=============

The block has two modes, as listed below.

======  ========  ==============================  ==========================================
Mode    scan_en   Clocks                          Use
======  ========  ==============================  ==========================================
func    0         core_clk 1.176 ns, cfg_clk      normal operation
                  10 ns
shift   1         both 10 ns                      scan shift through eight chains
======  ========  ==============================  ==========================================

scan_in[i] feeds chain i and scan_out[i] ends it. Chains 0 to 6 hold the
core_clk flip-flops and chain 7 the cfg_clk flip-flops. The scan flip-flops
have inverting outputs, so a chain may invert the data it shifts, and the
chain descriptions delivered with the netlist give each chain's length and
polarity. scan_in and scan_out are timed in shift mode with 5 ns outside
delays against the clock of their chain. The SRAMs are not scanned, and their
contents are lost while shifting. After a scan test both resets must be
applied before functional use.
