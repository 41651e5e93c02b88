.. ===========================================================================
.. box_test.rst : box test arithmetic and tester datasheet
.. ===========================================================================

=======================
Box tester (rnc_tester)
=======================

1 Design
========

The box tester takes one ray and one node line and tests the ray against the
four child boxes of the node. It moves the ray into the node's quantized frame,
computes the entry and exit distance of every child on every axis, and reports
a hit flag and the entry distance of each child. Every rounding is directed
outward, so that entry distances never grow and exit distances never shrink.
A child that the exact slab test hits is therefore never missed.

The tester accepts a ray at most every other cycle and returns its result
exactly seven cycles later. Children 0 and 1 pass through the plane units one
cycle ahead of children 2 and 3, so that one set of plane units serves all four
children. The tester has no state beyond its pipeline registers and never
stalls.

The tester does not order the children. It reports them in child index order,
and the sort stage orders the hit children by entry distance (ties to the lower
child index), using the fields defined in section 4.4.

2 Interface
===========

The ports are listed in the following table. The module has one parameter,
``TAG_W`` (default 16), the width of a tag that is carried through unchanged.

============  =====  ===========  =======================================================
Port          Dir    Width        Description
============  =====  ===========  =======================================================
clk           in     1            core clock
rst           in     1            synchronous reset, active high (core reset)
in_valid      in     1            a ray enters, in pipeline cycle 4
in_ray        in     256          ray word, stable in cycles 4 and 5
in_node       in     512          node line, stable in cycles 4 and 5
in_tag        in     TAG_W        carried unchanged to out_tag, sampled in cycle 4
out_valid     out    1            result present, in cycle 11, one cycle long
out_tag       out    TAG_W        tag of the ray
out_hit       out    4            hit of child c at bit c (valid and slab test passed)
out_leaf      out    4            leaf bit of child c, copied from the line
out_ptr       out    4 x 26       pointer of child c at [26*c +: 26], copied from the line
out_dist      out    4 x 31       reported entry distance of child c at [31*c +: 31]
============  =====  ===========  =======================================================

The timing rules are:

- in_valid is asserted for one cycle, never in two consecutive cycles.
- in_ray and in_node hold their values in the cycle of in_valid and the cycle
  after it.
- out_valid is asserted exactly seven cycles after in_valid. Every output comes
  from a flip-flop. out_tag, out_hit, out_leaf, out_ptr and out_dist change only
  in the cycle in which out_valid is asserted and hold their values until the
  next result.
- rst clears out_valid, out_hit and the valid pipeline. A ray in flight
  during a reset is lost. The other data outputs are not reset.
- out_dist is reported for every child, valid or not, hit or not.

The tester reads these fields of the ray word (each FP32).

==========  ================
Bits        Field
==========  ================
[31:0]      origin x
[63:32]     origin y
[95:64]     origin z
[127:96]    inverse direction x
[159:128]   inverse direction y
[191:160]   inverse direction z
[223:192]   t_min
[255:224]   t_max
==========  ================

The tester reads these fields of the node line.

==================================  ============================================
Bits                                Field
==================================  ============================================
[31:0], [63:32], [95:64]            parent origin p_x, p_y, p_z (FP32)
[103:96], [111:104], [119:112]      exponents e_x, e_y, e_z (unsigned, bias 127)
[120 + 48*c + 8*k +: 8]             plane byte k of child c, k = 0 to 5 in the
                                    order qlo_x, qlo_y, qlo_z, qhi_x, qhi_y, qhi_z
[312 + 26*c +: 26]                  pointer of child c
[416 + c]                           valid bit of child c
[420 + c]                           leaf bit of child c
==================================  ============================================

Bits [511:424] are ignored.

3 Number formats
================

3.1 Input decoding
------------------

Every FP32 field is decoded as shown below, with f the 23-bit fraction
field and E the 8-bit exponent field. Subnormals are read as zero of the same
sign. The tester has no infinity or NaN. A field with E = 255 is read as a
finite number.

==============  ==============================================
E               Value read
==============  ==============================================
0               zero (sign kept, never observable, see 3.2)
1 to 254        (-1)^sign x (1 + f/2^23) x 2^(E-127)
255             (-1)^sign x (1 + f/2^23) x 2^128
==============  ==============================================

The ray inputs are finite by the scheduler's guarantee, so the last row only
matters for parent origins taken from a corrupt or unwritten line. The node
exponent e_a is any value from 0 to 255, and s_a = e_a - 127 lies in -127 to
128. Plane bytes are unsigned integers from 0 to 255.

3.2 Internal values
-------------------

Every intermediate value is a real number with a sign, an unbounded exponent
and a significand of a stated width. Zero is exact and its sign never affects
a result: every comparison treats -0 and +0 as equal, and out_dist carries no
sign bit. No value overflows or underflows. The RTL stores the exponent as an
11-bit two's complement number, which holds every value that can occur
(section 5.4).

3.3 Directed rounding
---------------------

For a real x other than zero, let E be the integer with 2^E <= abs(x) < 2^(E+1).
The n-bit grid around x is the set of integer multiples of 2^(E-n+1).

- RD(x, n) is the largest grid value that is less than or equal to x.
- RU(x, n) is the smallest grid value that is greater than or equal to x.
- RD(0, n) = RU(0, n) = 0.

Every operation below computes its exact real result first and then rounds it
once. RD of a negative value can reach the next binade up (RD(-1.11...1, 2) =
-2), which is a legal result.

4 Arithmetic
============

The arithmetic below is bit-exact: the RTL and the reference model must give
identical out_hit and out_dist for every input.

4.1 Transform
-------------

For each axis a of x, y and z, with o_a the ray origin, p_a the parent origin
and d_a the inverse direction, all as read:

============  ==================================  =========================
Value         Definition                          Significand
============  ==================================  =========================
diff_dn       RD(o_a - p_a, 24)                   24 bits
diff_up       RU(o_a - p_a, 24)                   24 bits
o'_dn         diff_dn x 2^(-s_a)                  exact
o'_up         diff_up x 2^(-s_a)                  exact
d'_a          d_a x 2^(s_a)                       exact
tmin16        RD(t_min, 16)                       16 bits
tmax16        RU(t_max, 16)                       16 bits
============  ==================================  =========================

The subtraction o_a - p_a is exact before its rounding. Both roundings of one
difference are taken from the same exact value, so diff_up = diff_dn when the
difference fits in 24 bits and diff_up = diff_dn + 2^(E-23) otherwise.

4.2 Planes
----------

For each child c and axis a, with qlo and qhi the plane bytes of the child:

=========  ============================  ==========================================
Value      Definition                    Note
=========  ============================  ==========================================
A          RD(qlo - o'_up, 16)           never above the exact qlo - o'_a
B          RU(qhi - o'_dn, 16)           never below the exact qhi - o'_a
=========  ============================  ==========================================

The entry and exit distances on the axis depend on the sign of d'_a, as the
following table shows. d'_a = 0 occurs only when d_a is read as zero.

==============  =====================  =====================
Case            entry_a                exit_a
==============  =====================  =====================
d'_a > 0        RD(A x d'_a, 16)       RU(B x d'_a, 16)
d'_a < 0        RD(B x d'_a, 16)       RU(A x d'_a, 16)
d'_a = 0        0                      0
==============  =====================  =====================

4.3 Slab test and hit
---------------------

For each child c:

- t_entry = max(tmin16, entry_x, entry_y, entry_z)
- t_exit = min(tmax16, exit_x, exit_y, exit_z)
- out_hit[c] = valid[c] and (t_entry <= t_exit)

The comparison is on real values. A plane pair with qlo > qhi is tested by the
same rules and usually misses. Nothing else about a child, such as its leaf
bit, affects out_hit.

4.4 Reported distance and stack key
-----------------------------------

out_dist of child c is bits [30:0] of the FP32 encoding of abs(t_entry), with
the range clamped as shown below. Because t_entry has a 16-bit significand,
every value inside the FP32 normal range is encoded exactly and bits [7:0] of
the field are zero.

==============================  =================================
abs(t_entry)                    out_dist
==============================  =================================
0 or below 2^-126               0
2^-126 up to below 2^128        exact encoding
2^128 or above                  0x7F7F_FFFF (largest finite FP32)
==============================  =================================

With inputs inside the scheduler's guarantee (0 <= t_min <= t_max) the value
t_entry is at least tmin16 >= 0, so abs(t_entry) = t_entry and the field is
t_entry rounded down to FP32. Outside that guarantee the magnitude is reported.

The sort stage derives two fields from out_dist. The result record carries
out_dist[30:2]. The stack key is out_dist[30:8] (23 bits). It orders children
exactly as t_entry does, except that values below 2^-126 and values of 2^128
or more are each reported as one key.

5 Special cases
===============

5.1 Sign of d'
--------------

The sign of d'_a selects which plane distance is the entry (section 4.2). A
negative d'_a means the ray meets the high plane first, so the entry uses B
and the exit uses A. Both remain rounded outward: B x d'_a is never above the
exact entry and A x d'_a never below the exact exit. A zero d'_a of either
sign makes both products zero, so the axis contributes 0 to both the maximum
and the minimum.

5.2 Zero and exact values
-------------------------

An origin equal to the parent origin gives o'_dn = o'_up = 0, and then A = qlo
and B = qhi exactly. A plane equal to o'_up gives A = 0. A t_min or t_max that
fits in 16 bits is taken unchanged. When t_min = t_max and both fit in 16 bits,
a child hits only if its entry interval contains that single distance.

5.3 Children and lines
----------------------

Every child is computed whether its valid bit is set or not. An invalid child
never hits, but its out_dist is still the value of section 4.4. out_leaf and
out_ptr are copied from the line for all four children.

5.4 Exponent range
------------------

The table below gives the range of every value's exponent E (2^E <= abs(x) <
2^(E+1)) for inputs read as in section 3.1. Each range fits the RTL's 11-bit
exponent with room to spare, so no clamping is needed before section 4.4.

============================  =================
Value                         Exponent range
============================  =================
FP32 input as read            -126 to 128
o_a - p_a, diff_dn, diff_up   -149 to 130
o'_dn, o'_up                  -277 to 257
d'_a                          -253 to 256
A, B                          -277 to 258
products, entry_a, exit_a     -530 to 515
tmin16, tmax16                -126 to 128
============================  =================

6 Accuracy
==========

The claims below hold for the inputs as read (section 3.1). The exact slab
test is the computation of sections 4.1 to 4.3 with every rounding removed
and with the true t_min and t_max. For d'_a > 0 it gives the entry
(qlo - o'_a) x d'_a and the exit (qhi - o'_a) x d'_a, with o'_a = (o_a - p_a)
x 2^(-s_a). For d'_a < 0 the two are exchanged, and for d'_a = 0 both are 0.

6.1 No hit is lost
------------------

Every rounding of section 4 moves an entry down or an exit up. o'_up is not
below o'_a, so A is not above qlo - o'_a. o'_dn is not above o'_a, so B is
not below qhi - o'_a. The products keep that order for either sign of d'_a,
and tmin16 <= t_min, tmax16 >= t_max. Therefore every computed entry is at
most the exact one and every computed exit at least the exact one, and a child
that the exact slab test hits is reported as a hit.

6.2 Hits are within one quantization step
-----------------------------------------

Let the widened box of a child be its box grown by one quantization step
2^(s_a) on both sides of every axis, that is planes qlo - 1 and qhi + 1 in the
node frame. If the tester reports a hit, the exact slab test against the
widened box, with the true t_min and t_max, also hits, provided that
abs(o'_a) <= 2^K on every axis, with K = 13.

The bound follows from the error of each rounding, measured in steps of the
node frame (multiply a distance error by 1/abs(d'_a) to get steps). A rounding
to n bits moves a value x by less than 2^(1-n) abs(x).

- o'_up exceeds o'_a by less than 2^-23 abs(o'_a).
- A is below qlo - o'_up by less than 2^-15 abs(y), where y = qlo - o'_up and
  abs(y) <= 255 + abs(o'_a) (1 + 2^-23).
- The product rounding moves the entry by less than 2^-15 abs(A) steps, and
  abs(A) <= abs(y) (1 + 2^-15).

The entry on an axis is therefore at most delta steps above the exact entry of
the box, with

  delta = 2^-23 abs(o') + 2^-15 (2 + 2^-15) (255 + abs(o') (1 + 2^-23)).

The same bound holds for B and every exit. The widened box moves each entry
down and each exit up by one full step, so the computed test can only pass
when the widened exact test passes, as long as delta < 1 and the rounding of
t_min and t_max is covered too. tmin16 is below t_min by less than 2^-15 t_min,
and tmin16 is at most a computed exit, which lies within (256 + abs(o'))
steps of the ray origin. The rounding of t_min thus costs at most
2^-15 (256 + abs(o')) / (1 - 2^-15) steps more, and the rounding of t_max
costs the same by symmetry. The condition is

  delta + 2^-15 (256 + abs(o')) / (1 - 2^-15) < 1.

The table below evaluates it for the two powers of two around the limit.

==============  =========  ============  =========
abs(o')         delta      t range       sum
==============  =========  ============  =========
2^13            0.5165     0.2578        0.774
2^14            1.0176     0.5079        1.525
==============  =========  ============  =========

K = 13 is the largest power of two that meets the condition. Beyond it the
error grows by about 2^-14 of a step for every step of abs(o'), so a node
whose children are far from the ray origin in its own frame is tested less
tightly, but never loses a hit.

7 Pipeline
==========

The tester has seven register stages. Registers of the data path load in
every cycle and are not reset. Because a ray's inputs hold for two cycles and
rays come at most every other cycle, every stage holds one ray's values for
two consecutive cycles, and the plane stages use the first of them for
children 0 and 1 and the second for children 2 and 3. The pointers, leaf and
valid bits and the tag travel in registers that load once per ray and hold
for two cycles. The output register loads only when out_valid is set.

Three roundings are not applied where they are computed, because an
increment would lengthen the stage. The rounding of A and B enters the
multiplier as the bit below its lowest Booth digit, so the multiplier forms
(A + one unit) x d' directly. The rounding of each product moves its order
key by one step, where one unit in the last place is one step of the key.
The comparisons of the last stage take that step as a low addend of their
difference, and only the reported distance is incremented. The results are
the values of section 4 in every case.

The multipliers use radix-8 Booth digits of A, so each product has six
partial product rows and three carry-save levels. The multiple 3 x d' is
formed once per axis in cycles 6 and 7, and every plane unit holds its own
copy of d' and 3 x d' for cycles 8 and 9. The carry-propagate adders and
the comparisons of the data path are built on Kogge-Stone or reduction carry
trees whose levels are kept nets, and so are the carry-save levels of the
multipliers. Logic mapping of the flat design therefore keeps the depth of
the trees and cannot turn them into ripple chains.

The plane adders share the alignment of o'. For each axis, o'_up and o'_dn
are placed once in a window of 33 bits whose bit 32 weighs 2^W, with
W = max(E, 7) for o' in binade E, and whose bit 0 is a sticky bit. For W = 7
a plane byte is an integer at a fixed place in the window (bits 32 to 25). For
W > 7 o' exceeds every plane byte, and the byte is shifted instead. The order
of byte and o' follows from the byte and the integer part of o', so a single
adder forms the magnitude of the difference. A zero byte takes -o' directly,
because the window drops the low bits of an o' below 2^-1.

The work of each cycle is listed below (children 0 and 1 shown; children 2
and 3 follow one cycle later from cycle 6 on).

=======  ==========================================================================
Cycle    Work
=======  ==========================================================================
4        decode, difference o - p (both operands aligned to each other, sum of
         magnitudes), tmin16 and tmax16, plane bytes of children 0 and 1
5        difference normalization, truncation and both roundings, scaling by
         2^(-s), window shift distances, d' formed, plane bytes of children 2
         and 3
6        o'_up and o'_dn placed in the plane window (once per axis, used in
         cycles 6 and 7), plane byte shift, order of byte and o', sums for
         qlo - o'_up and qhi - o'_dn, 3 x d' (once per axis)
7        plane sums normalized and truncated to 16 bits with the inexact flag,
         -o' for a zero byte, entry and exit operands chosen by the sign of d'
8        multipliers: radix-8 Booth digits with the pending rounding of A or
         B, carry-save tree, final add, truncation to 16 bits
9        order keys with their rounding steps, 16 entry-exit comparisons for
         the hit, 6 entry comparisons for the maximum, FP32 packing
10       children 2 and 3 in the last stage, output register loaded
=======  ==========================================================================

The data path contains the units listed below. Every unit after cycle 5 is
used twice per ray.

=====================  ======  ===================================================
Unit                   Count   Modules
=====================  ======  ===================================================
difference adder       3       rnc_fp_add_align, rnc_fp_add_normalize,
                               rnc_fp_round (24-bit result, both directions)
plane window           6       rnc_tester_offset, rnc_fp_window_shift
plane adder            12      rnc_tester_plane_sum, rnc_fp_window_shift
                               (34-bit sum, 16-bit result)
multiplier             12      rnc_fp_mul (16 x 24 bits, radix 8, 16-bit
                               result)
rounding and key       16      rnc_fp_key
comparison             44      rnc_fp_compare (27-bit keys with steps)
carry tree             all     rnc_fp_adder, rnc_fp_carry_tree
=====================  ======  ===================================================

7.1 Trial synthesis
-------------------

tests/tester/synth.sh synthesizes the tester alone with the flow's synthesis
steps (slang front end, Kogge-Stone adder map, no adder cells, ABC speed
script) and times it with OpenSTA at the slow corner. The clock is 1176 ps
with 35 ps setup uncertainty and a 5 % late derate, inputs arrive 60 ps
after the clock, and wires are ideal. The flat run corresponds to the flow's
default, the hierarchical run to SYNTH_HIERARCHICAL=1 with
SYNTH_MINIMUM_KEEP_SIZE=0. The results are given in the following table.

==============  ====  ======  ===========  ==================================
Netlist         VT    Cells   Worst slack  Worst path
==============  ====  ======  ===========  ==================================
flat            LVT   70,006  +113 ps      cycle 4 difference adder
flat            RVT   70,384  -262 ps      cycle 8 multiplier
hierarchical    LVT   71,991  -69 ps       cycle 8 multiplier
hierarchical    RVT   72,069  -491 ps      cycle 8 multiplier
==============  ====  ======  ===========  ==================================

The flat LVT netlist contains 3,221 flip-flops. Wire delay, placement
buffering and scan are not included in these figures.

8 Verification
==============

The unit testbench in tests/tester runs the RTL under Verilator against a
golden model of sections 3 and 4 written with exact rational arithmetic. It
compares every output on random and directed vectors (signs, d' < 0 and d' =
0, equal origins, large abs(o'), ties, t_min = t_max, subnormals, invalid
children, exponents 0 and 255) and checks the claims of section 6 on each
vector against the exact slab test. It also checks the latency, the holding
of the outputs, a reset with rays in flight, and that the tester reads its
inputs only in the two cycles of section 2 (the testbench drives random data
in every other cycle).
