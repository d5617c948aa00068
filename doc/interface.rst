Triangle setup engine interface
===============================

The engine has three valid/ready streams on the core clock ``clk`` (vertices
and commands in on the west edge, planes out on the east edge), a register
ring on its own clock ``ring_clk`` on the south edge, and the scan ports.
It is built in two parts, at a core clock of 943 ps (releases 1.x) and of
833 ps (releases 2.x). Their ports behave the same at the pins, cycle for
cycle, and only REVISION reads differently. Every input goes straight into
a flip-flop and every output comes straight from one, except at the plane
port. There, in the 943 ps part, ``pln_valid``, ``pln_data`` and
``pln_external`` come straight from flip-flops and ``pln_ready`` drives the
enable of a clock gate. In the 833 ps part ``pln_ready`` goes straight
into flip-flops, and each plane output leaves through a multiplexer whose
data inputs are flip-flops and whose select is the OR of two flip-flops,
so it can change more than once after a rising edge of ``clk`` before it
settles. No path runs from an input to an output in either part.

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
     - core clock, 943 ps (releases 1.x) or 833 ps (releases 2.x)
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
     - clk, ring_clk for bit 15
     - scan chain outputs; chain 15 ends on ``ring_clk`` flip-flops

A transfer takes place on a rising edge of ``clk`` at which valid and ready
are both 1. The offering side holds valid and the data until the transfer.
Ready may change in any cycle, and the engine never makes ready depend on
valid in the same cycle.

Vertices
--------

A vertex transfer writes ``vtx_data`` into slot ``vtx_slot``. A command sees
every vertex transferred in the same cycle as the command or earlier. The
vertex store keeps up with triangle lists of three new vertices per
triangle at the issue interval of every multiplier count, provided that the
three slots of a triangle are not all in one bank (slot bit 0), as with
slots taken in order. A triangle whose three new vertices and three reads
all fall in one bank takes six cycles of that bank, one more than the
interval at eight multipliers.

Each bank has a write buffer of two vertices. A transferred vertex reaches
its bank in the next cycle. It is written in that cycle when the bank is
not read and its buffer is empty, and it enters the buffer otherwise. A
buffer writes its oldest vertex in every cycle in which its bank is not
read. The bank of a triangle's first slot is read in the triangle's issue
cycle, the bank of its second slot in the next cycle and the bank of its
third slot in the one after (section Commands).

``vtx_ready`` is 1 in cycle t + 1 exactly when, for both banks,
B - D + V is at most 1, where B is the number of vertices in the bank's
buffer at the start of cycle t + 1, D is 1 when B is above 0 and no read of
the bank is possible in cycle t + 1 (and 0 otherwise), and V is
``vtx_ready`` in cycle t. A read of either bank is possible in every cycle
of frame phase 0, and a read of a bank in any other cycle when a second or
third slot of an issued triangle is read from it then.

Slot reuse. A command's slots are read after it issues, so the producer must
not rewrite a slot that an outstanding command names. The engine accepts at
most N commands that have not finished their vertex reads, where N is the
LIMIT register (default 169). The producer may rewrite the slots named by
command k once command k + N has been transferred. With N = 169 a triangle
list needs at most 3 x 170 = 510 of the 512 slots.

After a change of N, the producer follows the larger of the old and the
new value until the new value has governed as many transfers as the larger one
allows, because a transfer may still be counted against either limit while
the change crosses to the core clock.

Commands
--------

Commands are processed in the order of transfer. Each command produces
exactly one triangle: three beats in order, or none if it is culled.
Triangles leave in the order of their commands.

The engine works in frames of I cycles (the issue interval, given for each
multiplier count in the specification). The frame phase counts from 0 to
I - 1 and is 0 in the first cycle in which the core logic is out of reset,
which is the first cycle after a core reset in which ``vtx_ready`` is 1.

A command issues, and its triangle enters the array, in the first cycle of
frame phase 0 that comes after its transfer and after the previous
command's issue, and in which one of the 64 plane buffer credits is free. A
triangle holds a credit from its issue until it is culled, R cycles after
its issue, or until its third beat has been read from the plane buffer
memory, which is at least two cycles before that beat is offered. A
command's vertex reads end two cycles after its issue.

``cmd_ready`` is 1 in cycle t + 1 exactly when all of the following hold in
cycle t:

* the core's copy of the configuration has been taken from the ring node
  since the last core reset;
* the frame phase of cycle t + 1 is not I - 3, because the queue memory is
  read in phase I - 2;
* fewer than N' commands count as outstanding, where the count takes every
  command transferred up to cycle t - 1 whose vertex reads have not ended
  by the end of cycle t, and one more when ``cmd_ready`` is 1 in cycle t.
  N' is LIMIT, or 256 when LIMIT is above 256, so LIMIT = 0 holds
  ``cmd_ready`` at 0.

Planes
------

The beats of one triangle leave in the order 0, 1, 2, and ``pln_external``
has the same value on all three. Each edge plane is non-negative inside the
triangle's visible part, whatever its winding, because the engine takes the
sign of the determinant out of the edge planes (specification, section Plane
layout). A pixel is covered where all three edge planes are non-negative. ``pln_external`` is 0 whenever
``pln_valid`` is 0, and ``pln_data`` is undefined then. Apart from a core
reset (section Clocks and resets), ``pln_valid``, ``pln_data`` and
``pln_external`` take new values only at a rising edge of ``clk`` at which
``pln_valid`` is 0 or ``pln_ready`` is 1, and they keep their values at an
edge at which ``pln_valid`` is 1 and ``pln_ready`` is 0. Each beat is
offered until it is taken and is transferred exactly once, whatever the pattern of
``pln_ready``, including a change in every cycle. While ``pln_ready`` is
low, beats wait in the plane buffer, which holds 64 triangles, and further
commands wait in the queue.

Latency
-------

A command transferred in cycle c is uncontended when

* every earlier command has issued by cycle c, so that it issues in the
  first cycle of frame phase 0 after cycle c;
* the previous command was transferred in cycle c - 3 or earlier;
* ``pln_ready`` has been 1 in every cycle since the plane buffer last held
  no planes, and stays 1 until the command's first beat is transferred. A
  sent triangle is held in the plane buffer from its result cycle, R cycles
  after its issue, until its third beat is transferred, and the plane
  buffer holds no planes after a core reset.

The first beat of an uncontended command is offered exactly L cycles after
cycle c, whatever the frame phase and whether or not earlier triangles are
still in the array. No first beat is ever offered less than L cycles after
its command's transfer. L and R are given for each multiplier count in the
specification (section Latency). The first command after a core reset meets
the first two conditions, and so does a command transferred at least I
cycles after a command that met the first condition, with no command
between them.

Register ring
-------------

The ring carries 16-bit words, one per ``ring_clk`` cycle. Each engine has
two register stages, because ``ring_in`` goes straight into a flip-flop and
``ring_out`` comes straight from one: ``ring_out`` is the word that
``ring_in`` carried two cycles earlier, changed only as below. The idle word
is 0.

A packet is a header word followed by a data word. A word with bit 15 set is
a header unless it directly follows a header, in which case it is that
header's data word, whatever its bit 15. A ring reset restarts the parse, so
the first word taken after it is a header when its bit 15 is set.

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
a read. The data word of a write passes unchanged. An engine that receives
a header with done 0 and a hop count above 0 passes it on with the hop
count decreased by one. A header with done 1, its data word, and every word
that is neither a header nor a data word pass unchanged. A packet with a
hop count of N or more on a ring of N engines therefore returns unserved,
with its hop count decreased by N.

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
     - 1
     - 0: a configuration write, or the reset values after a ring reset,
       has not yet reached the core clock domain; 1 (BUSY): the engine held
       a command at the last counter snapshot (section Engine busy)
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
   * - 0x0A
     - REVISION
     - read
     - 0x1202 (943 ps), 0x2100 (833 ps)
     - 7:0 metal revision, 15:8 base revision (0x1202 for release 1.2.2,
       whose base layers are release 1.2's, and 0x2100 for release 2.1)

SENT and EXTERNAL count a triangle in the cycle after its classification,
as the culled counters do, and not when its beats are transferred.

REVISION holds no flip-flop. Each bit is a tie cell, so it reads the same
value at any time, from power-up and through either reset. The base
revision changes with the base layers and the metal revision with each
metal-only change (see the ECO guide), so that software can tell the
revisions of a die apart. Release 1.2 reads 0x1200 and has no BUSY bit
(STATUS bit 1 reads 0), and release 1.2.1 reads 0x1201. Release 2.1, the
833 ps part, has base layers of its own and reads 0x2100 (base revision
0x21, metal revision 0).

Other addresses read as 0 and ignore writes, and writes to read-only
registers are ignored. Unused bits read as 0.

The configuration (CONTROL and LIMIT) is held in the ring clock domain and
copied to the core clock domain by a four-phase request and acknowledge
handshake through two-flop synchronizers. The ring node loads the
configuration into a holding register as it raises the request, and the
core copies it into its own registers when it sees the request. At the
same edge the core copies its counters into a holding register and raises
the acknowledge, and the ring node copies the counters when it sees the
acknowledge. Each holding register is stable whenever the other side can
copy it. The ring node lowers the request, waits for the acknowledge to
fall and starts again, so the handshake repeats continuously.

Each change of the request or the acknowledge takes effect at the third
rising edge of the receiving clock after it arrives, or the fourth when the
first synchronizer stage goes metastable. With crossing delays below 1 ns,
the difference in clock latency included, the core answers within three
core clock periods and that delay, which is less than one ring clock cycle,
so each half of a round takes 3 ring clock cycles and at most 4. A round
therefore takes 6 ring clock cycles at 4 ns and either core period, and at
most 8. The
bounds below are counted in ring clock cycles from the rising edge of
``ring_clk`` that samples the data word at ``ring_in``, unless a row names
another event. They hold while ``clk`` runs and the core is out of reset,
except where a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Event
     - Bound
   * - the core uses a written CONTROL or LIMIT value
     - at most 10 cycles after the write's data word
   * - the core uses a CONTROL or LIMIT value whose data word came during a
       core reset or while ``clk`` was stopped
     - at most 11 cycles after ``rst_n`` rises or ``clk`` restarts,
       whichever is later
   * - the core uses the reset values of CONTROL and LIMIT after a ring
       reset
     - at most 7 cycles after ``ring_rst_n`` rises
   * - STATUS bit 0 reads 1
     - in every read whose data word comes 3 or fewer cycles after the
       write's data word, since a round ends at least 3 cycles after it
       starts
   * - STATUS bit 0 reads 0
     - in every read whose data word comes 13 or more cycles after the
       write's data word
   * - a counter read returns the count
     - as it stood at most 11 cycles before the read's data word
   * - a read of STATUS bit 1 returns BUSY
     - as it stood at a rising edge of ``clk`` at most 11 cycles before the
       read's data word, and no later than the edge that serves the read

A write is taken into the register one cycle after its data word. It can
miss the round that starts at that edge, so it waits up to 8 cycles for the
next round and reaches the core less than one cycle later. STATUS clears
when that round ends, at most 4 cycles after it starts. A read is served
one cycle after its data word and returns the counts of the last round that
ended before it. That round ended at most 8 cycles earlier, and the core
had copied the counts less than 4 cycles before it ended.

During a core reset, or while ``clk`` is stopped, the handshake waits for
the core, and the first copy afterwards can still carry the values from
before a write made in the meantime. A waiting request is copied at the
fourth rising edge of ``clk`` after ``rst_n`` rises (section Clocks and
resets) or the third after ``clk`` restarts. Four core periods and the
crossing delay fit in 2 cycles at either core period, so the acknowledge
reaches the ring node less than 2 cycles after the rise or restart. The
written value comes with the next round, which starts at most 8 cycles after
the acknowledge arrives, and STATUS bit 0 stays 1 until that round ends, at
most 14 cycles after ``rst_n`` rises or ``clk`` restarts.

After a ring reset the acknowledge synchronizer reads high until it has
sampled the acknowledge low, and it first samples it at the third rising
edge of ``ring_clk`` after ``ring_rst_n`` rises. The first round therefore
starts at the fifth edge, or the sixth when a request cut short by the reset
still holds the acknowledge high at the third, and it carries the reset
values.

Engine busy
~~~~~~~~~~~

STATUS bit 1 (BUSY) tells software whether the engine has drained, for
instance before it changes the cull mode between draws or stops the core
clock. A command counts from the rising edge of ``clk`` at which it is
transferred (``cmd_valid`` and ``cmd_ready`` high) until the edge at which
the third beat of its planes is transferred (``pln_valid`` and
``pln_ready`` high), or, if its triangle is culled, until the edge at which
the classification leaves the array. That edge comes one cycle before the
culled counter counts the triangle. BUSY is 1 when, at the edge at which
the core copies its counters into the holding register, some command
transferred at an earlier edge has not yet ended at an earlier edge, and 0
otherwise.

BUSY is copied with the counters, so it is exactly as old as they are and
follows the bound of the table above. A read therefore returns 1 whenever
the engine was busy from 11 ring clock cycles before its data word until
the cycle that serves it, and 0 whenever it was idle throughout that time.
Back-pressure keeps BUSY at 1, since a beat held at the port or in the
plane buffer keeps its command in the engine.

Both resets treat BUSY as they treat the counters. A ring reset alone
clears it with the counter snapshot, so it reads 0 until the first round
after the reset ends. During a core reset alone it reads the last snapshot,
and the first round after the reset, which copies the configuration
across, takes it as 0, since the core reset empties the engine and
``cmd_ready`` is 0 until that round. It never reads an unknown value: the
ring reset at power-up clears the ring node's copy, and the ring node loads
the core's copy only when a round ends, after the core has written it.

Clocks and resets
-----------------

Each reset is asynchronous at its pin, synchronized in its own clock domain
and then used synchronously. A reset pulse takes effect when it spans at
least one rising edge of its clock. While ``ring_rst_n`` is low, ``ring_out`` is
0 and ring words are dropped.

Both synchronizers have two stages. The reset of the ready flops goes high
at the second rising edge of ``clk`` after ``rst_n`` falls and low at the
second edge after it rises, and the reset of the other core logic follows
one cycle later in both directions. The ring reset likewise goes high and
low at the second rising edge of ``ring_clk`` after ``ring_rst_n`` falls
and rises. Words that ``ring_clk`` samples at ``ring_in`` from the second
edge after the fall to the second edge after the rise are dropped, and the
first word taken is the one at the third edge after the rise. ``ring_out``
is 0 from the third edge after the fall until the fourth edge after the
rise. Each of these edges comes one later when the reset pin changes within
the setup window of an edge.

Both clocks run while their resets are asserted. At power-up both resets
are asserted, and ``rst_n`` rises no earlier than 4 ``ring_clk`` cycles
after ``ring_rst_n`` has gone low, so that the core copies no configuration
before the ring node has been reset.

``vtx_ready``, ``cmd_ready`` and ``pln_valid`` take the reset of the ready
flops. They are 0 from the third rising edge of ``clk`` after ``rst_n``
falls and in every cycle in which the core logic is in reset, so a transfer
completes at no edge at which that logic is reset. A transfer that
completes at the third edge itself reaches logic that is reset at the next
edge and is lost with the rest of the core state. ``vtx_ready`` is 1 in the
first cycle in which the core logic is out of reset, from the third edge
after ``rst_n`` rises, so a vertex can be transferred in that cycle.
``pln_valid`` stays 0 until a beat is ready.

A core reset alone clears the queue, the vertex write buffers, the array,
the plane buffer and the core's counters, and returns the core's copy of
the configuration to its reset values. Beats not yet transferred are lost,
and vertex slots keep their contents. ``cmd_ready`` stays 0 after a core
reset until the configuration has been copied from the ring node, which
takes at most 10 ring clock cycles after ``rst_n`` rises while the ring
runs and is not in reset. The core reset does not touch the handshake's
request synchronizer or the acknowledge, so a handshake in progress is never
cut short, and the core copies nothing while it is in reset. A CONTROL or
LIMIT write made during the reset can miss the first copy, so the first
commands after the reset can be taken under the old LIMIT (section
Registers). Ring accesses are served throughout with the last counter
snapshot.

A ring reset alone returns CONTROL and LIMIT to their reset values, sets
STATUS bit 0 and clears the counter snapshot with BUSY, so counters and
BUSY read 0 until the first round after the reset ends. The ring node drops its request, and
after the reset it treats the acknowledge as high until it has seen it low,
so that an acknowledge which answers the dropped request is never taken for
the next one. This needs four core clock periods plus both crossing delays
to stay under two ring clock periods (3.8 ns at 943 ps and 3.3 ns at 833 ps,
and the delays, against 8 ns in operation). The core keeps its copy of the configuration until the ring
node leaves reset and its first handshake copies the reset values across.
Core traffic goes on throughout.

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
     - the count as it stood at most 11 ring clock cycles before the read's
       data word
   * - ring access during a core reset
     - served with the ring's own registers and the last counter snapshot
   * - core transfer during a ring reset
     - served normally, with the configuration last copied to the core
