Design review
=============

The architecture was read against the requirements before design work,
and each finding below came with a failing case worked by hand. The table
keeps the finding, its severity, the fix now in the specification and the
testbench run or flow run that covers it. Run names are the testbench's
plusargs.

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

Second reading of the plan
--------------------------

A second reading of the plan against the requirements gave five more cases,
again worked by hand. Each was turned into a directed test or a flow check
and run on the design. Two needed a change, and three were already handled
by the design as built. Row 14 was added with the clock gating of release
1.1, whose memory gates could drop or shift an access, row 15 with the
REVISION register of release 1.2, row 16 with STATUS bit 1 of release
1.2.1, and rows 17 and 18 when the testbench was made ready to be locked.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 28 27

   * - No.
     - Failing case
     - Outcome
     - Change or reason
     - Covered by
   * - 9
     - Vertices (0, 0, 1), (0, 1, 1), (1, 0, 1) with culling off give det =
       -1, and raw adjugate rows are -1/3 at the centroid. A rasterizer that
       tests for non-negative edges drops every triangle with a negative
       determinant, and one that takes either sign draws the part of an
       external triangle that lies behind the eye.
     - fixed
     - The sign bits of the nine edge coefficients are inverted when det is
       negative, so every edge plane is non-negative where the triangle is
       visible. The barycentric planes come from the adjugate before the
       inversion (specification, section Plane layout).
     - the model's own test (the triangle above, its mirror and an external
       pair); run ``test=special`` (triangles with det < 0 under cull mode 0
       and under winding 1 with back faces culled); in every run, each
       sent triangle's edge planes checked for sign at an inside point,
       apart from the reference
   * - 10
     - Two CONTROL writes in consecutive packets, the second arriving while
       the first is held for the crossing, so the core keeps the first mode.
       A core reset alone returns the core's LIMIT to 169 while the ring
       register holds 64, and the producer then overruns the slots.
     - already handled
     - The handshake repeats without a trigger and loads the registers'
       current values at every round, so a second write goes across in the
       next round. After a core reset ``cmd_ready`` stays 0 until the first
       round has copied the ring's values.
     - run ``test=transfer`` (double CONTROL writes in traffic, also back to
       the old value; LIMIT 3 and LIMIT 0 across a core reset); the ring
       unit testbench (double writes, and LIMIT in the core at the first
       copy after a reset)
   * - 11
     - At an interval of 7, triangle A with hold 6 is read from the plane
       buffer in W + 7, where triangle B, issued one frame later, writes
       with priority, so A's first beat leaves at L + 1.
     - already handled
     - The beats are read into the output FIFO in W + 1 to W + 4 whatever
       the hold, and the hold is applied to the first beat at the FIFO's
       head, so no later write meets A's reads.
     - run ``test=alignment`` at eight multipliers (every frame phase for A,
       every transfer cycle for B in the frame after A's issue), and the
       same run and ``test=workload`` at six multipliers
       (``make bench-multipliers``)
   * - 12
     - A register cloned after the scan chains are stitched copies the
       original's scan input, and its output drives only functional loads.
       It shifts in parallel with the original, so a fault at its D pin is
       observed by no chain, and no shift test shows it.
     - fixed
     - The cloning stage leaves the clone's scan input to a restitch, which
       puts every clone on the chain behind its original and cuts the 16
       chains again within one flip-flop.
     - ``make clone-trial`` in CI and in ``make signoff`` (the cloning
       stage with a raised slack margin, then a trace of every chain of its
       netlist); the chain trace and shift simulation on the routed netlist
       in ``make signoff``; ``make equivalence-clones``
   * - 13
     - 0x1.fffffep-64 times 0x1p-63 is 0x1.fffffep-127 exactly. Rounded to
       24 bits it is below 2^-126 and flushed, while a binary32 multiply
       with subnormals followed by a flush rounds it up to 2^-126 and keeps
       it.
     - already handled
     - The specification's number format rounds with an unbounded exponent
       and flushes afterwards, and the model and the multiplier and
       reciprocal do so.
     - directed multiply and reciprocal records at the boundary in the
       arithmetic unit testbench, and in the model's own test
   * - 14
     - A memory clock gate whose enable comes a cycle late gives the memory
       no edge for an access and an edge in the cycle after it. A vertex
       written to a bank in cycle c and read from it in c + 1 is lost and
       the read returns the old word, and a drain read returns the word of
       the read before it, so a beat is sent twice and the next one lost.
       An enable stuck at 1 fails no data check at all.
     - already handled
     - Each memory's gate takes the net that drives the memory's ``ce_in``
       as its enable, latched while ``clk`` is low, and ``scan_en`` as its
       test enable. A memory is clocked in exactly the cycles in which it is
       read or written, and in every cycle of scan shift.
     - the memory gating unit testbench ``memory_gating_tb`` (a write and a
       read of one bank in adjacent cycles, in both orders and at the same
       and another address, on the vertex and plane banks, and at another
       address on the command queue, whose order allows no other; drain
       beats held under ``pln_ready`` low for 40 cycles with the plane banks
       unclocked; each memory's clock pin against its ``ce_in`` and
       ``scan_en`` in every cycle); the gating testbench ``gating_tb``
       (``make gating-bench``: bursts of triangles with ``pln_ready``
       backpressure and idle gaps, every plane against the reference, no
       memory or arithmetic clock edge while idle)
   * - 15
     - REVISION (0x1200) answers at ring address 0x0A, which the testbench
       and the ring unit testbench read as an unused address that returns 0.
       Neither would see a bit taken from the wrong tie cell of its pair
       (0x1000 or 0x1201), a value that reads 0 during a core reset or
       until the first handshake round after a ring reset, or a write that
       changes it.
     - tests changed
     - Both testbenches expect REVISION at 0x0A, and their unused-address
       checks move to 0x0B. The expected value stands in one line
       (``REVISION_VALUE``) of each of them and of ``revision_tb``, and a
       metal-only change edits those lines.
     - every run of the testbench (REVISION from the first ring edge taken
       after the power-up reset); runs ``test=core_reset`` and
       ``test=transfer`` (a read during each probed core reset and one right
       behind the first access after each); run ``test=ring_reset`` (REVISION
       first or second among the packets taken after each ring reset); run
       ``test=config`` (four writes to 0x0A, each followed by STATUS and
       REVISION reads); the ring unit testbench (0x0A in its register model
       and its random traffic); the REVISION unit testbench ``revision_tb``
       (every bit through the ring from the first cycle after each ring
       reset, during core resets, after writes to 0x0A and to every other
       address, and in a sweep of all 256 addresses; the value at the read
       mux at every clock edge from power-up; each of the 32 tie cells
       forced to the other level, of which only the one that drives its bit
       may change it)

   * - 16
     - A change request adds STATUS bit 1 (BUSY, release 1.2.1): 1 when,
       at the core's counter snapshot, a command accepted by ``cmd_ready``
       has not yet been culled or sent in full. The testbench read STATUS
       only for bit 0, checked bits 15:1 at 0, and never read a counter
       between a ring reset and the first round after it, so a snapshot
       that the reset does not clear (mutant 104) passed it.
     - tests changed
     - The testbench keeps, from the port events and its reference model,
       the clock edges at which each command can, must and may still be
       in the engine, and judges every STATUS read over the interface
       manual's window: 1 where the engine was busy throughout, 0 where it
       was idle throughout. The runs below fail without reads of both
       kinds. A ring reset reads SENT and STATUS as the first packets after
       it, which must return 0 and 1. STATUS's unused bits are 15:2, and
       ``REVISION_VALUE`` is 0x1201.
     - runs ``test=backpressure`` (a stall with triangles in the plane
       buffer, its drain, culled-only streams, a third beat held in the port
       register), ``test=core_reset`` (reads during each probed reset, after
       a reset in traffic and one while idle), ``test=ring_reset`` (reads in
       traffic, under a stall and as the first packets after a reset, busy
       and idle) and ``test=config``; the ring unit testbenches
       (``engine_busy`` driven at random and in directed sequences, bit 1
       checked through every round, core reset and ring reset). Planted
       faults that each failed: bit 1 tied to 0 or 1, no port register
       term, the busy bit or the whole snapshot not cleared by a ring
       reset, and bit 1 taken from the live state. A BUSY without its
       command term passed every testbench, since that term decides only
       the first five cycles after an idle engine takes a command, less
       than the window allows. Row 17 adds a check for it.

   * - 17
     - A BUSY without the term "a command accepted and not yet issued"
       reads 0 in the first cycles after an idle engine takes a command.
       Reads judged over the interface manual's window of 11 ring clock
       cycles cannot see it, so this fault passed every testbench.
     - tests changed
     - With the engine otherwise idle, run ``test=backpressure`` transfers
       one sent triangle at a chosen core cycle before the snapshot that
       one STATUS read returns, and moves it one core cycle at a time from
       one cycle after the snapshot to two cycles beyond the command's
       life. The bench finds the ring edge at which a handshake round ends
       from STATUS bit 0 after a LIMIT write, so it knows the capture edge
       to within a synchronizer cycle. A read must return 1 where the
       snapshot lies from the edge after the transfer to the third beat,
       and 0 outside, with one offset at each end left free. The number of
       busy reads must match the command's life at the ports within one.
     - run ``test=backpressure`` (58 busy reads of 63 offsets for a
       command that lived 58 cycles, at 0.833 and 0.943 ns); the planted
       BUSY without the command term failed it (BUSY 0 one to four cycles
       after the transfer)

   * - 18
     - The testbench is to be locked while a faster speed grade changes
       the core period and the REVISION value. It took 0.943 ns when no
       period was given, timed its drives and samples in absolute
       nanoseconds, and held 0x1201 in its text, as did ``revision_tb``.
     - tests changed
     - The expected REVISION value is the bench define ``REVISION_VALUE``
       in the design description, which the interface manual's register
       table governs. Without it the testbench and ``revision_tb`` fail.
       The bench has no default period and fails without
       ``+period_ns``. Every time inside a core cycle is a share of the
       period, and times of the ring clock stay in nanoseconds.
     - all twelve runs at ``+period_ns=0.833`` and ``0.943`` (and at 0.7 and
       1.3); with the define at 16'h1202 every run failed (REVISION read
       1201, expected 1202), and without the define the four runs tried
       failed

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

The plan sized the core from the netlist at 52% utilization. The outline
is now fixed at the figures that this gave for the frozen netlist (die
218.214 x 137.160 um), so that a later synthesis or an ECO cannot move it.
The floorplan check holds every layout to it.

The plan's cloning stage clones high-fanout registers that miss timing
after placement. Its rule is now derived from the runs: a register with
eight loads or more spread over 20 um is cloned when its slack at the
stage is below 15 ps, the largest loss from placement to sign-off seen on
such paths (run signoff-8). No register of the delivered design comes
within it, so the design carries no clones (specification, section
Register cloning).

Review of the 833 ps part
-------------------------

The plan of the 833 ps part, now in the specification (sections Plane
port and Timing of the 833 ps part), was read against the requirements,
the architecture plan and the record of the trials at 833 ps, for faults
in operation, at resets and mode changes, and against the budgets. Each
finding came with a worked failing case, and the plan was fixed as below.
The rows continue the numbering of the tables above. Run names are the
testbench's plusargs and the trials' names.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - With the next-beat register gated to load only when the beat at
       the FIFO head changes, an uncontended command transferred in frame
       phase 1 (hold 1) stops the engine. Beat 0 reaches the empty FIFO
       at W + 2 and is loaded with valid 0, because its release comes a
       cycle later. At W + 3 the release rises, but the head is still
       beat 0, so the gate stays shut and ``pln_valid`` never rises. The plane buffer fills,
       the credits reach 0 and issue stops. Frame phases 2 to 4 fail
       alike.
     - high
     - The valid and external bits and the registers that record a load
       stay on the free clock. Only the 256 data bits of the next-beat
       register are gated, opening when the FIFO head advances or a beat
       arrives in an empty FIFO, and the 256 of the held register,
       opening when the port shows a beat of the next-beat register.
     - runs ``test=alignment`` and ``test=workload`` of the locked
       testbench at ``+period_ns=0.833`` (latency 56 at every frame
       phase); ``make port-lockstep`` against the 943 ps part's port;
       both on the gated port
   * - 20
     - Moving the multiplier's stage boundary cannot close on the trials'
       own figures. Stage 1 is at -49.1 ps and the next stage at
       +18.1 ps, the worst of its group (trial period-833), so any split
       leaves both stages near -15 ps. A
       boundary inside the reduction tree registers the sum and carry
       rows, about 72 flip-flops per multiplier (576 in all, about
       210 um2), more than the area allows.
     - high
     - The datapath closes with synthesis that counts the derate (0.10
       in its path estimate), as in the trials: derate-833 kept +20.8 ps
       or more after the tree in every datapath class, and fix2-833 passed
       with 0.10. A stage move is the fallback, costed in registers and
       area. The area budget is 8,300 um2 without spares, set from
       fix2-833's figure of about 8,055 um2 after the tree.
     - the placement and routed runs of the 833 ps part, slack by class,
       in the run records; the area figure at sign-off
   * - 21
     - The power budget scaled the memories' fixed allowance. Sign-off
       adds a fixed 3 mW for each memory (18.0 mW). Scaling all of
       57.0 mW by 943/833 gives 64.5 mW and lets the logic use 5% more
       energy per cycle than in the 943 ps part. The trial estimates,
       scaled the same way from 49.48 mW, read 5 to 8 mW high (fix2-833
       70.2 mW as recorded, about 62.7 mW with the memories fixed).
     - medium
     - The budget is (57.0 - 18.0) x 943 / 833 + 18.0 = 62.2 mW, and
       estimates scale only the logic.
     - sign-off's power check of the 833 ps part, on its routed layout
       with the workload's activity
   * - 22
     - Editing the port into ``rtl/`` breaks the rebuild of the 943 ps
       part. ``make base-source`` reverse-applies the released metal
       change's RTL patch to ``rtl/``. Its hunk in the plane buffer has the port gate's comment lines as
       context, which the port change deletes, so the reverse patch fails
       and the 943 ps part no longer builds. Renaming the port gate would
       also break the byte-for-byte check of release 1.2's final DEF.
     - medium
     - The 833 ps part's change is kept as a patch of its own against
       release 1.2.1's RTL (``grade/rtl.patch``), which is reversed before
       the released change's patches, so the 943 ps part's sources are
       rebuilt. REVISION 0x2000 is set through the revision unit's
       parameters.
     - ``make base-check`` (release 1.2's final DEF byte for byte) and
       release 1.2.1's sign-off, in the release run of the 833 ps part
   * - 23
     - The plan counted 17 select registers, each taking ``pln_ready``
       OR-ed with the rest of the enable. That OR gate sits on the
       ``pln_ready`` path, as in the port's first version, which missed by
       3.0 ps on ``pln_ready`` (trial fix-833).
     - low
     - 34 select registers: 17 take ``pln_ready`` alone and 17 the rest
       of the enable, and the OR follows the registers.
     - the port timing of the 833 ps part at sign-off, with ``pln_ready``
       reaching D inputs only, read from the netlist

Reading of the changed specification
------------------------------------

The specification as changed for the 833 ps part, with the interface
manual, the integration notes and the plane buffer's RTL, was then read
against the requirements by a reviewer who had no part in the change and
who worked concrete cases through it. The following were worked through
and found consistent:

* the ``pln_`` handshake with ``pln_ready`` high, low, toggling in every
  cycle, in a long stall, and in the first cycle after a reset;
* first beats held at the FIFO head for holds 0 to 4;
* the output FIFO full, empty and bypassed by an arriving beat;
* a core reset alone and a ring reset alone;
* the clock gates in scan shift;
* the credits and BUSY;
* the hold of ``pln_ready`` at the select registers' D inputs at FF;
* the counts of 10,694 flip-flops, 10,052 of them gated, 68 clock gates,
  and scan chains of 669 flip-flops (six) and 668 (ten);
* the arithmetic.

The four findings below continue the numbering.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - The port budgets left out the 5% derate and the offsets of the port
       registers, and the specification said that no cell on the
       ``pln_ready`` path was clocked ahead of the mean. With the 943 ps
       part's clock (mean 328.7 ps at SS by release 1.1's sign-off, port
       registers -5.2 to +9.2 ps from it at SS and -9.6 ps at the
       earliest at FF by the clock report of signoff-12), an output
       launched at +9.2 ps is clocked at (328.7 + 9.2) x 1.05 = mean +
       26.1 ps and has 165.9 ps, not 192 ps, from its clock pin. A ready
       select register at -5.2 ps captures at (328.7 - 5.2) x 0.95 =
       mean - 21.4 ps, which leaves 170.6 ps for ``pln_ready`` less the
       setup time.
     - medium
     - The specification (sections Plane port, Timing of the 833 ps part
       and Clocks) and the integration notes (section Plane port at
       833 ps) give what sign-off leaves: 192 - (L - R) for an output
       and 192 - (R - E) - t_setup for ``pln_ready``, with R the late
       clock arrival of the reference register at the mean, L a
       launching register's late arrival and E a capturing register's
       early one. This differs from the finding's form, because
       sign-off's reports of trials flow-1 and flow-4 show the reference
       clocked late for both directions. The derate of the shared
       insertion therefore cancels on the outputs (about 192 - 1.05 s,
       182.3 ps at +9.2 ps) and counts twice on ``pln_ready`` (about
       192 + s - 0.05 (M + s) - 0.05 M - t_setup, 154.2 ps less the setup
       at -5.2 ps), and flow-1's report took 39.6 ps for R - E. The claim
       about the ``pln_ready`` path is removed. The integration notes
       hold the routed part's worst register in each direction.
     - sign-off's port timing of run release-2.0 (``pln_`` outputs and
       ``pln_ready``, SS and FF, both modes); the worst registers'
       figures from that run in the integration notes, section Plane
       port at 833 ps
   * - 25
     - The 833 ps part is synthesized with a derate of 0.10, for which
       no power figure was given. The only estimate, derate-833 with
       0.05, is 63.0 mW with the memories at their fixed 18.0 mW, above
       the target of 62.2 mW. The held data gate opens in three cycles
       of five under the sustained workload, once for each beat.
     - medium
     - The specification (section Timing of the 833 ps part) states that
       no trial estimated the part as built, and that its power is
       measured by sign-off's power check on the routed layout with the
       workload's activity (run release-2.0). No estimate is given.
     - sign-off's power check of run release-2.0
   * - 26
     - The specification gave the 833 ps part a power of at most
       62.2 mW and then said that its limits bound ``clk`` and the
       crossings by 833 ps and are otherwise the 943 ps part's, whose
       power target is 57.0 mW, so the text did not say which holds.
     - low to medium
     - The specification (section Timing of the 833 ps part) lists the
       targets of ``triangle_setup_1200`` and what checks each: ``clk``
       833 ps, crossings bounded by 833 ps, port budgets unchanged,
       power at most 62.2 mW at TT on the sustained workload (the
       project's target, since sign-off's limits carry no power bar),
       standard-cell area without spares at most 8,300 um2, hold cells
       at most 3,000, SLVT at most 35% and IR drop within 3% per rail.
       The integration notes (section Sign-off status) refer to that
       list.
     - sign-off of ``triangle_setup_1200`` (period, crossings, port
       budgets, IR drop), its power check, and ``make cell-report``
       (area, hold cells, SLVT), in run release-2.0
   * - 27
     - The area target of 8,300 um2 rests on fix2-833's figure of about
       8,055 um2 without saying what that layout held. The two-register
       port adds about 141 um2 (trial record at 833 ps). Had it not been
       in the figure, it would take more than half of the 245 um2 left
       below the target for the router's hold cells.
     - low
     - The specification (section Timing of the 833 ps part) states
       that fix2-833 held the two-register port with its data not gated,
       synthesis with a derate of 0.10 and the spare cells:
       8,163.1 um2 after the tree with the 107.8 um2 of spares, about
       8,055 um2 without them. The area at sign-off of release 2.0 is
       the measure.
     - ``make cell-report`` on the routed netlist, which fails above
       8,300 um2 without spares or above 3,000 hold cells, and
       sign-off's goals, in run release-2.0
