Runs release-2.0a, release-2.0 and release-1.2.1c: release 2.0 at 833 ps, and release 1.2.1 rebuilt
=====================================================================================================

Release 2.0 is the engine at 833 ps (1.20 GHz at SS, 0.63 V, 100 C),
signed off as level ``triangle_setup_1200`` in release 1.2's outline with
the same ports, pin sides and order, and power grid. Its RTL is release
1.2.1's with ``grade/rtl.patch`` (the two-register plane port and REVISION
0x2000); its flow is the committed flow with its defaults (synthesis
counting the derate at 0.10, the output budgets restated as sign-off times
them, the port register strip at the east edge and the routed timing
repair). The runs below were made on one machine with 15 cores, each in a
clean clone with an empty build folder, with the flow at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
     - Time
   * - release-2.0a
     - 86eda47
     - ``make signoff SIGNOFF_CORES=7``
     - SIGNOFF FAIL: crossings, on one crossing with no entry (below); the
       other 27 checks passed, record 20 of 20; the project's own checks
       passed
     - 4,693 s (exit 2 from the sign-off step), beside release-1.2.1c and a CI rehearsal
   * - release-2.0
     - fec02e2
     - ``make signoff SIGNOFF_CORES=8``
     - SIGNOFF PASS with ``--release``: 28 checks passed, record 20 of 20;
       lock, frozen, antenna, rebuilt, levels and faults N/A; every own
       check of ``make signoff`` passed; exit 0
     - 4,514 s, the first 45 minutes beside release-1.2.1c
   * - release-1.2.1c
     - 86eda47
     - ``make signoff-1.2.1 SIGNOFF_CORES=7``
     - exit 0: base DEF equal to release 1.2's, SIGNOFF PASS with the release bars (29 passed, record 20 of 20), the project's own checks passed
     - 5,963 s, beside release-2.0a and the CI rehearsal
   * - ci-2.0a
     - 86eda47
     - ``.ci/run`` with an empty HOME
     - exit 0
     - 2,706 s, beside the two release runs
   * - ci-2.0b
     - db93fbf
     - ``.ci/run`` with an empty HOME
     - exit 0
     - 2,733 s, alone

The crossing of STATUS bit 1
----------------------------

Release-2.0a failed one check:

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_node.busy_hold (clk) to u_ring_node.snapshot_busy (ring_clk).

Release 1.2.1 built STATUS bit 1 in metal and listed its crossing in the
change's sign-off configuration, under the spare flip-flop's name. The
grade's RTL carries the bit as ``busy_hold``, loaded with ``counter_hold``
on the same gated core clock and copied into ``snapshot_busy`` under the
synchronized acknowledge, so its crossing is the counter words' scheme.
The grade's configuration lacked the entry, because the record run
signoff-14 ended before its crossings check and the trials ran the slack
check alone. Commit fec02e2 lists it (``qualified``); ``signoff run
--only crossings`` on release-2.0a's layout then passed 8 of 8, and the
design is unchanged.

Results of release 2.0
----------------------

The layout of release-2.0 is release-2.0a's: the synthesized netlist, the
final DEF and the routed netlist are equal byte for byte, and the GDS,
which carries its write dates, differs in 1,650 bytes. Its
figures, from sign-off's report and the project's own checks of the same
run:

.. list-table::
   :header-rows: 1

   * - Target
     - Bar
     - Release 2.0
   * - core clock, ``func``, SS, 28 ps uncertainty, 5% OCV
     - 833 ps
     - setup +18.7 ps at SS (``ready_taken[10]`` to ``pln_data[164]``),
       +66.3 at TT, +95.1 at FF; shift +741.9 at SS
   * - setup at SS before the last ECO
     - +10 ps
     - +17.8 ps (release-noeco, the same flow with ``ROUTE_ECO=0``, which
       equals the release layout up to global route); the routed timing
       repair added 56 cells, moved 3 and rerouted 124 nets
   * - hold, 8 ps uncertainty, func and shift
     - met at SS and FF
     - +7.4 ps at SS, +6.6 at FF (``pln_ready``), +6.5 at TT; between the
       clocks in shift at FF +34.8 (``clk`` to ``ring_clk``) and +51.0
   * - port budgets
     - vertex 425, command 377, plane 613 ps, ring 2 ns
     - sdc 23 of 23; plane outputs +18.7 ps, ``pln_ready`` +22.9 ps at SS
       (``scripts/port_slack.py``, integration notes)
   * - throughput, latency, beats
     - 40 slots, 56 cycles, 3 beats
     - 5 cycles x 8 multipliers, 56 cycles (bench at ``+period_ns=0.833``)
   * - REVISION
     - 0x2000
     - 0x2000 from the RTL, bench define ``16'h2000`` (bench 16 of 16)
   * - power, TT, the bench's workload
     - at most 62.2 mW
     - 55.01 mW (``make power-budget`` PASS)
   * - static IR drop, bumps 50 um apart, 3 mW per memory
     - at most 3% a rail
     - VSS 1.20% (8.4 mV), VDD 1.15% (8.0 mV), both at the command
       queue's memory
   * - standard-cell area without spares
     - at most 8,300 um2
     - 8,127.6 um2 (``make cell-report``), 8,235.3 with spares
   * - hold cells
     - at most 3,000
     - 2,633
   * - Vt mix
     - SLVT at most 35% of cells
     - SLVT 17.9%, LVT 19.7%, RVT 62.3%
   * - spare cells
     - 1.0 to 1.5%, every cell within 20 um
     - 48 groups, 864 cells, 107.8 um2 (1.33%), farthest cell 15.8 um
   * - outline
     - die 218.214 x 137.160 um, macros, pins, grid as the 943 ps part
     - die 29,930.2 um2 (aspect 1.591), core 216.054 x 135.000 um; floorplan
       check PASS (starting utilization 53.0%, in 52 to 54); views check
       PASS
   * - scan
     - 16 chains, every new flip-flop, shift simulated
     - 6 chains of 669 and 10 of 668 (10,694 flip-flops), chain 15 with its
       171 ``ring_clk`` flip-flops after a lockup latch behind flip-flop
       497; the 96 spare flip-flops on none; SCAN SHIFT PASS
   * - four-state reset
     - clean
     - RESET XCHECK PASS on the synthesized and the routed netlist
   * - cloning
     - a record; equivalence after cloning
     - none cloned: 67 registers considered, sign-off slack 49.8 ps at worst
       (``runs/clone_registers_1200.csv``); the cloning trial (60 ps guard
       band) cloned 53 and its netlist proved equal to the RTL (exit 0),
       with all 10,747 scan flip-flops on chains of 671 and 672
   * - REVISION in metal
     - every bit flippable
     - ``make revision-flip``: 16 bits swapped, proof exit 0
   * - function
     - bench 12 runs, gatesim, coverage 90%, mutants 26/30 and 14/20
     - bench 16 of 16, gatesim 24 of 24, lines 619 of 619 and branches
       239 of 239, mutants 28 of 30 and 20 of 20
   * - plane port against release 1.2.1's
     - equal at the pins
     - lockstep 3 x 2,000,000 cycles with 0 mismatches; 6 of 6 planted
       faults caught; k-induction proof PASS
   * - DRC, LVS, routing
     - clean, signals on M1 to M7
     - drc 0 violations on 62 of 308 windows; lvs 7 of 7; no router
       violation, no wire on M8 or M9

Power
-----

Sign-off's 55.01 mW at TT on the workload (6,079.8 ns, 334.4 nJ) is
23.41 mW internal, 12.71 mW switching, 0.89 mW leakage and the limits'
18.00 mW for the memories' accesses. ``make power-breakdown`` on the same
run gives, by kind:

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - memories, the limits' 3 mW each
     - 18.00
     - 32.7%
   * - memories, clock pins (their view)
     - 6.29
     - 11.4%
   * - memories, other pins and leakage
     - 1.17
     - 2.1%
   * - flip-flops and latches
     - 11.95
     - 21.7%
   * - clock tree buffers and inverters
     - 4.25
     - 7.7%
   * - clock gates
     - 0.14
     - 0.3%
   * - hold cells
     - 0.42
     - 0.8%
   * - other logic
     - 12.78
     - 23.2%

By unit, the plane buffer draws 14.85 mW (9.00 of it the three memories'
fixed share), the vertex store 10.58, the command queue 4.28, the operand
crossbar 3.93, the reciprocal 2.83, the operand store 2.58, the eight
multipliers 0.92 to 1.17 each and the six adders 0.23 to 0.58 each. The
clock, all of it, is 16.94 mW (30.8%).

The plane port's share, summed from sign-off's ``power/instances.tsv``
over the port's instances: the next-beat and held data registers (512)
draw 0.74 mW, the 34 select registers 0.11 mW, and with the six other
port registers and the two port clock gates 0.87 mW in all (554 cells).
The 258 cells that drive the ``pln_`` output buffers (the multiplexer)
draw 0.07 mW and the buffers 0.15 mW. The port therefore takes about
0.94 mW (1.7%) besides its output buffers, which the 943 ps part has too.
The sums were made with ``awk`` on the instance table and a trace of the
routed netlist from each ``pln_`` output to its buffer and the cell
behind it; neither is a committed script.

Survivors 2 and 14 on the grade's RTL
-------------------------------------

Sign-off's mutation check of release-2.0 drew the same two survivors as
release 1.2.1's (``rtl/multiply_add_array.sv:61``, ``active_count[1]``
inverted in ``active_count != '0``; and the test enable inverted at the
crossbar gate of unit port 4), and caught mutant 9 by run
``test=hazard,seed=6``. Each survivor was written by hand into a copy of
the grade's ``rtl/`` (``build/mutants-gating/m2`` and ``m14``) and run with
the gating testbench (``RTL=build/mutants-gating/mN OUT=build/gating-mN
tests/gating/run.sh``), in the working checkout at commit 7186456:

.. code-block:: text

   m2:  BENCH FAIL: 6481 errors, first: pipeline_active is high 66 cycles after the last beat left, with no command pending
   m14: BENCH FAIL: 40 errors, first: burst 0: the arithmetic's gated clocks rose 120 times while idle, first at gating_tb.dut.u_multiply_add_array.u_operand_crossbar.unit_port[4].u_clock_gate_operand.u_cell.

The unchanged copy passed. Sign-off counts only testbenches of the top
level without probes inside it, so both stay survivors in its count, above
its bars.

Release 1.2.1 rebuilt
---------------------

Release-1.2.1c (``make signoff-1.2.1`` in a clean clone) rebuilt the
943 ps part's base from release 1.2's RTL, reversed out of ``rtl/``
through ``grade/rtl.patch`` and the released change's patches, with
``RESTATE_OUTPUT_BUDGETS=0 ROUTE_ECO=0 PORT_REGISTER_DENSITY=0``:

.. code-block:: text

   base: .../build/base/flow/results/asap7/triangle_setup/base/6_final.def equals release 1.2's final DEF
   eco: the base with status-busy's patches equals release 1.2.1's sources

The change then applied as released (45 nets touched, 44 rerouted, 0
violations, no other net's wiring changed), the changed netlist proved
equal to the patched RTL (exit 0), the base-layer check passed (18 base
layers compared), and ``signoff run signoff/triangle_setup_eco.toml
--release`` gave SIGNOFF PASS: 29 checks passed, the record 20 of 20. The
own checks passed as in release 1.2.1: views, floorplan, clock report,
cloning trial and its equivalence, the base-layer self-test (10 cases),
scan shift, the four-state reset check on both netlists, the cloning
record (23 registers considered, none cloned, ``runs/clone_registers.csv``
unchanged), the revision flip proof, and the new paths and leaf latency.

Not run or not checked
----------------------

- lock is N/A in every clean clone, which has no locked folder beside it;
  ``signoff lock`` in the working checkout passed (14 locked files, 0
  pending rows off the locked list).
- DRC ran on 62 of the die's 308 windows, the draw of sign-off's default
  seed; 57,144 markers lay in the 13 rules that stock blocks also break.
- Power and IR drop are estimates: the memories have only a typical view
  and the limits' 3 mW each, and the activity has no glitches.
- The port's power share was summed by hand from the instance table, not
  by a committed script.
