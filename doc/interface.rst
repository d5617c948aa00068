Triangle setup engine interface
===============================

The engine has three valid/ready streams on the core clock ``clk`` (vertices
and commands in on the west edge, planes out on the east edge), a register
ring on its own clock ``ring_clk`` on the south edge, and the scan ports.
Every output comes straight from a flip-flop, and every input except
``pln_ready`` goes straight into one. No path runs from an input to an
output.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 4 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low
   * - ``vtx_valid``
     - in
     - 1
     - clk
     - a vertex is offered
   * - ``vtx_ready``
     - out
     - 1
     - clk
     - the engine takes a vertex in this cycle if one is offered
   * - ``vtx_slot``
     - in
     - 9
     - clk
     - vertex slot, 0 to 511
   * - ``vtx_data``
     - in
     - 128
     - clk
     - x in bits 31:0, y in 63:32, z in 95:64, w in 127:96
   * - ``cmd_valid``
     - in
     - 1
     - clk
     - a triangle command is offered
   * - ``cmd_ready``
     - out
     - 1
     - clk
     - the engine takes a command in this cycle if one is offered
   * - ``cmd_data``
     - in
     - 32
     - clk
     - slots of vertex 0, 1 and 2 in bits 8:0, 17:9 and 26:18; bits 31:27
       are ignored
   * - ``pln_valid``
     - out
     - 1
     - clk
     - a plane beat is offered
   * - ``pln_ready``
     - in
     - 1
     - clk
     - the rasterizer takes the beat in this cycle
   * - ``pln_data``
     - out
     - 256
     - clk
     - one beat of eight coefficients
   * - ``pln_external``
     - out
     - 1
     - clk
     - the triangle crosses the eye plane; the same on all three beats
   * - ``ring_in``
     - in
     - 16
     - ring_clk
     - ring word from the previous engine
   * - ``ring_out``
     - out
     - 16
     - ring_clk
     - ring word to the next engine
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk
     - scan chain outputs

A transfer takes place on a rising edge of ``clk`` at which valid and ready
are both 1. The offering side holds valid and the data until the transfer.
Ready may change in any cycle, and the engine never makes ready depend on
valid in the same cycle.

Vertices
--------

A vertex transfer writes ``vtx_data`` into slot ``vtx_slot``. A command sees
every vertex transferred in the same cycle as the command or earlier. The
vertex store keeps up with triangle lists of three new vertices per
triangle at the issue interval of every multiplier count.

Slot reuse. A command's slots are read after it issues, so the producer must
not rewrite a slot that an outstanding command names. The engine accepts at
most N commands that have not finished their vertex reads, where N is the
LIMIT register (default 169). The producer may rewrite the slots named by
command k once command k + N has been transferred. With N = 169 a triangle
list needs at most 3 x 170 = 510 of the 512 slots. After a change of N, the
producer follows the smaller of the old and the new value.

Commands
--------

Commands are processed in the order of transfer. Each command produces
exactly one triangle: three beats in order, or none if it is culled.
Triangles leave in the order of their commands.

Planes
------

The beats of one triangle leave in the order 0, 1, 2, and ``pln_external``
has the same value on all three. The port register that drives
``pln_valid``, ``pln_data`` and ``pln_external`` loads in every cycle in
which ``pln_valid`` is 0 or ``pln_ready`` is 1. Each beat is offered until
it is taken and is transferred exactly once, whatever the pattern of
``pln_ready``, including a change in every cycle. While ``pln_ready`` is
low, beats wait in the plane buffer, which holds 64 triangles, and further
commands wait in the queue.

Latency
-------

A command is uncontended when it is transferred while the command queue
holds no other command, the plane buffer holds no planes, and ``pln_ready``
stays 1 until the command's first beat is transferred. The first beat of an
uncontended command is offered exactly L cycles after the cycle of the
command's transfer, whatever the frame phase and whether or not earlier
triangles are still in the array. L is given for each multiplier count in
the specification (section Latency).

Register ring
-------------

The ring carries 16-bit words, one per ``ring_clk`` cycle. Each engine has
one register stage: ``ring_out`` is ``ring_in`` of the previous cycle,
changed only as below. The idle word is 0.

A packet is a header word followed by a data word.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15
     - start, 1 for a header
   * - 14
     - write (1) or read (0)
   * - 13
     - done, set by the engine that served the packet
   * - 12:8
     - hop count
   * - 7:0
     - register address

An engine that receives a header with done 0 and hop count 0 serves the
packet: it sets done, writes the register from the following data word for
a write, or replaces the following data word with the register's value for
a read. An engine that receives a header with done 0 and a hop count above
0 passes it on with the hop count decreased by one. A header with done 1,
and every word that is not a header or the data word behind one, passes
unchanged.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - CONTROL
     - read, write
     - 0
     - 1:0 cull mode (0 none, 1 back, 2 front, 3 both), 2 winding (0: a
       counter-clockwise triangle is front-facing)
   * - 0x01
     - LIMIT
     - read, write
     - 169
     - 8:0 outstanding-command limit N; values above 256 act as 256, and 0
       stops the command port
   * - 0x02
     - STATUS
     - read
     - 0
     - 0: a configuration write has not yet reached the core clock
   * - 0x03
     - SIZE
     - read
     - M, I
     - 3:0 multiplier count M, 7:4 issue interval I
   * - 0x04
     - SENT
     - read
     - 0
     - 15:0 triangles sent, modulo 2^16
   * - 0x05
     - EXTERNAL
     - read
     - 0
     - 15:0 triangles sent with the external flag
   * - 0x06
     - CULLED_NONFINITE
     - read
     - 0
     - 15:0 triangles culled as non-finite
   * - 0x07
     - CULLED_BEHIND
     - read
     - 0
     - 15:0 triangles culled as behind the eye
   * - 0x08
     - CULLED_DEGENERATE
     - read
     - 0
     - 15:0 triangles culled as degenerate
   * - 0x09
     - CULLED_FACING
     - read
     - 0
     - 15:0 triangles culled by the cull mode

Other addresses read as 0 and ignore writes, and writes to read-only
registers are ignored. Unused bits read as 0.

The configuration (CONTROL and LIMIT) is held in the ring clock domain and
copied to the core clock domain by a request and acknowledge handshake
through two-flop synchronizers, with the data held stable while the
handshake runs. The same handshake brings back a snapshot of the counters,
which the core keeps. The handshake repeats continuously, so a counter read
returns a value at most 16 ring clock cycles old, and a configuration write
reaches the core within 16 ring clock cycles.

Clocks and resets
-----------------

Each reset is asynchronous at its pin, synchronized in its own clock domain
and then used synchronously. While ``rst_n`` is low, ``vtx_ready``,
``cmd_ready`` and ``pln_valid`` are 0, and they stay 0 for at least one
``clk`` edge after the core logic has left reset, so that no transfer meets
logic in reset. While ``ring_rst_n`` is low, ``ring_out`` is 0 and ring
words are dropped.

A core reset alone clears the queue, the vertex write buffers, the array,
the plane buffer and the core's counters, and returns the core's copy of
the configuration to its reset values. Beats not yet transferred are lost,
and vertex slots keep their contents. ``cmd_ready`` stays 0 after a core
reset until the configuration has been copied from the ring node, which
takes at most 16 ring clock cycles while the ring runs.

A ring reset alone returns CONTROL and LIMIT to their reset values. The core
keeps its copy of the configuration until the ring node leaves reset and
its first handshake copies the reset values across. Core traffic goes on
throughout.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - vertex write and a command naming the same slot, same cycle
     - the command sees the new vertex
   * - vertex write and a command naming the same slot, write one cycle later
     - the producer broke the slot rule; the triangle reads either vertex
   * - vertex write and a scheduled read of the same bank
     - the read wins the bank; the write waits in the bank's write buffer, and
       a read of a slot held there returns the buffered data
   * - plane buffer write and drain read of the same bank
     - the write wins; the read waits one cycle
   * - ring write to CONTROL while triangles are in flight
     - each triangle is classified with either the old or the new mode, and
       once one triangle has used the new mode every later one does
   * - ring write to LIMIT while commands are outstanding
     - the new limit applies from the cycle that it reaches the core; a limit
       below the current count only holds ``cmd_ready`` low
   * - ring read of a counter while triangles are classified
     - the value is a snapshot at most 16 ring clock cycles old
   * - ring access during a core reset
     - served with the ring's own registers and the last counter snapshot
   * - core transfer during a ring reset
     - served normally, with the configuration last copied to the core
