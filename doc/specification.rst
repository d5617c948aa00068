Triangle setup engine specification
===================================

The triangle setup engine (``triangle_setup``) takes post-transform vertices
and triangle commands from primitive assembly and sends plane equations to
the coarse rasterizer. It uses the homogeneous method of Olano and Greer,
"Triangle Scan Conversion Using 2D Homogeneous Coordinates" (sections 3 and
4): there is no clipping and no per-vertex divide. Triangles that cross the
eye plane are sent with a flag, and the rasterizer handles them with the same
edge functions.

The block is one flat level on ASAP7, closed at 943 ps (1.06 GHz) at the SS
corner (0.63 V, 100 C). Port-level behaviour is given in the interface
manual (doc/interface.rst). This document fixes the arithmetic, the
classification, the plane layout, the organization of the pipeline and the
physical plan.

Arithmetic
----------

Number format
~~~~~~~~~~~~~

All values are IEEE 754 binary32. Every operation is a separately rounded
multiply or add (no fused operation), rounded to nearest with ties to even.
The following rules apply to every multiply and add of the engine.

* An operand whose exponent field is 0 (zero or subnormal) is read as a zero
  of the same sign.
* The exact result is rounded to 24 significant bits with an unbounded
  exponent. A rounded result whose biased exponent is 0 or less is replaced
  by a zero of the result's sign. A rounded result whose biased exponent is
  255 or more is replaced by an infinity of the result's sign.
* Every NaN result is the quiet NaN ``0x7FC00000``. A NaN operand, an
  infinity times a zero, and the sum of two infinities of opposite sign give
  that NaN.
* An exact zero sum is +0, except that (-0) + (-0) is -0. A product of a zero
  and a finite value is a zero whose sign is the exclusive OR of the operand
  signs.
* A subtraction ``a - b`` is the addition of ``a`` and ``b`` with the sign
  of ``b`` inverted.
* Otherwise an infinity operand gives the infinity that IEEE 754 gives. An
  infinity times a subnormal operand is the NaN, because the subnormal is
  read as zero.

Operation order
~~~~~~~~~~~~~~~

Vertex ``i`` (i = 0, 1, 2) has components ``x_i``, ``y_i``, ``z_i`` and
``w_i``. The matrix M has the columns (x_i, y_i, w_i). For each i, with
``j = (i + 1) mod 3`` and ``k = (i + 2) mod 3``, row i of the adjugate of M is
the edge plane opposite vertex i:

.. code-block:: text

   a_i = (y_j * w_k) - (w_j * y_k)
   b_i = (w_j * x_k) - (x_j * w_k)
   c_i = (x_j * y_k) - (y_j * x_k)

Each product is rounded, and then the difference is rounded. The other
results follow in this order:

.. code-block:: text

   det  = ((x_0 * a_0) + (x_1 * a_1)) + (x_2 * a_2)
   r    = reciprocal(det)
   pa_i = a_i * r        pb_i = b_i * r        pc_i = c_i * r
   wa   = (pa_0 + pa_1) + pa_2           (and wb, wc alike)
   za   = ((z_0 * pa_0) + (z_1 * pa_1)) + (z_2 * pa_2)   (and zb, zc alike)

``pa_i``, ``pb_i`` and ``pc_i`` are the barycentric plane of vertex i (the
adjugate row scaled by the reciprocal determinant), ``wa, wb, wc`` is the 1/w
plane and ``za, zb, zc`` the z/w plane. Each plane is evaluated at a screen
position (X, Y) as ``a X + b Y + c``. The whole triangle takes 39 multiplies
and 23 adds in the shared array, and one reciprocal.

Reciprocal
~~~~~~~~~~

The reciprocal unit computes ``r = 1 / det`` from a seed table and two
Newton-Raphson steps in fixed point. It is exact to the procedure below,
which is not always the correctly rounded reciprocal.

Let ``s`` be the sign of det, ``E`` its biased exponent and ``f`` its 23-bit
fraction. Special cases come first:

* E = 255 (infinity or NaN): r is ``0x7FC00000``.
* E = 0 (zero, or subnormal and so flushed): r is an infinity of sign s.

Otherwise, with integer arithmetic, F = 28 fractional bits and ``>>``
truncating:

.. code-block:: text

   m     = 2^23 + f                            (24 bits, value 1.f)
   index = f >> 17                             (top six fraction bits)
   seed  = ((2^18 div (129 + 2 index)) + 1) >> 1       (10 bits, 514 to 1016)
   y0    = seed << 18
   repeat twice, from y = y0:
       p = (m * y) >> 23                       (24 x 28 bits)
       e = 2^29 - p
       y = (y * e) >> 28                       (28 x 29 bits)
   y2    = y                                   (value y2 / 2^28, below 1)

The seed table has 64 entries, the rounded value of 2^17 / (129 + 2 index),
which is 1/m at the middle of each interval in units of 2^-10.

For every fraction y2 lies between 2^27 and 2^28 - 1 (the smallest value,
0x8000007, comes from the all-ones fraction), so the normalization is fixed.
The fraction of r is bits 26 to 4 of y2, the guard bit is bit 3 and the
sticky bit is the OR of bits 2 to 0. The fraction is rounded up when the
guard bit is 1 and either the sticky bit or the fraction's lowest bit is 1.
The biased exponent is ``253 - E``, plus one when the rounded fraction
overflows (it then becomes 0). The exponent after that increment decides
underflow: 0 or less gives a zero of sign s. The result never overflows.

Classification
--------------

A triangle is classified once, when all of its results are complete. The
first rule of the table that applies decides its fate, and each culled
triangle counts under exactly one reason. "w > 0" means that the sign bit is
0 and the exponent field is not 0, so +0, -0 and subnormal values of w are
not positive.

.. list-table::
   :header-rows: 1

   * - Priority
     - Condition
     - Result
   * - 1
     - one of the twelve input components has an exponent field of 255
     - culled, non-finite
   * - 2
     - no vertex has w > 0
     - culled, behind the eye
   * - 3
     - det has an exponent field of 0 (it is +0 or -0)
     - culled, degenerate
   * - 4
     - det, or one of the 24 coefficients, has an exponent field of 255,
       or r is a zero (the reciprocal has underflowed)
     - culled, non-finite
   * - 5
     - the triangle faces the side that the cull mode removes
     - culled, facing
   * - 6
     - otherwise
     - sent; ``pln_external`` is 1 if some but not all vertices have w > 0

The external flag is defined for sent triangles only, and the EXTERNAL
counter counts sent triangles that carry it.

A triangle with det > 0 is counter-clockwise. The winding bit of the
control register names the front face: with winding 0 a counter-clockwise
triangle is front-facing, and with winding 1 a clockwise one is. The cull
mode removes no triangle (0), back-facing triangles (1), front-facing
triangles (2) or both (3). The determinant's sign gives the facing of
external triangles too. A culled triangle is never written to the plane
buffer and produces no beat.

Plane layout
------------

The 24 coefficients of a sent triangle leave in three 256-bit beats, beat 0
first. Coefficient ``8 n + q`` travels in beat n at ``pln_data[32 q + 31 :
32 q]``.

.. list-table::
   :header-rows: 1

   * - Index
     - Coefficients
   * - 0 to 8
     - a_0, b_0, c_0, a_1, b_1, c_1, a_2, b_2, c_2 (edge planes)
   * - 9 to 17
     - pa_0, pb_0, pc_0, pa_1, pb_1, pc_1, pa_2, pb_2, pc_2 (barycentric planes)
   * - 18 to 20
     - wa, wb, wc (1/w plane)
   * - 21 to 23
     - za, zb, zc (z/w plane)

Beat 0 therefore holds a_0 to b_2, beat 1 holds c_2 and pa_0 to pa_2, and
beat 2 holds pb_2 to zc.

Organization
------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``triangle_setup``
     - top level, wiring only
   * - ``vertex_store``
     - input register, two 256x128 banks (bank = slot bit 0, address = slot
       bits 8 to 1), a two-entry write buffer per bank, the three vertex
       reads of each issued triangle
   * - ``command_queue``
     - input register, 256x32 circular queue, outstanding-command limit,
       registered ``cmd_ready``
   * - ``scheduler``
     - frame counter, issue, plane buffer credits
   * - ``multiply_add_array``
     - wiring of the operand store, crossbar, multipliers, adders,
       reciprocal and classifier
   * - ``schedule_pkg``
     - the fixed schedule tables for each multiplier count, written by
       ``scripts/make_schedule.py``
   * - ``operand_store``
     - registers that hold each in-flight triangle's vertices and
       intermediate values for their scheduled lifetime
   * - ``operand_crossbar``
     - registered operand selects for every multiplier and adder
   * - ``fp_multiply``, ``fp_add``
     - binary32 multiplier and adder (add and subtract), three stages each
   * - ``reciprocal``
     - seed table and two Newton steps on its own fixed-point multipliers
   * - ``classifier``
     - w signs, determinant sign and zero test, finiteness, cull and external
       flags
   * - ``plane_buffer``
     - three 64x256 banks (one per beat), flags and release times in flops,
       drain, output FIFO and port register
   * - ``ring_node``
     - ring register stage, configuration and counter registers, and the
       handshakes to the core clock
   * - ``reset_control``
     - reset synchronizers of both clocks and the early reset of the ready
       flops
   * - ``sram_256x128``, ``sram_256x32``, ``sram_64x256``
     - memory wrappers
   * - ``clock_gate``
     - wrapper of the integrated clock gate cell, test enable on ``scan_en``
   * - ``synchronizer``
     - two-flop synchronizer wrapper

Size
~~~~

The multiplier count ``M`` is the parameter ``MULTIPLIERS`` of
``triangle_setup`` (4 to 8, default 6). The array has ``ceil(2M/3)`` adders,
and triangles issue ``ceil(39/M)`` cycles apart at most once per interval.

.. list-table::
   :header-rows: 1

   * - M
     - Adders
     - Interval I (cycles)
   * - 4
     - 3
     - 10
   * - 5
     - 4
     - 8
   * - 6
     - 4
     - 7
   * - 7
     - 5
     - 6
   * - 8
     - 6
     - 5

Fixed schedule
~~~~~~~~~~~~~~

A free-running frame counter counts 0 to I - 1. A triangle issues only in
frame phase 0, so two issued triangles are a whole number of intervals
apart. The cycle of issue is offset 0 of the triangle. Every operation of
the triangle then takes place at a fixed offset, given by the schedule
table, and no two operations of any triangles meet on one unit: the table
uses each pair of unit and offset modulo I at most once.

The vertex store presents the triangle's three slots to the banks at
offsets 0, 1 and 2, and vertex n is held in the vertex read register during
offset n + 2.

An operation selected at offset t has its operands registered by the
crossbar at the end of cycle t, computes in cycles t + 1 to t + 3 and leaves
its result in the unit's output register, from which the operand store
takes it. A dependent operation can be selected at offset t + 4. The
crossbar selects vertex n straight from the vertex read register at offset
n + 2, and the operand store keeps it for later uses. The reciprocal takes
det straight from its adder's output register and returns r
``RECIPROCAL_LATENCY`` (7) cycles later. The classifier decides at offset
``RESULT_OFFSET - 1`` and samples the cull mode and winding in that cycle.

An operand store value that lives longer than one interval has one register
for each interval that it spans. The registers of one value shift by one
place once per interval, in the frame phase in which the value is produced,
so a given use always reads a fixed register and the crossbar selects are
constants of the frame phase.

The schedule script (scripts/make_schedule.py) places the operations by
critical path with a modulo reservation table, checks that no unit is used
twice in one phase, and replays three overlapping triangles cycle by cycle
before it writes the package. The dependent chain alone gives a result
offset of 48. The script reaches it at M = 7 and 8, and an exhaustive search
shows that 48 is impossible at M = 4 and 6 and 49 and 50 at M = 5.

.. list-table::
   :header-rows: 1

   * - M
     - det ready
     - r ready
     - Result offset
     - Store registers (bits)
     - Widest operand mux
   * - 4
     - 24
     - 31
     - 49
     - 81 (2592)
     - 8
   * - 5
     - 26
     - 33
     - 51
     - 97 (3104)
     - 8
   * - 6
     - 24
     - 31
     - 49
     - 100 (3200)
     - 7
   * - 7
     - 24
     - 31
     - 48
     - 116 (3712)
     - 6
   * - 8
     - 24
     - 31
     - 48
     - 132 (4224)
     - 5

At M = 6 the operations fall as below (m is a multiplier, a an adder, and
the product names give the operands in order). ``python3
scripts/make_schedule.py --table M`` prints the table for any M.

.. code-block:: text

    4: m0 y1*w2   m1 y2*w0   m2 w1*y2   m3 w2*y0
    6: m0 w0*y1   m1 w1*x2   m2 y0*w1   m3 x1*w2   m4 x1*y2   m5 y1*x2
    7: m0 w2*x0   m1 x2*w0
    8: m0 w0*x1   m1 x2*y0   m2 x0*w1   m3 y2*x0   a0 a_0   a1 a_1
    9: m0 x0*y1   m2 y0*x1
   10: a0 a_2     a1 b_0     a2 c_0
   11: a0 b_1
   12: m0 x0*a_0  m1 x1*a_1  a0 b_2     a1 c_1
   13: a0 c_2
   16: m1 x2*a_2  a0 x0a0+x1a1
   20: a1 det
   24: reciprocal input (r ready at 31)
   31: m0 pa_0    m1 pa_1    m2 pb_0    m3 pb_1    m4 pc_0    m5 pc_1
   33: m2 pc_2    m3 pa_2    m4 pb_2
   35: m2 z1*pa_1 m3 z0*pb_0 m4 z0*pa_0 m5 z1*pb_1 a0 pa_0+pa_1
   36: m4 z0*pc_0 m5 z1*pc_1
   37: m3 z2*pc_2 a1 pb_0+pb_1 a3 pc_0+pc_1
   39: m4 z2*pa_2 m5 z2*pb_2 a1 wa     a2 za01    a3 zb01
   40: a2 zc01
   41: a2 wb      a3 wc
   43: a2 za      a3 zb
   44: a2 zc      (results valid at offset 49)

The latency that the result offset gives is stated in the section Latency
below.
