Triangle setup engine specification
===================================

The triangle setup engine (``triangle_setup``) takes post-transform vertices
and triangle commands from primitive assembly and sends plane equations to
the coarse rasterizer. It uses the homogeneous method of Olano and Greer,
"Triangle Scan Conversion Using 2D Homogeneous Coordinates" (sections 3 and
4): there is no clipping and no per-vertex divide. Triangles that cross the
eye plane are sent with a flag, and the rasterizer handles them with the same
edge functions.

The block is one flat level on ASAP7. It is built in two parts, which
differ in the core clock period at the SS corner (0.63 V, 100 C), in the
registers of the plane port and in the REVISION value. Each part has a
sign-off level of its own.

.. list-table::
   :header-rows: 1

   * - Part
     - Level
     - Releases
     - Core clock at SS
     - REVISION
   * - 943 ps
     - ``triangle_setup``
     - 1.x
     - 943 ps (1.06 GHz)
     - 0x1202 (release 1.2.2)
   * - 833 ps
     - ``triangle_setup_1200``
     - 2.x
     - 833 ps (1.20 GHz)
     - 0x2100 (release 2.1)

The function, the ports, the register map apart from REVISION, the cycle
behaviour, the pipeline, the outline, the memories and their placement, the
pins, the power grid, scan and the spare cells are the same in both parts.
Both build from one tree. ``rtl/`` holds the 833 ps part, and
``grade/rtl.patch`` holds its change against release 1.2.2's RTL (the plane
port and the REVISION parameters), so the 943 ps part's sources come back by
reversing that patch. Layout figures in this document are those of the
943 ps part unless the 833 ps part is named. Port-level behaviour is given
in the interface manual. This document fixes the arithmetic, the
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

The edge planes leave with the sign of det taken out. When the sign bit of
det is 1, the sign bits of the nine edge coefficients are inverted on their
way to the plane buffer, zeros included. The barycentric, 1/w and z/w planes
are computed from the adjugate rows before that inversion, and nothing else
changes. At a pixel (X, Y, 1) the barycentric coordinates are the edge values
divided by det, and the point of the triangle on that pixel's ray lies in
front of the eye exactly when all three are non-negative. A pixel is
therefore covered, for bounded and external triangles alike and for either
winding, where all three edge planes are non-negative, and the part of an
external triangle behind the eye has all three negative. This holds for
the exact adjugate. The coefficients are rounded, so a pixel within a few
units in the last place of an edge can fall on either side of it, and ties
at zero are the rasterizer's rule.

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
       drain, output FIFO and port registers
   * - ``ring_node``
     - ring register stage, configuration and counter registers, the
       engine's busy bit beside the counters, and the handshakes to the core
       clock
   * - ``revision``
     - the REVISION register, a tie cell of each kind for each of its 16
       bits, one of which drives the bit
   * - ``reset_control``
     - reset synchronizers of both clocks and the early reset of the ready
       flops
   * - ``sram_256x128``, ``sram_256x32``, ``sram_64x256``
     - memory wrappers, each with the clock gate of its memory
   * - ``clock_gate``
     - wrapper of the integrated clock gate cell, test enable on ``scan_en``
   * - ``synchronizer``
     - two-flop synchronizer wrapper

Size
~~~~

The multiplier count ``M`` is the parameter ``MULTIPLIERS`` of
``triangle_setup`` (4 to 8). The plan put it at 6. Placement at 6, 7 and
8 gave 40,480, 44,303 and 48,107 standard cells without taps, and the
default is therefore 8, the count nearest the planned 50,000 cells. It also
places with positive slack, because each operand multiplexer has five
inputs rather than seven. The array has ``ceil(2M/3)`` adders,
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

Front end
~~~~~~~~~

Commands and vertices are registered at the west edge as they arrive, and
every later decision is taken on these input registers, so a transfer in
cycle c is first seen by the logic in cycle c + 1.

The command queue is a circular queue of 256 words in the 256x32 memory,
followed by a head register. A queue word holds the three slots in bits
26:0, and bits 31:27 are 0. The head is the command that issues next. It is
the head register when that is full, and otherwise the command in the
input register, provided that no command waits in the memory or is being
read from it. A command that finds the queue empty therefore bypasses the
memory and can issue in the cycle after its transfer. A command that does
not issue from the input register moves into the head register when no
command waits in the memory or is being read and the head register is
empty or issues in that cycle. Otherwise it is written to the memory.

The memory is read only in frame phase I - 2, and only when it holds a
command and the head register is empty. The word loads the head register at the end of phase
I - 1, in time for an issue in phase 0. ``cmd_ready`` is 0 in every cycle
of phase I - 3, so the input register is empty in the read cycle and a
queue write never meets the read. The port is closed in one cycle of every
I, which leaves it far faster than the issue rate.

The scheduler holds the frame counter and the plane buffer credits. A
triangle issues in a cycle of frame phase 0 in which there is a head and a
credit is free. It takes one of the 64 credits at issue and returns it
when it is culled, in its result cycle, or when its third beat has been
read from the plane buffer memory. In the issue cycle the scheduler
presents the first slot to the vertex store, and it presents the second and
third slots in the two cycles after. The third read ends the command's
vertex reads for the outstanding count (see the interface manual).

A command issues at its nominal cycle, the first cycle of phase 0 after its
transfer, when every earlier command has issued by the cycle of its
transfer and a credit is free. Otherwise it is late and issues in the first
cycle of phase 0 that is at least I cycles after the previous issue and in
which a credit is free. Each triangle carries a hold to the plane buffer.
The hold is the frame phase of the command's transfer for a command that
issues at its nominal cycle, and 0 for a late one.

The vertex store has an input register, one 256x128 memory for each value
of slot bit 0 (address slot bits 8:1) and a write buffer of two vertices
for each bank. A read takes its bank for the cycle. A transferred vertex is
written from the input register in the next cycle when its bank is not read
and its buffer is empty, and it enters the buffer otherwise. A buffer
writes its oldest vertex in every cycle in which its bank is not read.

A read of a slot returns the newest of the copies in the input register,
the bank's buffer and the memory, so a command sees every vertex
transferred in the cycle of its own transfer or earlier. The choice is made
in the read cycle and the data are taken in the next cycle, from the memory
output or from the buffer entry that then holds the copy. The vertex read
register loads at the end of that cycle, so vertex n of a triangle is held
there during offset n + 2.

The two banks together are read in three cycles of each frame and can take
a write in the other 2I - 3 bank cycles, at least seven, while a triangle
list brings three new vertices per triangle. ``vtx_ready`` falls only when
a buffer that the next vertex might need could be full (the exact rule is
in the interface manual), so such lists keep up with the issue interval at
every M.

Plane buffer and output
~~~~~~~~~~~~~~~~~~~~~~~

The plane buffer holds 64 triangle entries in three 64x256 memories, one
for each beat. Entries are taken in order. A sent triangle is written to
entry e of all three memories in its result cycle W, and its external flag
goes into a flip-flop of entry e. A culled triangle writes nothing.

The drain reads the beats of the oldest written entry in order, one memory
per cycle, starting in the cycle after the write at the earliest. A read
waits while a triangle is written in the same cycle, because the write
takes every memory, and while the output FIFO has no room for it: the beats
stored in the FIFO and the beat in flight from the memory must be fewer
than three. Each beat enters the FIFO in the cycle after its read,
together with its external flag and a mark for the first beat.

The first beat of a triangle with hold h is released at the end of cycle
W + 1 + h. The hold is carried in a queue of flip-flops from issue to the
result cycle, and a shift register of I bits counts it down from the cycle
after the write. Releases come in write order, because writes are at least
I apart and holds are below I, so a count of released triangles against a
count of first beats sent decides whether the first beat at the head of the
FIFO may leave.

The port offers in every cycle the beat that a single port register would
hold if it loaded at every edge at which ``pln_valid`` is 0, ``pln_ready``
is 1 or a core reset is asserted. A load takes the beat at the head of the
FIFO, or the beat arriving from a memory when the FIFO is empty, unless
that is a first beat that has not been released. It takes no beat
otherwise, and ``pln_valid`` is then 0. A load that takes a beat advances
the FIFO read pointer, and one that takes a first beat adds one to the
count of first beats sent. The two parts build this port differently
(section Plane port).

``vtx_ready``, ``cmd_ready`` and ``pln_valid`` take the early core reset
(``ready_rst``), and every other register of the front and back end that
needs a reset takes the core reset one cycle later. ``vtx_ready`` loads 1
at an edge at which the core reset is asserted and ``ready_rst`` is not,
because that edge empties the write buffers. It is therefore 1 in the first
cycle out of a core reset, whatever the buffers held.

.. list-table:: Timing of an uncontended command transferred in cycle c and frame phase p
   :header-rows: 1

   * - Cycle
     - Event
   * - c
     - command transfer
   * - c + 1
     - command in the input register
   * - t = c + I - p
     - issue, first slot read (offset 0), hold p
   * - t + 2
     - third slot read, end of the vertex reads
   * - W = t + R
     - result, plane write
   * - W + 1 to W + 4
     - reads of beats 0, 1 and 2 from the plane buffer, in three
       consecutive cycles
   * - W + 1 + p
     - release of the first beat
   * - W + 2 + p
     - first beat loads the port register (in the 833 ps part, the
       next-beat register's valid bit)
   * - W + 3 + p = c + L
     - first beat offered on ``pln_valid``

Plane port
~~~~~~~~~~

In the 943 ps part one port register at the east edge drives
``pln_valid``, ``pln_data`` and ``pln_external`` straight from its
flip-flops. It is clocked through one clock gate (``u_port_gate``) whose
enable is ``pln_ready`` OR-ed with the inverse of ``pln_valid`` and with
both core resets, and the same gate clocks the FIFO read pointer and the
count of first beats sent. ``pln_ready`` reaches nothing but this enable.
The gate is clocked ahead of its registers (section Clocks), so the path
from ``pln_ready`` to the enable has less than the 302 ps that the port
budget leaves (943 - 613 - 28 ps of setup uncertainty). The gate is open
while either core reset is asserted.

At 833 ps that path cannot close. In trial period-833 it missed by 82.9 ps
after the clock tree, and a hold multiplexer at the port registers' D
inputs missed by 61.8 ps (trial port-833), because ``pln_ready`` then fans
out to 268 D inputs. The 833 ps part therefore shows one of two registers
at the port, behind a multiplexer. The next-beat register holds after every
edge the beat that the 943 ps part's port register would take if its gate
were open, and the held register keeps the beat shown in the cycle before.
Select registers record at each edge whether that gate would have been
open, and choose the next-beat register when it would. The pins therefore
carry the 943 ps part's values in every cycle, apart from ``pln_data``
while ``pln_valid`` is 0, which the interface manual leaves undefined and
which differs because the data registers are gated. ``pln_ready`` reaches
D inputs only and no clock gate.

.. list-table:: Port registers of the 833 ps part
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Takes
   * - ``next_shown``, ``next_external_shown``
     - 2
     - ``clk``
     - at every edge, the valid bit and external flag of the beat that a
       load would take (0 while either core reset is asserted)
   * - ``next_data_shown``
     - 256
     - ``u_next_data_gate``
     - that beat's data, when the FIFO head advances, when a beat arrives
       in an empty FIFO, and while the core reset is asserted
   * - ``held_valid``, ``held_external``
     - 2
     - ``clk``
     - at every edge, ``pln_valid`` and ``pln_external``
   * - ``held_data``
     - 256
     - ``u_held_data_gate``
     - ``pln_data``, when the port shows a beat of the next-beat register
       (select 16 and ``next_shown`` both 1), and while the core reset is
       asserted
   * - ``ready_taken``
     - 17
     - ``clk``
     - at every edge, ``pln_ready`` alone
   * - ``refill_taken``
     - 17
     - ``clk``
     - at every edge, the rest of the enable: ``pln_valid`` 0, or either
       core reset asserted
   * - ``next_taken``, ``next_first_taken``
     - 2
     - ``clk``
     - at every edge, whether a beat was loaded into the next-beat
       register, and whether it was a first beat
   * - ``kept_read``, ``kept_read_lap``, ``kept_started``
     - 10
     - ``clk``
     - at every edge, the FIFO read pointer with its lap bit and the count
       of first beats sent (0 while the core reset is asserted)

Select k is ``ready_taken[k]`` OR-ed with ``refill_taken[k]``. Selects 0
to 15 each drive the multiplexers of one 16-bit slice of ``pln_data``
(``pln_data[16k+15:16k]``), and select 16 drives those of ``pln_valid`` and
``pln_external`` and decides the pointer update. A select of 1 shows the
next-beat register and a select of 0 the held one. The OR comes after the
registers, so no gate lies between ``pln_ready`` and a D input. The
port's first version registered ``pln_ready`` OR-ed with the rest of the
enable, and that OR gate made it miss by 3.0 ps (trial fix-833).

The FIFO read pointer and the count of first beats sent are kept one
cycle behind and completed by logic after the registers. When select 16
and ``next_taken`` show that the port took the next-beat register's beat at
the last edge, the pointer is advanced, and the count rises by one if that
beat was a first beat. The drain, the release check, the credit return and
``beats_busy`` therefore see the 943 ps part's values in every cycle, so the
credits that the scheduler holds and BUSY in STATUS are the same cycle for
cycle.

Only the 512 data flip-flops are gated, and both gate enables come from
registers (the selects, ``next_shown``, ``next_taken``, the FIFO pointers,
the flag of an arriving beat and the core reset), never from ``pln_ready``.
The next beat's data change only when the FIFO head advances or a beat
arrives in an empty FIFO. The held register needs to load only when the
port shows a beat of the next-beat register, since otherwise it already
holds what the port shows, or the port shows no beat. The valid and
external bits and the registers that record a load stay on the free clock,
because a first beat can wait at the head of the FIFO for its release. With
hold p of 1 or more (a command transferred in frame phases 1 to 4 at eight
multipliers), beat 0 arrives in the empty FIFO at W + 2, its data are
loaded with ``next_shown`` at 0, and the release comes p cycles later with
the head unchanged. A valid bit gated like the data would stay 0, the plane
buffer would fill and issue would stop (design review, section Review of
the 833 ps part).

The refill selects take either core reset, so the port shows the next-beat
register during a reset, and ``next_shown`` takes ``ready_rst``, so
``pln_valid`` falls at the same edge as in the 943 ps part. Both data gates
are open while the core reset is asserted.

The port adds 294 flip-flops to the 943 ps part's (258 held, 34 select and
2 load records), and its two data gates take the place of the port gate.
Placement keeps the registers behind the multiplexers, the selects and the
data gates in a strip of their own at the east edge, with the FIFO west of
it (section Memories of Floorplan and clocking).

At the pins the port behaves as in the 943 ps part, cycle for cycle, with
the same 613 ps budgets on the outputs and on ``pln_ready``. The outputs
leave through the multiplexer rather than straight from a flip-flop, so
the timing model's clock-to-output runs from a select register through the
buffers of its select, the multiplexer and the output buffer, and an
output may change more than once after an edge before it settles, even
where its value stays.

The budgets count from the mean clock arrival of ``clk`` at the registers,
where 833 - 613 - 28 = 192 ps remain, against 302 ps in the 943 ps part.
Sign-off times them against a reference register at the mean, whose clock
it takes at its late arrival R in both directions. It clocks a launching
register at its late arrival L and a capturing register at its early
arrival E. A plane output therefore has

.. code-block:: text

   192 - (L - R)

from the clock pin of the register that launches it, and ``pln_ready`` has

.. code-block:: text

   192 - (R - E) - t_setup

from the pin to the D input of a ready select register with setup time
t_setup. Take a register whose clock arrives s after the mean M (s is
negative when it is early) and the 5% derate alone. An output launched by
it has about 192 - 1.05 s, because the derate of the insertion that every
register shares cancels between two late arrivals. ``pln_ready`` captured
by it has about 192 + s - 0.05 (M + s) - 0.05 M - t_setup, because the
reference is late and the capture early, so the derate of both clock paths
counts. Sign-off's late and early arrivals lie further apart than the
derate alone gives. The integration notes (section Plane port at 833 ps)
give an example and the figures of the routed layout.

Clock gating
~~~~~~~~~~~~

Registers that load only in some cycles are clocked through the clock gate
wrapper (``clock_gate``, the kit's ICGx1) instead of feeding their outputs
back through a multiplexer. The gate's latch takes the enable while the
clock is low, so the enable must settle before the rising edge that it lets
through, and the gate is clocked ahead of its flip-flops by its own place in
the tree. The enables of the arithmetic are therefore flip-flops with one
gate after them. Those of the front end follow the issue decision of the
cycle, as the memories' chip enables and the multiplexers that the gates
replace did. Every gate takes ``scan_en`` as its test enable, so the
``shift`` mode clocks every flip-flop, and a gate in front of flip-flops
with a synchronous reset is also open while that reset is asserted.

A group of flip-flops gets a gate when it holds 8 or more. The gate's clock
pin loads the tree with 2.19 fF against 0.47 fF for a flip-flop (ICGx1 and
DFFHQNx1 at TT), and its latch switches in every cycle. Eight flip-flops
therefore gain once their gate is closed in more than 58% of cycles
(2.19 / (8 x 0.47)), and a group that loads as often as a memory bank at the
full issue rate, two cycles in five, is worth its gate only from eight bits
up. Smaller groups keep their enable multiplexers: the plane buffer's hold
queue (16 entries of 4 bits) and external flags (64 of 1 bit), the pointers
and flags of the drain, the head register's hold, the flags of the vertex
read, the count behind ``pipeline_active``, the classifier's gathered vertex
flags, its reciprocal flags and its decision, the ring's control register
and the handshake flags. The vertex and command input registers
load in every cycle and stay on the free clock, since their enables would
be the ``vtx_valid`` and ``cmd_valid`` inputs themselves, which arrive 425
and 377 ps into the cycle. No gate is clocked by another. In the 943 ps
part the plane port's data register stays behind the port gate alone. A
second gate in series for the data, opened by a loading beat, deepened
that branch of the tree, so the port gate was clocked 54 ps earlier and the
path from ``pln_ready`` to its enable missed by 19 ps after the clock tree,
for a saving of about 0.1 mW. The 833 ps part has no port gate, and its
next-beat and held data each have a gate of their own on the free clock,
with enables taken from registers (section Plane port). The select
registers and the port's valid bits load in every cycle and stay on the
free clock.

Memories
^^^^^^^^

A memory draws 1.345 pJ on each edge of its clock pin whether it is selected
or not, and in release 1.0, where no memory clock was gated, the six
memories took 18.27 mW of the 67.25 mW of the workload run. Each memory
wrapper now clocks its memory through a gate whose enable is the memory's
chip enable, the same net as its ``ce_in`` pin, so the memory sees an edge
in exactly the cycles in which it is read or written. Its outputs hold
between accesses, as they did while the chip enable was low.

Arithmetic
^^^^^^^^^^

The vertex read register holds vertex 0 of a triangle in offset 2, so the
first register of the arithmetic that takes a value of the triangle loads
at the end of offset 2. The classifier decides at offset R - 1, where the
units and the operand store have loaded the last results, and the plane
buffer writes the results in offset R from registers that no longer load.
The arithmetic's registers therefore need their clock at the end of offsets
2 to R - 1 of every triangle in flight and at no other edge.

``pipeline_active`` in ``multiply_add_array`` is high in exactly those
cycles. A count loads R - 1 at issue and counts down to 0, and
``pipeline_active`` is registered from a count above 1. At M = 8 (R = 48)
it is high in offsets 2 to 47 of every triangle, 46 cycles. Triangles issue
at least I cycles apart and 46 is more than I at every M, so the windows of
successive triangles join: the signal stays high under a sustained workload
and falls in offset 48 of the last triangle issued. It gates the operand
crossbar's operand registers, every stage of the multipliers, the adders
and the reciprocal, and the classifier's vertex and determinant flag copies
(with their frame phase), and it is ANDed into the operand store's phase
gates. The frame phase, the issue flags, the crossbar's selects and
subtract flags and the classifier's decision stay on the free clock.

In release 1.0 each operand store gate opened in its frame phase alone,
and the frame counter runs whether or not a triangle is in flight, so the
4,224 store flip-flops were clocked once in every interval at all times:
4.34e8 edges per second in the sign-off activity, a fifth of the 2.12e9 of
``clk``, and never in every cycle. A value that lives k intervals needs k
registers in any case, since k triangles hold their own copy of it at
once. Writing each copy once and holding it would load 40 registers per
interval instead of 132 at M = 8, but every later use would then need a
multiplexer by the triangle's age in front of the crossbar, so the shift
is kept.

A unit with no operation in a frame phase keeps its operand registers in
that phase, by a constant of the schedule package (the phases whose
``port_select`` is not -1 on either side). At M = 8 this is multiplier 4
in phase 3 (the schedule uses 39 of the 40 multiplier slots), adders 2, 3
and 4 in phase 2 and adder 5 in phases 0 to 3 (22 of 30 adder slots). The
unit's stages behind the held operands compute the same values again, so
they switch only their clock pins, and no later operation reads them.
Gating those stages as well would take two more gates per unit with
enables delayed by one and two cycles, for 9 of 70 unit slots, and is not
done.

Gates
^^^^^

The table gives every gate at M = 8 and the flip-flops behind it. The
943 ps part has 67 gates: ``clk`` clocks the 6 memory gates and 57 others,
and ``ring_clk`` clocks 4. Of the 10,398 flip-flops that synthesis keeps in
release 1.2, 9,806 are behind a gate. Of the 2,074 that loaded through an
enable multiplexer in release 1.0, 1,880 are now behind a gate and 194 keep
the multiplexer.

The 833 ps part has 68 gates, with 58 besides the memory gates on ``clk``.
Its RTL holds 10,694 flip-flops, 10,052 of them behind a gate and 642 on
the free clocks. The port adds 294 flip-flops (section Plane port), and the
two flip-flops of STATUS bit 1, which are spare cells in the 943 ps part's
layout, are synthesized behind the counter hold gate and the snapshot gate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gate
     - Clock
     - Enable
     - Flip-flops
   * - memory wrappers (6)
     - ``u_clock_gate``
     - ``clk``
     - chip enable
     - the memory
   * - ``vertex_store``
     - ``banks[b].buffer_entry[e].u_clock_gate_buffer`` (4)
     - ``clk``
     - a vertex enters entry e of bank b's write buffer
     - 136 each
   * - ``vertex_store``
     - ``u_clock_gate_read``
     - ``clk``
     - ``read_done``
     - 128
   * - ``command_queue``
     - ``u_clock_gate_head``
     - ``clk``
     - memory word or input command into the head register
     - 27
   * - ``command_queue``
     - ``u_clock_gate_write``, ``u_clock_gate_read``
     - ``clk``
     - memory write or read, or reset
     - 8 each
   * - ``scheduler``
     - ``u_clock_gate_slot``
     - ``clk``
     - ``issue``
     - 18
   * - ``plane_buffer``, 943 ps part
     - ``u_port_gate``
     - ``clk``
     - ``pln_ready``, not ``pln_valid``, or either reset
     - 268
   * - ``plane_buffer``, 833 ps part
     - ``u_next_data_gate``
     - ``clk``
     - the FIFO head advances, a beat arrives in an empty FIFO, or reset
     - 256
   * - ``plane_buffer``, 833 ps part
     - ``u_held_data_gate``
     - ``clk``
     - the port shows a beat of the next-beat register, or reset
     - 256
   * - ``plane_buffer``
     - ``fifo_entry[e].u_clock_gate_fifo`` (3)
     - ``clk``
     - a beat arrives for FIFO entry e
     - 258 each
   * - ``ring_node``
     - ``u_clock_gate_serve``
     - ``ring_clk``
     - a packet header for this node
     - 9
   * - ``ring_node``
     - ``u_clock_gate_limit``
     - ``ring_clk``
     - write of the limit register, or reset
     - 9
   * - ``ring_node``
     - ``u_clock_gate_request``
     - ``ring_clk``
     - launch of a request
     - 12
   * - ``ring_node``
     - ``u_clock_gate_snapshot``
     - ``ring_clk``
     - completion of a request, or reset
     - 96 (97 in the 833 ps part)
   * - ``ring_node``
     - ``u_clock_gate_config``
     - ``clk``
     - capture of the configuration, or reset
     - 13
   * - ``ring_node``
     - ``count[n].u_clock_gate_counter`` (6)
     - ``clk``
     - increment of counter n, or reset
     - 16 each
   * - ``ring_node``
     - ``u_clock_gate_counter_hold``
     - ``clk``
     - capture of the configuration
     - 96 (97 in the 833 ps part)
   * - ``operand_store``
     - ``gate[p].u_clock_gate`` (5)
     - ``clk``
     - frame phase p and ``pipeline_active``, or reset
     - 4,224 in all
   * - ``operand_crossbar``
     - ``unit_port[u].u_clock_gate_operand`` (14)
     - ``clk``
     - ``pipeline_active`` in a phase in which unit u takes an operand
     - 64 each
   * - ``multiply_add_array``
     - ``multiplier[m].u_clock_gate_multiply`` (8)
     - ``clk``
     - ``pipeline_active``
     - 159 each
   * - ``multiply_add_array``
     - ``adder[a].u_clock_gate_add`` (6)
     - ``clk``
     - ``pipeline_active``
     - 143 each
   * - ``multiply_add_array``
     - ``u_clock_gate_reciprocal``
     - ``clk``
     - ``pipeline_active``
     - 408
   * - ``classifier``
     - ``u_clock_gate_vertex``, ``u_clock_gate_det``
     - ``clk``
     - frame phase 4 (vertex and det offsets modulo I) and
       ``pipeline_active``
     - 27 and 15

Latency
-------

The latency of an uncontended command (defined in the interface manual) is

.. code-block:: text

   L = R + I + 3

where R is the result offset of the fixed schedule (``result_offset`` in
``rtl/schedule_pkg.sv``). The command spends I - p cycles from its transfer
to its issue, R to its result and 3 + p to its first beat, so the frame
phase p of the transfer drops out. The values below are those of the
schedule package as generated for each M.

.. list-table::
   :header-rows: 1

   * - M
     - Interval I
     - Result offset R
     - Latency L
   * - 4
     - 10
     - 49
     - 62
   * - 5
     - 8
     - 51
     - 62
   * - 6
     - 7
     - 49
     - 59
   * - 7
     - 6
     - 48
     - 57
   * - 8
     - 5
     - 48
     - 56

The latency is exactly L for every uncontended command, at every frame
phase and whether or not earlier triangles are in the array. The argument
runs as follows.

* A command that meets the first condition finds no command ahead of it.
  Under the third condition only the triangles in the array and at most one
  in the plane buffer memory hold credits, so a credit is free and the
  command issues at its nominal cycle with hold p. Its first beat is
  released for cycle c + L, as in the table above, and never earlier.
* While ``pln_ready`` stays 1 from a cycle in which the plane buffer was
  empty, every sent triangle is released at most I + 2 cycles after its
  write (h is at most I - 1), and writes are at least I apart. The drain
  reads the beats of each triangle in cycles W + 1 to W + 4, which no plane
  write can reach, since the next one comes at W + I or later with I at
  least 5. Three FIFO entries are enough for these reads to wait only for
  the beats of the previous triangle. Each triangle's beats are therefore
  offered at the later of its release and three cycles after the previous
  triangle's first beat, and by induction never later than W + I + 2.
* The worst case for the uncontended command is a predecessor that was
  transferred three cycles earlier and issued at its nominal cycle, one or
  two cycles before the new transfer. Its release is c + L - 3, so its
  beats are offered in the three cycles before the new first beat, back to
  back with it, and the new triangle's reads in W + 1 to W + 4 meet no
  plane write. A late predecessor has hold 0 and is released by
  c + L - I. An older triangle offers its last beat by W' + 4, where
  W' (at most c + R) is the predecessor's write, so it cannot push the
  predecessor's first beat past c + L - I + 2.

A late command has hold 0 and issues at least I cycles after its nominal
cycle, so no first beat is ever offered less than L cycles after its
command's transfer.

Timing of the 833 ps part
-------------------------

No pipeline stage moves between the parts. The schedule, the three stages
of each multiplier and adder, the reciprocal's latency, the result offset
and the latency above hold at 833 ps as at 943 ps, and so do the tables of
this document.

The arithmetic closes at 833 ps because synthesis counts the derate of
the constraints. Synthesis times each path on its own estimate of the
layout, with an ideal clock of no latency (the port budgets count from the
mean clock arrival) and without on-chip variation. At 833 ps the late
derate of 5% takes about 40 ps from a path that fills the cycle, and
registers on different branches of the tree lose more, because the clock
insertion beyond the branches' common part is derated too. On the worst
multiplier path of trial period-833 the launch register was clocked 16 ps
after the capture register. Built for 833 ps with neither counted,
multiplier stage 1, reciprocal stages 1, 2, 3 and 5 and adder stage 1
missed by up to 49.8 ps after the tree (period-833). The 833 ps part is
therefore synthesized with a derate of 0.10 in the path estimate, which
covers the late cell derate and the clock insertion that the
estimate leaves out. With 0.05 every datapath class kept +20.8 ps or more
after the tree (derate-833), and the routed trial fix2-833, synthesized
with 0.10, passed sign-off's slack check with +1.6 ps. The derate applies
to the whole estimate, but only the arithmetic's stages (multipliers,
adders and reciprocal) fill the cycle. The crossbar, the classifier, the
memory pins, the clock gate enables and the vertex and command ports kept
33 ps or more in every trial at 833 ps. The 943 ps part is synthesized
without the derate.

The derate also counts on the clock of the port registers. Sign-off takes
the reference register of the port budgets late and a capturing register
early, so the plane outputs keep the 192 ps less their register's late
offset from the reference, and ``pln_ready`` loses the derate of both
clock paths as well (section Plane port).

The derate makes synthesis choose larger and faster cells in the
arithmetic. By the trials' placement estimates it costs about 4 mW at TT
on the workload: derate-833 draws 63.0 mW against 58.8 mW for period-833
with the memories at their fixed 18.0 mW (70.8 and 64.2 mW as recorded,
which scale the memories with the logic). It also took the cell area after
the tree from 7,779.0 to 8,042.7 um2 and SLVT from 11.2% to 16.3% of the
cells. Both trials still had the 943 ps part's port, and both repairs
stopped early on its miss, so these differences are estimates. No trial
estimated the power of the part as built, with the derate of 0.10 and the
gated port, and derate-833's estimate is already above the part's power
target. The part's power is measured by sign-off's power check on its
routed layout with the workload's activity. On release 2.0's layout it
read 55.01 mW at TT (run release-2.0), of which the memories draw
25.46 mW and the plane port's registers, clock gates and multiplexer about
0.94 mW (run record of release 2.0).

The sign-off level ``triangle_setup_1200`` holds the 833 ps part to the
targets below. Its limits file carries the period, the crossings, the port
budgets and the IR drop. It has no power bar, so the power target is the
project's own, as are the area, hold cell and SLVT targets, which
``make cell-report`` holds the routed netlist to.

.. list-table:: Targets of ``triangle_setup_1200``
   :header-rows: 1

   * - Target
     - Value
     - Checked by
   * - ``clk`` period at SS
     - 833 ps
     - sign-off's timing, at SS and FF in both modes
   * - crossings and asynchronous inputs
     - bounded by 833 ps
     - sign-off's timing
   * - port budgets
     - unchanged: vertex 425 ps, command 377 ps, ``pln_`` 613 ps on the
       outputs and on ``pln_ready``, ring 2 ns, scan 30% of the 10 ns
       shift period, all against the mean clock arrival (section Plane
       port gives what they leave at the plane port)
     - sign-off's timing
   * - power at TT on the sustained workload
     - at most 62.2 mW
     - sign-off's power check measures it
   * - standard-cell area without spares
     - at most 8,300 um2
     - ``make cell-report``
   * - hold cells (``hold*``)
     - at most 3,000
     - ``make cell-report``
   * - SLVT cells
     - at most 35% of the standard cells
     - ``make cell-report``
   * - static IR drop
     - within 3% per rail
     - sign-off's static IR drop check

The power target keeps the energy per cycle of the logic. Sign-off counts
each memory at a fixed 3 mW (18.0 mW in all), and the logic may draw what
the 943 ps part's target allows it, scaled to the shorter period:
(57.0 - 18.0) x 943 / 833 + 18.0 = 62.2 mW.

The area target comes from the routed trial fix2-833, which held the
two-register port with its data registers not yet gated, synthesis with a
derate of 0.10 and the 864 spare cells. Its standard cells took
8,163.1 um2 after the tree, 107.8 um2 of them spares, so about 8,055 um2
without them, before the router's hold repair. The port is therefore inside
that figure, and the 245 um2 left below 8,300 um2 are for the hold cells of
routing and for what the gated data add. The area at sign-off of the
part's current release is the measure.

Floorplan and clocking
----------------------

The block is a rectangle with the long side east to west. Data enter on
the west edge, pass through the vertex and command memories to the array in
the middle and leave through the plane buffer on the east edge. The ring,
scan, clock and reset pins are on the south edge. The scripts that build it
are ``flow/outline.tcl``, ``flow/floorplan.tcl``, ``flow/pdn.tcl`` and the
clock tree hooks ``flow/cts_prepare.tcl`` and ``flow/cts_repair.tcl``.
``scripts/check_floorplan.tcl`` holds every placed layout to the rules of
this section (``make check-floorplan``) and ``scripts/clock_report.tcl``
reports the tree (``make clock-report``). The outline, the memories and
the pins are placed as given below in every run. Other figures are those
of run signoff-11 at eight multipliers, the layout of release 1.1, unless
another run is named.

Outline
~~~~~~~

The outline is fixed, since the integrator places the block by it. It was
derived once, from the netlist of the RTL freeze: the core holds that
netlist's cells and the six memories at 52% utilization, with every
flip-flop counted at the area of the scan flip-flop that replaces it. The
aspect ratio is 1.6 to 1, the height is a whole number of 0.27 um rows, the
width a whole number of 0.054 um sites, and the die adds a margin of
1.08 um (four rows) on every side. ``flow/outline.tcl`` sets these figures
and reports the utilization of the netlist at hand, and the floorplan check
fails on any other die or core. The check also holds the starting
utilization of both parts to 52% within one point. The 943 ps part's base
starts at 51.6% and the 833 ps part at 52.9%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells with scan, from synthesis
     - 7,345 um2
   * - Memories (2 x 16.72 x 84.0, 8.36 x 42.0, 3 x 33.25 x 46.8)
     - 7,828 um2
   * - Core area, (7,345 + 7,828) / 0.52
     - 29,179 um2
   * - Core, 4,001 sites x 500 rows
     - 216.054 x 135.000 um, 29,167 um2
   * - Core in die coordinates
     - (1.080, 1.080) to (217.134, 136.080)
   * - Die
     - 218.214 x 137.160 um, 29,930 um2, width over height 1.591

The sign-off limits hold the die to at most 29,940 um2 and its width over
height to 1.58 to 1.62.

Memories
~~~~~~~~

Every memory has its signal pins on one vertical face (the west face in R0)
and is used only in R0, MX, MY or R180. Macros are flush with the core edge
wherever the plan allows, so that no short row is left beside them, and lie
on the 0.048 um M4 track grid of their pins: a macro on the north edge is
rounded down onto it and one on the south edge up. Rows end 2 um from every
macro.

.. list-table:: Memory placement (lower left corner in die coordinates)
   :header-rows: 1

   * - Memory
     - Orientation
     - Pins face
     - Lower left (um)
     - Channel in front of the pins
   * - command queue
     - MY
     - east
     - 1.08, 1.10
     - open to the middle
   * - vertex bank 0
     - R0
     - west
     - 29.44, 52.08
     - 28.36 um to the west edge
   * - vertex bank 1
     - MY
     - east
     - 46.16, 52.08
     - 67.75 um to plane buffer bank 2
   * - plane buffer bank 0
     - R0
     - west
     - 183.88, 89.28
     - 20.00 um to plane buffer bank 2
   * - plane buffer bank 1
     - R0
     - west
     - 183.88, 1.10
     - 20.00 um to plane buffer bank 2
   * - plane buffer bank 2
     - R0
     - west
     - 130.63, 45.17
     - 67.75 um to vertex bank 1

Every pin face has a channel of at least 10 um for access and hold
buffers, and at least 20 um where it looks at another macro. The command
queue sits in the south-west corner with its pins east. The vertex banks
stand back to back on the north edge in the west third: bank 0 faces west
to the input registers and bank 1 east to the array. Bank 0's channel is
shared with the command queue's pins, so it is counted from the queue,
8.36 + 20 = 28.36 um from the west edge. Plane buffer banks 0 and 1 fill
the north-east and south-east corners. Bank 2 is centred between them in
height, one bank width and a 20 um channel west of their pin faces, at
217.13 - 33.25 - 20 - 33.25 = 130.63 um.

The registers that drive the ``pln_`` outputs, their clock gates and the
output FIFO are held in a region at the east edge between plane buffer
banks 0 and 1, 43.2 x 37.4 um (x from 173.88 um, 10 um east of bank 2, to
the core edge; y from 2 um above bank 1 to 2 um below bank 0). The
floorplan finds the registers by tracing back from the output pins. In the
943 ps part the region holds 258 port registers, the port clock gate and
780 FIFO registers. In the 833 ps part the 550 registers behind the
multiplexers (next-beat and held registers with their valid and external
bits, and the 34 selects) and the two data gates have a strip of their own
at the east end of the region, sized for their area at a density of 0.4
(``PORT_REGISTER_DENSITY``). A band along the edge, twice the area of the
cells that drive the ``pln_`` outputs, is left free for the multiplexers
and output buffers, and the FIFO and the rest of the output stage stay west
of the strip. Other cells may share the region. The region keeps the paths
from ``pln_ready`` and to the outputs short, since the port budget leaves
302 ps inside the block in the 943 ps part and 192 ps in the 833 ps part.
The input buffer of ``pln_ready`` is placed at the pin and locked there
once the clock tree is built (see Clocks).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span along the edge (um)
     - Layers
   * - ``cmd_``
     - west
     - 53.10 to 68.94
     - M4, M6
   * - ``vtx_``
     - west
     - 69.01 to 134.03
     - M4, M6
   * - ``pln_``
     - east
     - 49.93 to 87.28
     - M4, M6
   * - ``ring_``, ``scan_``, ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - south
     - 19.44 to 173.88
     - M5

The west pins start 10 um above the command queue, and the commands take the
lower share of that stretch in proportion to their count. The 259 ``pln_``
pins share the 37.4 um between plane buffer banks 0 and 1 on M4 and M6. The
south pins keep 10 um clear of the corner memories. ``clk`` is fixed at the
middle of the south edge (x = 109.12 um).

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - M1, M2
     - rails on the row boundaries
     - 0.018
     - 0.54
   * - M5
     - straps
     - 0.12
     - 5.4
   * - M5 over the memories
     - straps across their M4 supply pins
     - 0.12
     - 2.7
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps
     - 0.544
     - 10.8
   * - M8, M9
     - mesh; the M9 straps are the block's supply pins
     - 2.0
     - 7.2

The straps take 4.4% of M5, 10.7% of M6 and 10.1% of M7, which carry
signals too. Vias from M6 to M7 are spread to a cut pitch of 0.34 by
0.078 um and from M8 to M9 to 0.114 um, because the kit's default arrays
break its cut spacing rules. The memory straps join the memories' M4 pins
to the core grid's M6. The M9 straps run north to south, VSS at
x = 3.08 + 7.2 k um and VDD at x = 6.68 + 7.2 k um, and the M8 straps east
to west at the same y positions. The mesh takes the kit's widest M8 and M9
wire, because the bumps feed it at points 50 um apart: with straps of
1.6 um every 21.6 um, even the cells beside a bump saw 26 mV of drop (run
signoff-1), against the 21 mV that the limit allows.

The static drop is analysed by the sign-off with each memory drawing 3 mW,
against the limit of 3% per rail. Each rail is fed at bump sites 50 um
apart on its M9 straps: the VDD sites on a square grid of 50 um centred on
the die, and the VSS sites on the same grid shifted by 25 um in both
directions, each on the nearest crossing of its rail's M9 and M8 straps
(``make bump-sites``).
This is an assumption about the raster engine's bumps, stated in the
integration notes (doc/integration.rst). With it the drop is 1.09% on VDD
and 1.13% on VSS, worst at the command queue.

Signals are routed on M2 to M7, clock nets on M4 to M7, and M8 and M9 carry
the supply alone. Global routing found free tracks on every gcell edge (291
edges used part of the quarter of each layer that it keeps in reserve, most
of them in the channel in front of plane buffer banks 0 and 1), and
detailed routing ended with no violation and 405 mm of wire.

Spare cells
~~~~~~~~~~~

Spare cells in the base layers let a small functional fix be made later in
metal alone (ECO guide). They are added by the flow after the tap cells
and before any other cell is placed (``flow/spare_cells.tcl``), so the
RTL, synthesis and the equivalence with the RTL see none of them. Each
group holds the cells that a fix of a few gates and a register or two
needs, and its inputs are tied to a low tie cell of its own, with outputs
left open.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell (RVT)
     - Per group
     - Use in a fix
   * - ``dff``
     - SDFHx1
     - 2
     - a state bit; the flip-flop that the design uses, whose reset is
       synchronous in the logic before it
   * - ``gate``
     - ICGx1
     - 1
     - a clock gate for a new enable
   * - ``nand``, ``nor``
     - NAND2x1, NOR2x1
     - 2 each
     - inverting logic, a reset term
   * - ``inv``
     - INVx1
     - 2
     - inversion, the select of the multiplexer
   * - ``aoi``, ``oai``
     - AOI21x1, OAI21x1
     - 1 each
     - three-input terms in one stage
   * - ``xor``
     - XOR2x1
     - 1
     - a compare or parity bit; XNOR with an inverter
   * - ``mux``
     - AO22x1
     - 1
     - a 2-to-1 multiplexer with an inverter on its select, since the kit
       has no multiplexer cell
   * - ``buf``
     - BUFx2
     - 2
     - drive and hold on a changed net
   * - ``high``, ``low``
     - TIEHIx1, TIELOx1
     - 1 each
     - a constant for a changed input
   * - ``tie_off``
     - TIELOx1
     - 1
     - holds the inputs of the group's other cells

A group has 18 cells and 2.246 um2. The sites are chosen so that every
point of the core outside the macros lies within 17 um of one, which
leaves 3 um for the size of a group and keeps every standard cell within
20 um of a group's edge. They start from a triangular lattice of 29.4 by
25.5 um, whose farthest point is 17 um from a site, taken at the one of
nine offsets that needs the fewest sites. A site is kept 3 um off every
macro and out of the 12 um in front of each memory's pin face, where the
memory's access wires and hold cells already crowd the routing, and moves
to the nearest free point within 6 um. Free core still out of reach gets
further sites, each at the allowed point near it that reaches most of it.
This gives 48 groups, 864 cells and 107.8 um2, 1.4% of the other
standard cells' area, against the 1.0 to 1.5% that the plan allows. The
cells are placed legally in two rows at each site, fixed and marked
dont-touch, so that no later step moves, sizes or buffers them. In the
output stage, whose registers fill their region, groups placed after
global placement were pushed up to 34 um away by legalization (run
spare-1), which fixing them before placement avoids.

The 96 spare flip-flops are not on the scan chains. Their clock pins are
tied low in the base layers, so they load no clock tree and draw no clock
power, and a flip-flop on a chain would need a live clock and its hold
cells for a cell that stores nothing. A flip-flop that a fix uses is
therefore not scanned. The floorplan check and the scan chain trace count
the spares apart and fail if one is on a chain.

The 16 REVISION bits (interface manual, section Registers) each have a
high and a low tie cell. The flow keeps both cells and the bit's net as
synthesis left them from the floorplan on, since the tie repair would
otherwise give each load of the bit a tie cell of its own, and after global
placement puts the unused cell beside the one in use. ``make
revision-flip`` swaps the pair of every bit in the final netlist and
proves the result equal to the RTL with the value inverted.

Release 1.2.1 change
~~~~~~~~~~~~~~~~~~~~

Release 1.2.1 adds STATUS bit 1 (BUSY, interface manual, section Engine
busy) and raises the metal revision to 1, in metal alone on release 1.2's
base layers (``eco/status-busy``). The RTL holds the change as any other
logic. The units report whether they hold a command, and the ring node
copies the OR of the three with the counters:

.. list-table::
   :header-rows: 1

   * - Signal
     - Unit
     - High while
   * - ``commands_busy``
     - ``command_queue``
     - a command is in the input register (``accepted``), the queue
       memory, its read or the head register
   * - ``triangles_busy``
     - ``scheduler``
     - a plane buffer credit is out, from issue until the triangle is culled
       or its last beat is read from the memory (credits bit 6 is 0, since
       the credits never exceed 64)
   * - ``beats_busy``
     - ``plane_buffer``
     - a beat is arriving from the memory, in the output FIFO or in the port
       register (``next_valid`` or ``pln_valid``)

The terms overlap at every hand-over, so a command counts without a gap
from its transfer until its triangle is culled or its last beat leaves.
``busy_hold`` is loaded with ``counter_hold`` under the captured request,
and ``snapshot_busy`` with the snapshot under the synchronized acknowledge,
cleared by the ring reset. Every term is a register output or a net that
release 1.2's netlist already holds (``accepted``, ``queue_empty``, the
FIFO count test), so the layout needs no new instance.

In the layout the logic takes 21 spare cells from six groups, and the two
flip-flops join leaves of the counter gates' clocks. The ECO guide gives
the cells, nets and timing, and the spares left.

Release 1.2.2 change
~~~~~~~~~~~~~~~~~~~~

Release 1.2.2 opens the vertex port in the first cycle out of a core reset
(section Plane buffer and output) and raises the metal revision to 2, in
metal alone on release 1.2.1's layout (``eco/vertex-ready``). The next
value of ``vtx_ready`` comes from one OA331 cell, which combines the room
of the two banks with the complement of ``ready_rst`` and in which the
third input of each OR group repeated the second. Those two inputs now
take the core reset, so the change needs no spare cell. The ECO guide
gives the nets and the checks.

Clocks
~~~~~~

``clk`` enters at the middle of the south edge and clocks 10,228
flip-flops and 63 clock gates, 6 of which clock the six memories.
``ring_clk`` enters on the south edge as well and clocks the 170 flip-flops
of the ring node and the ring reset synchronizer, 126 of them through 4
clock gates (section Clock gating). In the 833 ps part ``clk`` clocks
10,523 flip-flops and 64 gates, and ``ring_clk`` 171 flip-flops, 127 of
them through its 4 gates. Clock wires are estimated at the resistance of M5
(``flow/parasitics.tcl``) rather than at the platform's average wire.

Each memory is clocked through its own clock gate (section Clock gating),
and the tree builder places and balances that gate like any other, so the
memories hang on the register tree behind their gates. Hung straight on
``clk``, the memories would get a macro tree of their own, clocked well
before the flip-flops around them. In release 1.0, where no memory clock
was gated, the hooks therefore took the memories' clock pins off ``clk``
before the tree and gave each a driver of its own on a leaf afterwards.
``flow/cts_prepare.tcl`` now only checks that a clock gate drives every
memory's clock pin, and stops the flow otherwise. A trial that moved each
memory gate next to its memory's clock pin (run gating-3) clocked the
memories -8.9 to +16.9 ps from the mean at SS and ended with 3,158 hold
cells against 2,964, so the tree builder's placement is kept.

Every memory pin needs 50 ps of hold, and the data come from flip-flops on
other leaves, so memories clocked at the mean took most of the block's
hold cells. After the tree, ``flow/cts_repair.tcl`` therefore moves each
memory's gate one level up, onto the input net of the buffer that drove
it. The memories are then clocked 10.0 to 37.6 ps before the mean at SS,
reads gain that time and writes lose it, and the hold cells fell from
3,099 to 2,524 in the same sources (runs spare-3 and clock-1).

Before the tree is built, the clock gates are also taken from the ICGx1 of
synthesis to the ICGx4 LVT size, whose sharper edge let the gated branches
be balanced with the free ones: with ICGx1 the port registers behind the
output clock gate were clocked 77 ps after the mean (run cts-1). In the
943 ps part the port gate itself becomes the SLVT ICGx4, which sets up 8 ps
sooner than the LVT one (section below). The tree builder's skew is bounded at 30 ps, so that
it spends no skew on timing.

After the tree (``flow/cts_repair.tcl``), the constraints are read again
with propagated clocks, so that the port budgets count from the mean clock
arrival of the built tree. The scan chains are then ordered by clock leaf
(section Scan), hold is repaired first with the kit's delay cells allowed,
and setup and hold are then repaired at both corners with 10 ps of hold
margin. Hold between the two clocks is repaired last, for the ``shift``
mode (below).

.. list-table:: Clock tree of signoff-12, from the clock report on the tree's placement
   :header-rows: 1

   * - Quantity
     - SS
     - FF
   * - ``clk``: insertion delay at the flip-flops, mean (ps)
     - 372.0
     - 215.4
   * - ``clk``: earliest to latest flip-flop (ps)
     - 362.3 to 387.1
     - 204.2 to 234.7
   * - ``clk``: port registers against the mean (ps)
     - -5.2 to +9.2
     - -9.6 to +8.7
   * - ``clk``: port clock gate against the mean (ps)
     - -136.7
     - -73.6
   * - ``clk``: memories against the mean (ps)
     - -37.6 to -10.0
     - -23.2 to -8.0
   * - ``ring_clk``: insertion delay, mean (ps)
     - 344.2
     - 193.1
   * - ``ring_clk``: earliest to latest flip-flop (ps)
     - 342.4 to 347.4
     - 187.4 to 195.8
   * - ``ring_clk``: port registers against the mean (ps)
     - -1.8 to +0.8
     - -5.7 to -2.3

The ``ring_clk`` figures include the seven cells of its delay chain.
Sign-off of release 1.1, on the routed
layout with extracted parasitics, puts the mean arrival at 328.7 ps for
``clk`` and 338.0 ps for ``ring_clk`` at SS (184.1 and 189.6 ps at FF),
and the slowest clock edge at a register at 45.5 ps at TT, against the
limit of 60 ps.

In the 943 ps part the port clock gate is clocked 137 ps (SS) before the
mean, so that the port registers behind it are clocked at the mean. Its enable therefore has
less than the 302 ps that the ``pln_`` budget leaves, and the path from
``pln_ready`` to it was the block's worst setup path in release 1.1
(+23.0 ps at SS). How early the gate is clocked follows the depth of the
tree under it, two buffer levels in release 1.1 and three in run
spare-3, which left +1.5 ps in the flow. The SLVT gate sets up 8 ps
sooner and passes the clock 4 ps sooner than the LVT one.
Placement had put the input buffer of ``pln_ready`` 37 um inside the
block, where the port's own driver took the wire. The hook puts that
buffer at the pin and locks it, which took the worst slack after the tree
from -13.8 ps (run route-1) to +0.7 ps (run route-2).

The 833 ps part has no port clock gate. ``pln_ready`` reaches the D inputs
of the 17 ready select registers, which hang on leaves of the tree as the
other port registers do. Like any leaf they can be clocked before the mean
(the 943 ps part's port registers lay from -5.2 to +9.2 ps at SS and from
-9.6 to +8.7 ps at FF in the table above), and an early select register
shortens the path of ``pln_ready`` (section Plane port). The input buffer
of ``pln_ready`` is placed at the pin and locked as above. The
enables of the two data gates come from registers, as those of the
arithmetic do. The clock tree figures of the 833 ps part are those of its
own layout (integration notes, section Clocks and port budgets).

In the ``shift`` mode both clocks come in phase from the tester, and the
ring node's flip-flops take data from core flip-flops through the lockup
latch and the synchronizers. The ring tree is a tenth the size of the core
tree and was 258 ps shorter at SS, which broke hold on those paths and at
``scan_out[15]`` in the shift mode (run signoff-2). The hook therefore
delays the ring tree at its root by a chain of BUFx4 cells until its mean
latency is within 10 ps of the core tree's (seven cells). In the ``func``
mode the two clocks are asynchronous and the chain costs nothing but the
ring ports' reference, which follows it.

The flow's constraints time the clocks as asynchronous, so hold between
them is a false path there, and the clock gating cut the crossings' data
paths by about 13 ps (``runs/release-1.2.rst``). Each counter snapshot bit
therefore gets an HB3xp67 delay cell before its D, and then hold is
repaired on the crossings alone under the ``shift`` constraints, read for
that step, to 25 ps in the flow's estimate with clock wires taken at M7,
where the placement estimate puts the core tree about 21 ps later than
extraction. In signoff-12 this took 15 cells, and sign-off read +38.2 ps
from ``clk`` to ``ring_clk`` and +48.7 ps back at FF.

The case analysis on ``scan_en`` is lifted for the repairs after the tree,
so that hold is also repaired on the scan paths, which the ``shift`` mode
times at both corners. Its setup to the ring node's flip-flops is left out
of these repairs, because the ``func`` bound on crossings would take it as
a crossing from ``clk`` that exists in no mode. Hold cells (named
``hold*``) were added as below. One cell of the placement stage was taken
out at the clock tree stage.

.. list-table:: Hold cells of signoff-12 by stage
   :header-rows: 1

   * - Stage
     - Inserted
   * - repair after placement, ideal clocks
     - 977
   * - clock tree: hold repair with the delay cells
     - 525
   * - clock tree: repair of setup and hold
     - 104
   * - clock tree: hold between the clocks, ``shift`` mode
     - 15
   * - repair after global routing
     - 942

The routed netlist holds 2,562 of them: 1,141 BUFx2, 639 BUFx4,
328 HB1xp67, 270 HB2xp67, 20 HB3xp67 and 164 HB4xp67, all RVT, against
2,964 in release 1.1. The 96 delay cells before the snapshot bits are
named apart (``snapshot_hold*``) and are not among them. Release 1.1's
count by the pins that the cells feed (2,120 at memory inputs,
``runs/scan_hold.rst``) was not repeated for this layout.

Scan
~~~~

After the floorplan every flip-flop is replaced by the scan flip-flop of
the same drive (``flow/scan_replace.tcl``), with its scan enable on
``scan_en``. ASAP7's scan flip-flop has only an inverted output, as the
flip-flops that it replaces, so stored values keep their polarity and the
chains invert from stage to stage. After global placement
(``flow/scan_stitch.tcl``) the flip-flops are ordered along a Hilbert curve
over the die and cut into 16 chains of 649 or 650. Chain 15 ends with the
170 flip-flops of the ``ring_clk`` domain behind a lockup latch that is
open while ``clk`` is low. No chain ends on the first stage of a
synchronizer, and every ``scan_out`` port is driven by a buffer of its own,
since the last flip-flop of a chain may also drive logic. At global
placement ``scan_en`` reaches the 10,465 scan enable pins of the 10,398
flip-flops and 67 clock gates through a buffer tree of 15 levels with at
most 45 loads a net. A register clone made after placement takes its
register's data, clock and scan enable and joins the chain right behind
it, and the chains are then cut again to within one flip-flop of each
other (``flow/clone_registers.tcl``), so every clone is a scan element of
its own. The 833 ps part's 10,694 flip-flops make chains of 668 or 669
without clones, and chain 15 ends with its 171 ``ring_clk`` flip-flops.

Stitched before the tree existed, 41% of the hops joined flip-flops on two
leaf nets, and those hops took nearly all the scan hold cells
(``runs/scan_hold.rst``). After the tree, before hold repair,
``flow/scan_order.tcl`` therefore groups the flip-flops of the chains by
the net that clocks them (a leaf of the tree or a clock gate's output),
orders the groups along the curve, and relinks and cuts the chains by the
rules of the first stitch. In signoff-11 the 10,228 core flip-flops fell
into 470 groups and 9,744 of the 10,212 core hops stay on one clock net.
Chains 0 to 13 hold 650 flip-flops and chains 14 and 15 hold 649, with the
lockup latch after flip-flop 479 of chain 15. The hold repair that follows
may use the kit's delay cells ``HB1xp67`` to ``HB4xp67``, which the
platform bars, and the bar is put back before the repair of setup and
hold. Besides the hold cells, only 12 input buffers that the hold repair
resized became delay cells.

The two flip-flops of STATUS bit 1 (release 1.2.1) are spare cells and on
no chain, so scan can neither load nor unload them. Stuck-at faults of the
busy logic before them (spare groups 0, 9, 20 and 44, and the two buffers
and the reset gate in group 6), and of the flip-flops themselves, are
therefore neither controlled nor observed by scan. The STATUS decode and
the output gate (groups 6 and 7) sit between scanned flip-flops and are
tested by scan, except the output gate's input from the ring node's copy,
which scan cannot set. These faults are covered by function instead: the
top-level testbench's BUSY checks run on the routed netlist in sign-off's
gate-level simulation, and a production test reads STATUS through the ring
once with the engine idle and once with it held busy by back-pressure. The
833 ps part is built from the RTL, so its STATUS bit 1 logic and
flip-flops are ordinary cells and its flip-flops are on the chains.

Register cloning
~~~~~~~~~~~~~~~~

The cloning stage (``flow/clone_registers.tcl``) runs on the placed design
before timing repair, with placement parasitics and the 5% OCV derate of
sign-off. A register is cloned when it has at least eight functional
loads, its loads spread over at least 20 um (width plus height of their
box), and the worst slack of the paths through its output is below a guard
band of 15 ps. Each copy takes an equal share of at least four loads, cut
along the longer side of their box, and is placed at the middle of its
share. A register with fewer than eight loads could give a copy less than
four, which a repeater serves as well. The stage writes every register with
four loads or more to ``clone_candidates.csv`` in the flow's reports, and
``make clone-record`` adds the slack at sign-off of those it considered
into ``runs/clone_registers.csv``.

The guard band is what paths of that kind lost between the stage and
sign-off. In run signoff-8 (the sources of run signoff-7 built again), 89
registers with eight loads or more had paths within 100 ps of the clock at
the stage. From the stage to sign-off's slow corner, with sign-off's own
parasitics, their slack changed by -13.6 to +96.8 ps (median +30.6 ps).
The largest loss, 13.6 ps, rounded up to 5 ps, gives the guard band.
Registers with four to seven loads lost up to 37.0 ps in the same run,
which timing repair after the stage covers.

.. list-table:: Registers that the stage considered
   :header-rows: 1

   * - Run
     - Considered
     - Loads
     - Lowest slack at the stage
     - Lowest slack at sign-off
     - Cloned
   * - signoff-8
     - 28 operand crossbar registers
     - 11 to 28
     - +24.0 ps
     - +43.3 ps
     - none
   * - signoff-10 and release-1.0 (the delivered layout)
     - 33 operand crossbar registers
     - 11 to 28
     - +25.6 ps
     - +37.5 ps
     - none

No register comes within the guard band, so the delivered design carries
no clones. The operand crossbar's registers, which fan out to the
multipliers across the array, kept at least 24 ps at the stage and gained
on the way to sign-off. The block's worst setup path at sign-off goes
through none of them (in run signoff-8, +18.9 ps in the reciprocal from
stage 2 to stage 3), so cloning them cannot raise it. Two cloned layouts
were made to test this, each with the stage's guard band raised to 60 ps
(``runs/signoff-8.rst`` and ``runs/release-1.0.rst``). Run clone-1 cloned
24 registers on the flow of signoff-8 and run clone-2 cloned 23 on the
flow of signoff-9, one copy each, and each raised the cloned registers'
slack at the stage by 23 to 36 ps. Both signed off worse than the same
flow without clones.

.. list-table:: Cloned layouts against the same flow without clones
   :header-rows: 1

   * - Figure
     - signoff-8
     - clone-1
     - signoff-9
     - clone-2
   * - setup slack at SS (ps)
     - +18.9
     - +18.1
     - +15.8
     - +10.1
   * - worst hold slack at SS, FF (ps)
     - +8.6, +2.3
     - -2.1, +0.6
     - +24.7, +7.9
     - +20.5, +6.9
   * - standard cells routed
     - 54,759
     - 55,266
     - not counted
     - 55,333

Clone-1's timing lacks the parasitics of the clones' output nets, which
sign-off could not read then (``runs/signoff-8.rst``). Clone-2 passed
sign-off's equivalence, gate-level simulation, parasitics and slack checks
with its clones.
