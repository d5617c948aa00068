Run bench-lock: the top-level testbench before it is locked
===========================================================

The top-level testbench is held fixed while the next release is closed,
and that release runs the core clock at 0.833 ns and reads a new REVISION
value. The bench therefore now takes the expected REVISION value from a
define and every core-clock time from ``+period_ns``, and it gained a check
of the command term of STATUS bit 1 (BUSY). Each check that it made before
is kept. The RTL is release 1.2.1's and was not changed. Runs are named
after their folders in ``build/bench-lock``.

REVISION value
--------------

design.json gives the bench the define ``REVISION_VALUE`` (``"defines":
{"REVISION_VALUE": "16'h1201"}``), which sign-off passes to Verilator, so
that a new value is set there from the register table of the interface
manual (section Registers) and not in the bench. The unit testbench
``revision_tb`` takes the same define, and ``tests/unit/run.sh`` reads it
from design.json. Neither bench has a default:

.. code-block:: text

   revision-none:  ERROR cycle 0 (0): no expected REVISION value: build the bench with the define REVISION_VALUE
   run.sh:         design.json gives the bench no REVISION_VALUE define   (exit 2)

With the define at 16'h1202 and the RTL unchanged (run revision-1202,
``verilator --binary --timing --timescale 1ns/1ps -DREVISION_VALUE=16'h1202``
on sign-off's files, each run with ``+period_ns=0.943`` last), all 12 runs
fail, the first lines of the workload run being:

.. code-block:: text

   ERROR cycle 54 (51291): ring read of REVISION gave 1201, expected 1202
   ERROR cycle 63 (59291): ring read of REVISION gave 1201, expected 1202
   ERROR cycle 267 (251791): REVISION read after the first ring reset: served 1 value 1201, expected 1202

``revision_tb`` passed with design.json's value (``tests/unit/run.sh
revision_tb``, 422 REVISION reads) and failed with 16'h1202 in a copy of
the tree (``build/bench-lock/unit-scratch``) from its first check
(``REVISION value 0001001000000001 at power-up, expected
0001001000000010``).

Core clock period
-----------------

Before the change the bench took 0.943 ns when ``+period_ns`` was missing,
and all 12 runs failed at 0.833 ns (run base-0833):

.. code-block:: text

   ERROR cycle 91 (75791): ring read of address 03 was not served
   ERROR cycle 91 (75791): SIZE reads 0000, no usable issue interval

The ring reset ended 0.317 ns after the 32nd core clock edge. At 0.943 ns
that is 0.73 ns after a ring clock edge, but at 0.833 ns it is 1.27 ns
after one, behind the ring driver, which moves 1.0 ns after each edge. The
first packet's data word was then taken as a header and every packet after
it fell out of step. The release now waits for a point 0.731 ns after a
ring edge, which is the same moment as before at 0.943 ns.

Each timed item was placed on one of the two clocks:

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - Now
   * - core period
     - ``+period_ns``, else 0.943 ns
     - ``+period_ns`` alone; BENCH FAIL without it, and at 4/3 ns or more,
       where three core periods no longer fit in a ring cycle
   * - test step and port drivers after a core edge
     - 0.05 and 0.10 ns
     - 1/16 and 1/8 of the period
   * - core reset pin changes after a test step
     - 0.05 to 0.347 ns
     - 0.05 to 0.347 of the period
   * - ``rst_n`` release at start-up
     - 0.213 ns after a core edge
     - a quarter period after a core edge
   * - ``ring_rst_n`` release at start-up
     - 0.317 ns after a core edge
     - 0.731 ns after a ring edge
   * - watchdog
     - 120,000 cycles of the period, else of 0.943 ns
     - 120,000 cycles of the period
   * - ring period, start, test step, driver, ring reset pulses, ring windows
     - ring clock
     - unchanged
   * - ``cmd_ready`` deadline after a core reset
     - 10 ring cycles and 2 core periods
     - unchanged

Without ``+period_ns`` every run ends at once with ``BENCH FAIL: ... no core
clock period: run the bench with +period_ns=<ns>``, and at 1.4 ns with
``+period_ns=1.4: the ring bounds need three core periods within one ring
period of 4 ns``.

BUSY's command term
-------------------

A BUSY without its command term (``commands_busy``) passed every bench of
release 1.2.1. The term alone holds BUSY for the I cycles in which a
command waits for its issue, and a read's window of 11 ring cycles is far
longer. The backpressure run now ends with a sweep of one command against
one snapshot, judged from the ports alone:

* The ring edge at which a handshake round ends is found from STATUS
  bit 0 after two LIMIT writes of the value it holds, with reads on edges
  of either parity. The request of each round rises three ring edges before
  its end, and the core captures its counters and BUSY at its third edge
  after that (interface manual, section Registers). Rounds whose request
  edge meets a core edge are skipped.
* A sent triangle over vertices already written is transferred in frame
  phase 0, so that it waits I = 5 cycles for its issue, at offsets of -1 to
  61 core cycles before a capture. Each offset is run once, with the engine
  otherwise idle, and one STATUS read returns that capture.
* BUSY must read 1 from offset 2 to the command's lifetime (transfer to
  third beat, 58 cycles), and 0 at offsets of 0 or less and of the lifetime
  plus 2 or more. A first synchronizer stage that goes metastable may delay
  the capture by one core edge, so offsets 1 and 59 may read either value.
  The count of busy reads must lie within one of the lifetime, and at
  least one offset must fall in the issue wait.

A BUSY without the command term loses the five offsets 2 to 6. On the
real RTL the sweep reads busy at 58 of 63 offsets at each period tried, and
so does it on the released netlist in gatesim from all four starts (run
function). It adds 5,447 cycles to the backpressure run at 0.943 ns, and
the 12 runs together took 3.0 s in Verilator.

Where a round of six ring cycles is a whole number of frames (0.6, 0.8,
0.96 and 1.2 ns), or three rounds are (0.9 ns), the captures fall in a few
frame phases only. The offsets of the other phases cannot be placed and are
left after 64 rounds, and the run says how many. At those five periods the
real RTL passed with 12 to 38 offsets placed, and the fault below still
failed, with one to three reads wrong.

Planted faults
--------------

Each fault was written into a copy of ``rtl/`` in
``build/bench-lock/faults``, and the 12 runs were built and run as
sign-off does, at 0.943 ns. The faults of release 1.2.1 share one copy
that chooses the fault by a plusarg, and that copy passes all 12 runs with
none chosen.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs failing
     - First failure
   * - BUSY without the command term (``busy_no_command``)
     - backpressure
     - ``busy sweep: BUSY reads 0 in the snapshot taken 2 core cycles
       after the transfer, 56 before the third beat``; 53 busy of 63
   * - bit 1 tied to 0
     - 6
     - ``busy sweep: BUSY reads 0 in the snapshot taken 17 core cycles
       after the transfer``
   * - bit 1 tied to 1
     - 12
     - ``BUSY reads 1, the engine was idle at every clk edge``
   * - BUSY without the port register term
     - backpressure
     - ``(third beat in the port register): BUSY reads 0``
   * - busy bit not cleared by a ring reset
     - ring_reset
     - ``SENT and STATUS as the first packets after a ring reset read 0000
       and 0003``
   * - snapshot not cleared by a ring reset
     - ring_reset
     - ``... read 0104 and 0003``
   * - bit 1 from the live state
     - 4
     - ``busy sweep: BUSY reads 1 in the snapshot taken 2 core cycles
       before the transfer``

``busy_no_command`` also failed at 0.833 ns (run-0833, 53 of 63) and in
the simulator at 0.833 ns (``simulator-backpressure-busy_no_command-0833.log``),
where the real RTL passed.

Runs at four periods
--------------------

The bench was built once (run final-0943) and run as sign-off runs it, with
``+period_ns`` last. Last cycle of each run:

.. list-table::
   :header-rows: 1

   * - Run
     - base-0943 (before)
     - final-0943
     - final-0.833
     - final-0.7
     - final-1.3
   * - workload
     - 7,062
     - 7,062
     - 7,299
     - 7,565
     - 7,120
   * - backpressure, seed 2
     - 10,676
     - 16,123
     - 16,605
     - 17,748
     - 15,431
   * - special
     - 5,943
     - 5,943
     - 6,257
     - 6,760
     - 5,311
   * - cases
     - 5,047
     - 5,047
     - 5,171
     - 5,377
     - 4,788
   * - core_reset, seed 3
     - 7,652
     - 7,580
     - 7,822
     - 8,485
     - 7,298
   * - ring_reset, seed 4
     - 8,768
     - 8,768
     - 8,999
     - 9,365
     - 8,354
   * - config, seed 5
     - 15,873
     - 15,873
     - 16,466
     - 17,445
     - 14,791
   * - slots
     - 7,487
     - 7,487
     - 7,486
     - 7,748
     - 7,489
   * - burst
     - 11,775
     - 11,775
     - 11,851
     - 11,977
     - 11,618
   * - hazard, seed 6
     - 5,374
     - 5,374
     - 5,440
     - 5,531
     - 5,264
   * - transfer, seed 7
     - 11,465
     - 11,465
     - 11,745
     - 12,114
     - 10,960
   * - alignment
     - 1,887
     - 1,887
     - 1,945
     - 2,034
     - 1,769
   * - runs passed
     - 12
     - 12
     - 12
     - 12
     - 12

Every run gave 5.00 cycles per triangle and a latency of 56 cycles. Over
the 12 runs at 0.943 ns the STATUS reads fell 52 busy throughout, 100 idle
throughout and 64 either way (44, 90 and 7 before), the new ones being the
sweep's. The core reset run is 72 cycles shorter at 0.943 ns, because its
reset pins now move by a share of the period. ``make bench-multipliers``,
which now passes the define and the period, passed alignment, workload and
backpressure at six multipliers in the simulator (I = 7, 7.00 cycles per
triangle, latency 59, the sweep 61 busy of 66).

Function checks
---------------

Four sign-off runs judged the bench on release 1.2.1's RTL:

- function, on the bench as committed in c64c68e, and function-1, on an
  earlier state of this change: ``signoff run
  signoff/triangle_setup_eco.toml -D eco=build/bench-lock/eco --only
  design,bench,coverage,mutants,gatesim -j 3 --out
  build/bench-lock/function``, with ``build/bench-lock/eco`` holding the
  repository's design.json and the released change's synthesized netlist,
  results and base (function-1 was moved to its own folder afterwards).
  Run function took 57 minutes, and its RTL runs took 3.1 s together.
- The CI rehearsal of commit 4eccae3 (``make ci`` in a clean clone with an
  empty home folder), whose function step runs ``signoff run
  signoff/triangle_setup_eco.toml --only lock,design,bench,coverage,mutants``
  after ``make eco-source`` has rebuilt ``rtl/`` and ``tb/`` from the base and
  the released change's patches.
- Run release-1.2.1b, ``make signoff`` in a clean clone of 4eccae3, whose
  sign-off of the changed layout includes gate-level simulation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (run signoff-13)
     - function-1
     - function
     - CI rehearsal, 4eccae3
     - release-1.2.1b
   * - bench
     - 16 of 16
     - 16 of 16
     - 16 of 16
     - 16 of 16
     - 16 of 16
   * - coverage, lines / branches
     - 100 / 100
     - 100 / 100
     - 100 / 100
     - 100 / 100 (598 lines, 232 branches)
     - 100 / 100
   * - mutants caught, all / control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20 (survivors 2 and 14)
     - 28 of 30, 20 of 20 (survivors 2 and 14)
     - 28 of 30, 20 of 20 (survivors 2 and 14)
   * - gatesim on the synthesized and final netlists
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - not run by CI
     - 24 of 24

Function-1 ran an earlier state of this change, whose start-up released
the ring reset at the next ring edge after the 32nd core edge rather than
at the same moment as before. That moved every run by four core cycles
against the ring, and mutant 9 (``u_vertex_store.banks[1].tail`` stuck at
0 in the enable of write buffer entry 0) survived, which the hazard run had
caught before. With the release moved back, run function catches it in the
hazard run again, and a copy of ``rtl/`` with that change made by hand
(``faults/mutant9``) fails the hazard run at 0.943, 0.833, 0.7, 1.0 and
1.3 ns, but passes it at 0.9 ns. The catch rests on where the bank's reads fall
against the streamed vertices, not on a check aimed at it.

The base's bench
----------------

The base's bench stays release 1.2's, which holds REVISION 0x1200 and its
period in its text, so ``make base-source`` gives the base's design
description no bench defines. ``eco/status-busy/tb.patch`` now carries
every change from release 1.2's bench to ``tb/`` (written by ``git diff
--no-index``), and ``make eco-source`` finds the base with the change's
patches equal to ``rtl/`` and ``tb/``.

Open
----

* ``revision_tb`` keeps its own core period of 943 ps, and the gating and
  other unit benches were not run at other periods.
* Mutants, coverage and gatesim were run at 0.943 ns only. Sign-off will
  judge the locked bench at 0.833 ns, where mutant 9 is caught by the
  same run but on a different alignment.
* Mutant 9 is caught only because of where the vertex bank's reads fall
  against the streamed vertices. A copy of the RTL with it passes the
  hazard run at 0.9 ns, and no check is aimed at the write buffer's clock
  gate enables.
* The sweep assumes rounds of exactly six ring cycles, which holds below
  4/3 ns in every simulator here, since none models metastability. A
  round stretched by a metastable synchronizer would fail the sweep.
* At periods where the rounds lock to the frame (0.6, 0.8, 0.9, 0.96 and
  1.2 ns) the sweep covers only part of the offsets.
* The early BENCH FAIL lines name no run, because the run's name is read
  after the clocks start.
