Run port-check: the grade's plane port against release 1.2.1's
===============================================================

The 833 ps grade drives ``pln_valid``, ``pln_data`` and ``pln_external``
from a next-beat register and a held register behind a multiplexer, chosen
by select registers that take ``pln_ready`` and the rest of the enable at
the last edge. Release 1.2.1 drives them from one port register behind a
clock gate whose enable takes ``pln_ready`` (specification, section Plane
buffer and output; trial record at 833 ps, section The plane port). At the
pins the two must agree in every cycle on ``pln_valid``, ``pln_external``,
the credits ``credit_culled`` and ``credit_freed`` and the busy term
``beats_busy``, and on ``pln_data`` whenever ``pln_valid`` is 1. The
interface manual (section Planes) leaves ``pln_data`` undefined while
``pln_valid`` is 0, and the grade's data registers are gated, so they
differ there.

Release 1.2.1's plane buffer is built from committed files only:
``tests/port/release_port.sh`` copies the plane buffer and the revision unit,
reverses ``grade/rtl.patch`` on them and renames the module
``plane_buffer_release``. The RTL was not changed, and no check below found
a difference between the two ports.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Time
   * - ``make port-lockstep``
     - both plane buffers side by side in the simulator, three seeds of
       2,000,000 cycles, every output compared before each rising edge
     - 6 s
   * - ``make port-faults``
     - each patch in ``tests/port/faults/`` fails the lockstep by a mismatch
     - 29 s
   * - ``make port-mutants``
     - 38 mutants of the lines that the grade's patch adds, through the
       lockstep, and through the proof where the lockstep misses them
     - 588 s
   * - ``make port-proof`` (``port.mk``)
     - k-induction on a miter of the two plane buffers
     - 46 s

Lockstep
--------

``tests/port/port_lockstep_tb.sv`` drives both plane buffers with the same
inputs at eight multipliers (interval 5). A scheduler model issues at
frame phase 0 against the 64 credits, with a random hold below the
interval, and an array model returns results in issue order at least one
interval apart after a random latency up to the array's (48 cycles), one
in six of them culled. The issue rate changes between one frame in
sixteen, one in three and every frame. ``pln_ready`` runs in patterns of
random length: always high, half, mostly high, mostly low, held low for up
to 700 cycles, and toggling in every cycle. Resets start at random in
mid-traffic: ``rst`` alone, ``ready_rst`` alone, both together, and as the
reset pin gives them (``ready_rst`` one cycle ahead at both ends). In the
first cycle after each reset ``pln_ready`` is high and an issue is made
where the frame allows one, or a result in flight is brought forward to
that cycle.

Each cycle before the rising edge the bench compares ``pln_valid``,
``pln_external``, the two credits and ``beats_busy`` in four states, and
``pln_data`` where release 1.2.1's ``pln_valid`` is 1. An unknown value on
any compared output fails the run as a mismatch does. It prints ``LOCKSTEP
PASS`` only with no mismatch, no unknown, and each of these seen: transfers
and stalls in more than a tenth of the cycles, a stall of 300 cycles or
more, transfers while ``pln_ready`` toggles, a full output fifo, no credit
left, a first beat held at the head of the fifo for its release for each
hold from 1 to 4, and every kind of reset, in a stall and followed by an
issue or result in its first cycle.

Results of ``make port-lockstep``:

.. list-table::
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
   * - cycles
     - 2,000,000
     - 2,000,000
     - 2,000,000
   * - transfers
     - 458,836
     - 457,126
     - 469,789
   * - stalled cycles with a beat
     - 1,037,710
     - 1,045,286
     - 1,021,180
   * - mismatches, unknown outputs
     - 0, 0
     - 0, 0
     - 0, 0
   * - longest stall (cycles)
     - 1,503
     - 2,196
     - 2,103
   * - transfers while ``pln_ready`` toggled
     - 91,799
     - 91,831
     - 93,510
   * - cycles with the output fifo full
     - 829,479
     - 840,576
     - 812,597
   * - cycles with no credit
     - 194,123
     - 201,576
     - 178,192
   * - first beats held for their release, hold 1 / 2 / 3 / 4
     - 6,001 / 7,383 / 8,691 / 9,306
     - 5,786 / 6,951 / 8,375 / 8,845
     - 6,203 / 7,389 / 8,618 / 9,253
   * - resets: ``rst`` alone / ``ready_rst`` alone / both / from the pin
     - 335 / 339 / 297 / 330
     - 343 / 300 / 332 / 300
     - 353 / 313 / 353 / 316
   * - of them in a stall
     - 168 / 162 / 154 / 183
     - 182 / 155 / 177 / 151
     - 174 / 169 / 182 / 166
   * - issue or result in the first cycle after the reset
     - 335 / 175 / 297 / 330
     - 343 / 151 / 332 / 300
     - 353 / 156 / 353 / 316
   * - cycles with ``pln_data`` different while ``pln_valid`` is 0
     - 22,842
     - 22,279
     - 23,710

After ``ready_rst`` alone the scheduler's frame is not reset, so about half
of those resets end at a frame phase without an issue and with no result
due. ``pln_valid`` is 0 in the first cycle after any reset in both ports,
so no beat can be transferred at the port in that cycle.

Planted faults
--------------

Each fault is a patch of a copy of ``rtl/plane_buffer.sv``. ``make
port-faults`` stops if a patch does not apply or leaves the file as it was,
and counts a fault as caught only when the lockstep fails with mismatches
or unknown outputs, not on a build error or a time-out. The proof column
comes from ``make port-proof PORT_PROOF_RTL=<patched copy>`` for each
patch.

.. list-table::
   :header-rows: 1

   * - Fault
     - Lockstep, seed 1: mismatches (first cycle)
     - Proof
   * - ``next_data_without_arriving``: next-beat data gate without the
       term of a beat arriving in an empty fifo
     - 314,824 (cycle 14, ``pln_data``)
     - FAIL at step 8, ``pln_data``
   * - ``started_count_lost``: count of started triangles never advanced
     - 806,121 (cycle 37, ``pln_valid``)
     - FAIL at step 8, started count
   * - ``valid_on_gated_clock``: valid and external bits on the next-beat
       data gate's clock
     - 1,016,490 (cycle 14, ``pln_valid``)
     - FAIL at step 10, ``pln_valid``, ``pln_external``, ``beats_busy``
   * - ``select_copy_refill_only``: select copy 5 without its
       ``pln_ready`` register
     - 1,126,470 (cycle 25, ``pln_data``)
     - FAIL at step 10, ``pln_data``
   * - ``held_data_from_fifo_head``: held register loaded from the fifo
       head instead of the port
     - 1,013,550 (cycle 15, ``pln_data``)
     - FAIL at step 10, ``pln_data``
   * - ``taken_without_select``: read pointer advanced on a loaded beat
       that the port did not choose
     - 1,099,821 (cycle 25, ``pln_valid``)
     - FAIL at step 10, read pointer

``port faults: 0 of 6 missed``. A held register loaded whenever the port
chooses the next-beat register, without ``next_shown``, is not a fault: it
passed the lockstep and the proof shows it equal at the pins (mutant
``held_data_load_without_next_shown`` below). It only loads the held
register in more cycles.

Mutants
-------

``tests/port/port_mutants.py`` holds one mutant for each operator,
condition, constant and register of the lines that ``grade/rtl.patch`` adds
to the plane buffer: inverted conditions, registers stuck at 0 or 1, lost
reset terms, swapped multiplexer arms and changed constants. It refuses a
mutant whose edited line the patch did not add. Each mutant runs through
``make port-lockstep``. One that passes goes to ``make port-proof``, and
only a PASS there counts it as shown equal at the pins. The results are in
``build/port/mutants.csv``.

``caught 30 of 38; 8 survived, 8 of them shown equal at the pins by the
proof`` (588 s). The caught mutants failed with 2,617 to 6,000,006
mismatches over the three seeds. The fewest came from the lost ``ready_rst``
reset of ``next_external_shown`` (2,617) and of ``next_shown`` (5,227) and
from ``refill`` without ``rst`` (2,749), which only a reset in mid-traffic
shows.

.. list-table:: Survivors, each proved equal at the pins
   :header-rows: 1

   * - Mutant
     - Why nothing changes at the pins
   * - ``copies_8``
     - 8 select copies of 32 data bits choose exactly as 16 copies of 16
   * - ``held_valid_stuck_1``
     - ``held_valid`` is shown only while the select registers choose the
       held register, which needs ``pln_valid`` 1 in the cycle before
   * - ``next_data_load_without_rst``
     - the next-beat data register is loaded before any beat that it shows,
       by a beat arriving in an empty fifo or by the head advancing
   * - ``next_data_gate_always_open``
     - loaded in every cycle, the next-beat data register holds the same
       beat in every cycle in which the port can show it, as in the
       ungated trial port
   * - ``held_data_load_without_next_shown``
     - the extra loads come in cycles with ``pln_valid`` 0, and the next
       cycle chooses the next-beat register, so the value is replaced
       before it is shown
   * - ``held_data_load_without_choose``
     - while the held register is chosen, every slice of ``pln_data`` is
       the held register, so a load takes its own value
   * - ``held_data_load_without_rst``
     - after a reset the held register is first shown after a cycle with
       ``pln_valid`` 1 from the next-beat register, which loaded it
   * - ``held_data_from_next_register``
     - the held register loads only while the next-beat register is
       chosen in every slice, so ``pln_data`` then equals it

Each survivor changes only how the select copies split the data, when a
gated data register loads, or a value that is never shown, so at most
``pln_data`` changes while ``pln_valid`` is 0. No pin comparison can catch
such a mutant, so none got a further test. Five of them change the clock
activity of the wide data registers, and that they load only as the grade
intends (power) is not checked here.

Sequential proof
----------------

``tests/port/port_miter.sv`` instantiates both plane buffers on shared
inputs. For the proof each ``sram_64x256`` is replaced by
``tests/port/sram_64x256_free.sv``, whose read data is left undriven and
made a free input in every step, and the miter assumes that each memory's
read data is the same on both sides. That is sound because the miter also
asserts that the two sides' memory pins (``chip_enable``,
``write_enable``, ``address``, ``write_data``) are equal in every cycle,
so both real memories would return the same data. The clock gates keep
their latch model, so the proof runs with SymbiYosys' ``multiclock on``:
``tests/port/port_proof.v`` toggles ``clk`` in every solver step and holds
the inputs from the step in which ``clk`` rises to the next, so one clock
cycle takes two steps. Both sides start with the logic that the grade left
as it was in the same state and are reset by ``rst`` and ``ready_rst`` in
the first cycle. After that every input is free in every cycle, including
both resets.

Before each rising edge the miter asserts the outputs as stated above
(``pln_data`` only while ``pln_valid`` is 1), the memory pins, and the
equality of the unchanged logic's state and of release 1.2.1's read
pointer and count of started triangles with the grade's, which the grade
completes from the select registers. Induction needed four helper invariants, proved with
the rest: the fifo holds at most three beats with the one in flight, its
pointers never take code 3, they never pass each other, and while the
head stays in place and the fifo is not empty the next-beat data register
holds the head's data.

.. code-block:: text

   port proof: engine_0 (smtbmc yices) returned pass for basecase
   port proof: engine_0 (smtbmc yices) returned pass for induction
   port proof: successful proof by k-induction.
   PORT PROOF PASS in 46 s

The target runs k-induction with yices at depth 12 steps (6 cycles). It
also closed at depth 4, 6 and 8 (40 to 48 s, runs with a copy of the
``.sby`` file). Without the helper invariant on the next-beat data the
induction does not close, and the target reports ``PORT PROOF UNDECIDED:
the induction did not close`` and fails. PDR (``abc pdr``, task ``pdr`` of
the same file), tried on an earlier version of the miter without the
helper invariants, had not decided after 15 minutes and was stopped. The target fails on a
counterexample, on an induction that does not close, on an error and after
``PORT_PROOF_TIME_LIMIT_S`` (600 s, shown with 10 s: ``PORT PROOF
UNDECIDED: time-out after 10 s``).

The planted faults show that the assumptions leave real traffic: every
one fails the proof with a counterexample of 8 or 10 steps, in 23 to 45 s.

Checks of the checks
--------------------

``make port-lockstep`` failed with ``SIM_TIME_LIMIT_S=2`` and 100,000,000
cycles (``seed1.log: time-out after 2 s``) and with a truncated copy of the
plane buffer (``the simulator exited with 1``). A run that ends without
``LOCKSTEP PASS`` fails the same check.

What was not checked
--------------------

- Multiplier counts other than eight. The plane buffer takes the interval
  from its ``MULTIPLIERS`` parameter, and both checks run at the default.
- ``scan_en`` high: both checks tie it to 0, so the shift mode's clocking of
  every gate is not compared.
- Gate-level behaviour, timing and glitches of the clock gates' latches.
  The proof is two-state, and the lockstep's four-state comparison starts
  at the first edge of the first reset.
- The lockstep drives only traffic that the scheduler and the array can
  make (writes at least one interval apart, holds below the interval,
  credits kept). The proof leaves the inputs free after the first reset.
- The proof starts from a common state of the unchanged logic and a reset
  in the first cycle. It does not show the two ports equal from arbitrary
  power-up states before any reset.
- Clock activity of the gated data registers (see Mutants).

The specification's section Plane buffer and output still describes
release 1.2.1's single port register and clock gate, and the interface
manual says that every output comes straight from a flip-flop, which the
grade's multiplexer at the port no longer meets. These checks take the pin
behaviour of the interface manual as their reference.

Commands
--------

.. code-block:: text

   make port-lockstep                 # PORT_LOCKSTEP_SEEDS, PORT_LOCKSTEP_CYCLES, PORT_LOCKSTEP_RTL
   make port-faults
   make port-mutants                  # needs port.mk for the proof of survivors
   make port-proof                    # port.mk; PORT_PROOF_RTL, PORT_PROOF_TIME_LIMIT_S
   make port-proof PORT_PROOF_RTL=build/port/faults/NAME/rtl/plane_buffer.sv \
       PORT_PROOF_WORK=build/port/faults/NAME/proof
