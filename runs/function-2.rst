Run function-2: function checks of the gated RTL
================================================

Mutant 104
----------

The mutation check of the gated RTL
(``signoff run signoff/triangle_setup.toml --only design,bench,coverage,mutants``)
left one survivor in control logic::

   note: survivor 104 (control): rtl/ring_node.sv:179: u_reset_control.ring_rst stuck at 0 in 'complete | ring_rst', in the logic of u_ring_node.u_clock_gate_snapshot.enable

With this change the snapshot's clock gate stays closed during a ring reset,
so the snapshot keeps the counts of the last round. The interface manual
says that a ring reset alone clears the snapshot and that counters read 0
until the first round after the reset ends. The testbench never reads a
counter in that window. The unit testbench ``ring_snapshot_tb`` now drives
one ring node with a different count in each of the six counters and then,
twelve times, applies a ring reset alone and reads two counters as the
first packets after it, followed by all six once the next handshake has
completed. Each read is marked as served before or after that handshake,
and the bench fails if a counter is never read inside the window. The
window lasted 6 ring clock cycles after every reset, which leaves room for
two reads.

.. list-table::
   :header-rows: 1

   * - RTL
     - Reads in the window
     - Wrong reads
     - Result
   * - ``rtl/``
     - 24
     - 0
     - BENCH PASS
   * - a copy with ``| ring_rst`` taken out of the snapshot gate's enable
     - 24
     - 24
     - BENCH FAIL

The mutant's reads returned the counts of the last round (for example
``counter 04 ... read 6, expected 0``). Both runs gave the same verdicts in
the simulator as in Verilator. With the reads moved 8 cycles later, the
bench fails on its window check (no counter read inside the window), so it
cannot pass without reading in the window. A bench fault was fixed on the
way, because the first version stopped waiting for replies one cycle before
its last read was served.

The bench runs in ``make ci-units``, not in sign-off, whose mutation check
runs only benches of the top. Sign-off will therefore still report mutant
104 as a survivor, although its bars are met (19 of 20 in control logic).

Mutants 2 and 14
----------------

The other two survivors of the same run change no port, only the clock
edges that the gates let through::

   note: survivor 2 (all): rtl/multiply_add_array.sv:61: u_multiply_add_array.active_count[1] inverted in 'active_count != '0', in the logic of u_multiply_add_array.active_count (Yosys's $reduce_bool, pin A, bit 1 of 6)
   note: survivor 14 (all): rtl/clock_gate.sv:8: u_multiply_add_array.u_operand_store.gate[0].used.u_clock_gate.test_enable inverted at pin SE of u_multiply_add_array.u_operand_crossbar.unit_port[4].u_clock_gate_operand.u_cell

With mutant 2 the count behind ``pipeline_active`` wraps from 0 and keeps
the arithmetic clocked, and with mutant 14 one crossbar gate passes every
edge. The sign-off testbench judges ports alone, so it cannot see either.
The gating testbench (``make gating-bench``) watches every clock gate of
the arithmetic and ``pipeline_active`` during idle gaps. Each mutant was
written into a copy of ``rtl/`` and run with it
(``RTL=build/mutants-gating/mN tests/gating/run.sh``):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result of ``gating_tb``
   * - 2
     - BENCH FAIL, 6,481 errors, first: ``pipeline_active is high 66
       cycles after the last beat left, with no command pending``
   * - 14
     - BENCH FAIL, 40 errors, first: ``burst 0: the arithmetic's gated
       clocks rose 120 times while idle, first at
       ...u_operand_crossbar.unit_port[4].u_clock_gate_operand.u_cell``

Sign-off's mutation check counts only testbenches of the top level without
probes inside it, so it still lists all three as survivors, within its bars
(28 of 30 and 19 of 20).
