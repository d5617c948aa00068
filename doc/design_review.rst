Design review
=============

The architecture was reviewed before design work by reviewers who had no
part in it and were given only the requirements and the plan. Each finding
below came with a failing case worked by hand. The table keeps the finding,
its severity, the fix now in the specification and the testbench run or flow
run that covers it. Run names are the testbench's plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With ``pln_ready`` only captured in a flip-flop, the port register
       decides at edge e from the ready of cycle e-1. Ready 1, 1, 0 loads
       beat 2 over the refused beat 1, which is lost; acting a cycle late
       sends a beat twice.
     - high
     - The port register loads when ``pln_valid`` is 0 or ``pln_ready`` is
       1, through one clock gate fed straight from the port. The register,
       its gate and the output FIFO are placed at the east edge.
     - run ``test=backpressure`` (``pln_ready`` random and toggling every cycle, each beat
       checked once and in order); the ``pln_ready`` path in func at SS in
       every placed run
   * - 2
     - With 257 commands able to wait unissued, a triangle list needs 774
       slots of 512 under the producer's own count, and the producer stops
       at command 170 while the engine is idle.
     - high
     - The engine limits the commands outstanding between acceptance and
       the end of their vertex reads to N (LIMIT, default 169, at most 256).
       The producer may rewrite the slots of command k once command k + N
       is accepted.
     - run ``test=slots`` (512 slots with ``pln_ready`` held low, then
       released); run ``test=config`` (LIMIT changed in mid-traffic)
   * - 3
     - Commands every 8 cycles at an interval of 7: a command accepted with
       the queue and plane buffer empty waits up to 6 cycles for the frame
       boundary while the previous triangle is in the array, so its latency
       is not constant.
     - high
     - The frame counter runs freely, each triangle carries its frame wait,
       and its first beat is held so that every uncontended command sees the
       same latency L.
     - run ``test=workload`` (L checked on every uncontended triangle, at
       every frame phase, with earlier triangles in the array)
   * - 4
     - A ready flop loaded at the edge before the synchronized reset reaches
       the logic completes a transfer at the edge that clears the logic. A
       register behind a clock gate that is off during a long stall misses
       a synchronous reset and shows a stale beat afterwards.
     - high
     - Ready and valid flops take the synchronized reset one cycle before
       the logic behind them, and every clock gate is forced on while its
       domain is in reset.
     - runs ``test=core_reset`` and ``test=ring_reset`` (each reset alone in
       traffic and during a ``pln_ready`` stall, with an access in the first
       cycle after reset, and core resets of one cycle timed on a
       triangle's classification); the four-state reset simulation
   * - 5
     - The single-port command queue is written every cycle during a burst.
       If writes win, the head is never read; if the read wins, the command
       in the input register is overwritten.
     - medium
     - The queue is read in a reserved cycle of each frame, and ``cmd_ready``
       is low in the cycle before it.
     - run ``test=burst`` (``cmd_valid`` high every cycle until the limit,
       every command issued once and in order)
   * - 6
     - With ``vtx_ready`` low in all three read cycles, a triangle list needs
       six cycles per triangle against the interval of five at eight
       multipliers, and a ready rule one cycle off drops a vertex.
     - medium
     - A two-entry write buffer per bank, written when the bank is not read,
       reads of a buffered slot take the buffered data, and ``vtx_ready`` is
       registered and derived one cycle ahead. A triangle whose three new
       slots all fall in one bank still needs six cycles of that bank, one
       more than the interval at eight multipliers, as the interface
       manual states; slots taken in order alternate between the banks.
     - run ``test=workload`` (triangle lists at the planned interval); run
       ``test=hazard`` (vertex write in the same cycle as, and one cycle
       before, a command naming its slot)
   * - 7
     - Vertices (2^63, 0, 1), (0, 1.5 x 2^63, 1), (0, 0, 1) give a finite
       determinant of about 1.3e38 whose reciprocal flushes to zero, so all
       scaled planes are zero and no cull rule applies.
     - medium
     - A triangle whose reciprocal is zero is culled as non-finite.
     - run ``test=special`` (the triangle is culled and counted under
       CULLED_NONFINITE, under every cull mode and winding); run ``test=cases``
       (the model's underflow vectors); the model's own test
   * - 8
     - With the vertex banks centred, bank 0's pin channel runs into the
       command queue, and plane buffer bank 0's 521 pins face bank 2 across
       10 um (about 81% of the vertical tracks).
     - low
     - Vertex banks flush with the north edge, the command queue in the
       south-west corner, 20 um wherever a pin face looks at another macro,
       and plane buffer bank 2 west of the output stage.
     - the floorplan check (orientation, channel widths, keep-outs) and
       global routing with no overflow at the macro channels

Changes after the review
------------------------

The plan gave the register ring one register stage in each engine. The
header's hop count and done bit must change on the way through, and
``ring_in`` must go straight into a flip-flop while ``ring_out`` comes
straight from one, so a single stage would put the header logic on a port.
Each engine now has two stages, and a word leaves two ``ring_clk`` cycles
after it arrives. The ring controller counts two cycles per engine. The
change is covered by the ring unit testbench (three chained nodes) and by
the ring run of the top-level testbench.
