RTL freeze
==========

Release 1.2.1 changes the RTL under the freeze for a change request on the
register map: software must learn from the ring when the engine has
drained, without comparing six counters with what it sent. STATUS gains
bit 1 (BUSY), taken into the counter snapshot, and the metal revision rises
to 1 (REVISION 0x1201). The change is made in metal alone on release 1.2's
base layers, from spare cells (``eco/status-busy``, ECO guide), so the base
layers stay frozen.

``rtl/`` and ``tb/`` describe release 1.2.1, as the changed silicon
behaves. The base layout is still built from release 1.2's RTL: ``make
base-source`` writes it to ``build/base/source`` by taking the change's
patches (``eco/status-busy/rtl.patch`` and ``tb.patch``) back out of
``rtl/`` and ``tb/``, synthesis and layout start from there, and ``make
signoff`` checks that the base's final DEF equals the one that run
release-1.2 wrote. The ECO stage then applies the same patches to that copy
and fails unless the result equals ``rtl/`` and ``tb/``. The RTL of the
base is therefore the RTL of commit e021ad8, where it was frozen.

Release 1.2 lifts the freeze of commit f68e7a0. The block has no spare
cells and no register that tells one metal revision from another, and a
fix made later in metal alone needs both: spare gates and flip-flops in
the base layers to take the new logic, and a revision that the metal can
change so that software can tell the fixed die apart. The RTL gains the
read-only REVISION register at ring address 0x0A (interface manual,
section Registers), whose 16 bits each come from one of a pair of tie
cells (``rtl/revision.sv``). The spare cells are added by the flow after
synthesis, so the RTL holds no spare. Nothing else in the RTL changes.
The RTL is frozen again at commit e021ad8, which adds REVISION, now that
the base layers of release 1.2 are done: run signoff-12 signed off the
layout of this RTL with the spare cells in (``runs/release-1.2.rst``).
The function, ports, clocks and schedule are those of release 1.1. A
later fix is a metal-only ECO with its patches under ``eco/``, as the ECO
guide says, and raises the metal revision.

The RTL is frozen at the state of ``rtl/`` in commit f68e7a0, which adds the
clock gating of release 1.1. From here on an RTL change needs a reason from
a report, a review or a failing test, and it is made as an ECO: the frozen
RTL and scripts stay as they are, and the change is a patch under ``eco/``
that the build applies to a copy.

The freeze of release 1.0, at commit f39c2ad, was lifted for the power
figures of its sign-off. In the workload run the six memories drew
18.27 mW of the 67.25 mW at their clock pins, since no memory clock was
gated, and of the 10,391 flip-flops that synthesis kept, 8,317 had no
enable and 2,074 loaded through a multiplexer that fed their own output
back. Release 1.1 has the same function, ports, outline, clock and schedule
(one triangle every 5 cycles at eight multipliers, a latency of 56 cycles,
no stall in the arithmetic) and reaches its power by clock gating alone
(specification, section Clock gating). A clock gate in each memory wrapper
passes the clock only in cycles that read or write the memory. 26 gates
take the place of the enable multiplexers of 1,880 flip-flops in groups of
8 or more, and 29 clock the arithmetic only while a triangle is in flight,
by ``pipeline_active``, which with its count adds 7 flip-flops. The
reference model did not change.

The freeze rests on these results for the RTL of f68e7a0 at eight
multipliers:

* every unit testbench passes (``tests/unit/run.sh`` for each list in
  ``tests/unit``);
* the testbench's twelve runs pass at 5 cycles per triangle and a latency
  of 56 cycles, with 100% of lines and branches covered and 28 of 30
  mutants caught over all modules and 19 of 20 in control logic
  (``signoff run --only design,bench,coverage,mutants``);
* synthesis gives 41,974 standard cells and 6,332 um2 of standard cell
  area, against 44,750 and 6,584 um2 for release 1.0, with 10,398
  flip-flops and 67 clock gates, and the synthesized netlist is proved
  equal to the RTL (``make synth equivalence``, exit 0);
* with the window of ``pipeline_active`` cut by one cycle at its start or
  at its end, the array's unit testbench (with gaps between issues) fails
  at six and at eight multipliers, and with multiplier 4's operand
  registers held in a phase in which it has an operation it fails at
  eight, so the window and the table of unused slots leave out no edge
  that the schedule needs.

Two of the three surviving mutants only add clock edges, so neither
changes a port: the count behind ``pipeline_active`` stopping at 2 or
wrapping from 0 (mutant 2), and the test enable of one crossbar gate
inverted (mutant 14). The third (mutant 104) leaves the counter snapshot
uncleared by a ring reset alone. The testbench reads no counter between
such a reset and the first handshake after it, where the interface manual
says that counters read 0, so that read needs a test of its own.

The layout of this RTL, the equivalence of its placed netlist and its
sign-off came afterwards, in runs gating-2 and signoff-11
(``runs/release-1.1.rst``).

The first freeze, at commit d9c1dda, was lifted once. The second reading of
the plan (design review, row 9) found that the edge planes kept the sign of
the determinant, which changes what the rasterizer receives for half of all
triangles. That is a change of function at the plane port rather than a
repair of a routed layout, and the flow rebuilds the layout from the RTL in
about ten minutes, so the fix went into the RTL and every result was made
again from it (run signoff-5). The change adds one flip-flop and nine
exclusive-OR gates on the plane buffer's write data, and the outline stayed
the same.

The freeze of release 1.0 rested on these results for its RTL at eight
multipliers:

* the testbench's twelve runs pass, with 100% of lines and branches
  covered and 28 of 30 mutants caught over all modules and 20 of 20 in
  control logic (runs signoff-5 to signoff-7);
* the synthesized and placed netlists are proved equal to the RTL (``make
  equivalence`` and ``make equivalence-place``, exit 0);
* the routed layout passes sign-off in both modes (runs signoff-5 to
  signoff-7, ``runs/signoff-5.rst``).

The first freeze rested on the same checks for the RTL of d9c1dda (runs
function-1, signoff-2 and signoff-3).

The outline that the 52% starting utilization gives, as measured by the
sign-off placement check of run signoff-3 and unchanged in run signoff-7:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 218.21
     - 137.16
     - 29,930
   * - Core
     - 216.05
     - 135.00
     - 29,167

The RTL changes that the runs called for before the freeze were the
defined value of the plane buffer's unused index (for equivalence without
allowances), the reset of ``pln_external`` (from the four-state reset
check) and the default of eight multipliers (from the cell count).
