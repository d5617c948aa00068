Runs grade-2.1a to release-2.1: release 2.1 of the 833 ps part
================================================================

Release 2.1 is the 833 ps part laid out again from RTL in which
``vtx_ready`` opens at the edge that ends a core reset. The fault it
mends: ``vtx_ready`` reloaded from the write buffers' room at the first
edge after the ready flops' reset, while the core reset empties those
buffers only at that same edge. After a reset pulse that spans one edge of
``clk`` with two vertices waiting in a write buffer, ``vtx_ready`` was 0 in
the first cycle out of reset and rose a cycle late, and every later cycle
ran with the frame phase set one cycle early. The flop now also loads 1
while ``rst`` is high. REVISION is 0x2100 (base revision 0x21), because
the base layers are new.

The runs below were made on one machine with 15 cores, the flow at 8
threads.

The unit test
-------------

``tests/unit/vertex_ready_tb`` drives a one-edge pulse of ``rst_n`` with
two vertices in the write buffer of bank 0, then the same pulse with the
buffers empty and a two-edge pulse with bank 0 full, and in each case
transfers a vertex in the first cycle out of reset and reads it back. On a
copy of the RTL with the old line (``vtx_ready <= &room;``) it fails:

.. code-block:: text

   ERROR at 33320 ps: one-edge pulse, bank 0 full: vtx_ready 0 in the first cycle out of reset (after e4, the third edge after rst_n rises), expected 1
   ERROR at 34153 ps: one-edge pulse, bank 0 full: no vertex transferred in the first cycle out of reset
   ERROR at 39984 ps: one-edge pulse, bank 0 full: slot 10 reads 00000000000000000000000000000000, expected d396754a0d08e38065a9449d8eb9f065

On the mended RTL it passes with three first-cycle transfers. The locked
top-level testbench has no such case: its core reset test does not pulse
the reset over one edge with a write buffer full.

Run grade-2.1a: the first layout
--------------------------------

``make views`` in the working checkout (commit cf7cf09's flow) synthesized
45,111 cells, which start at 52.9% of the core (floorplan check, 52% with
one point either way), and reached the views in 6 minutes 46 seconds.
Sign-off's slack check failed on the plane port's ready input:

.. code-block:: text

   fail setup/func/SS: -0.000336 ns (at least 0), pln_ready to u_plane_buffer.ready_taken[9]$_DFF_P_/D; 2 of 22560 endpoints miss, by 0.00063 ns in all

The routed timing repair had read the layout as follows (route step log):

.. code-block:: text

   route eco: before, slow: setup 12.5, hold 20.4
   route eco: before, fast: setup 92.4, hold 7.8
   route eco: after, slow: setup 0.4, hold 26.3
   route eco: after, fast: setup 88.7, hold 10.9
   route eco: 12 cells added, 1 resized (0 to another outline), 0 moved, 24 nets rerouted, 17 s

``pln_ready`` passes three hold buffers before its input buffer, which
feeds the 17 ``ready_taken`` registers. It had 7.8 ps of hold at FF against
the stage's 10 ps margin, so the hold repair swapped the last buffer,
``hold5341``, from SLVT to RVT (BUFx2, 19 to 30 ps at SS). The hold repair
kept setup at zero in the stage's own timing, which reads this path 0.7 ps
better than sign-off, so sign-off missed by 0.3 ps.

Run grade-2.1b: the hold repair keeps the setup margin
------------------------------------------------------

Commit a561deb gives the hold repair the setup repair's margin
(``ROUTE_ECO_SETUP_MARGIN``, 5 ps). The route step and those after it ran
again on the same global route:

.. code-block:: text

   route eco: after, slow: setup 12.5, hold 20.4
   route eco: after, fast: setup 92.4, hold 7.8
   route eco: 12 cells added, 0 resized (0 to another outline), 0 moved, 24 nets rerouted, 17 s

``signoff run --only slack,electrical`` on it passed: setup +11.7 ps at SS
(``pln_ready`` to ``ready_taken[9]``, ``hold5341`` still SLVT) and hold
+8.2 ps (``pln_ready`` to ``ready_taken[7]`` at FF). Hold on ``pln_ready``
thus stays under the flow's own 10 ps margin, and above the 8 ps
uncertainty that sign-off adds.

.. list-table:: Worst slack at sign-off, ps
   :header-rows: 1

   * - Check
     - grade-2.1a
     - grade-2.1b
     - release 2.0
   * - Setup at SS, func
     - -0.3 (``pln_ready``)
     - +11.7 (``pln_ready``)
     - +18.7 (``pln_data[164]``)
   * - Hold, func
     - +11.4 at FF
     - +8.2 at FF
     - +6.5 at TT

Run record-2.1: the record, and a register clone
------------------------------------------------

``make record`` on grade-2.1b's layout rewrote the grade's rows of
``runs/signoff.csv`` (commit 3f01b2f): power 53.87 mW at TT against
55.01, cell area 8,090.1 um2 against 8,235.3, both more than the record
check's 2% from release 2.0. The run failed one check:

.. code-block:: text

   fail registers: 16 of 10701 registers' next states differ from the RTL: u_multiply_add_array.u_reciprocal.stage3_low[14], ... and 11 more
   note: 2 registers of the final netlist have no partner: scan_lockup, u_multiply_add_array.u_reciprocal.stage2_fraction[5]$_DFF_P__clone1

The cloning stage after placement copied one register, the reciprocal's
``stage2_fraction[5]`` (fanout 23, slack +4.0 ps before and +20.2 ps after
cloning at placement), where release 2.0's layout cloned none. The rtl
check paired no register of the RTL with the copy. Commit 6632778 lists
the register under ``[[retimed]]`` in the grade's configuration, so that
the 16 registers it feeds rest on the check's random runs, while the
equiv check proves the final netlist equal to the synthesized one (it
passed in record-2.1). ``signoff run --only rtl`` on the same layout then
passed, with 628 of 33,484 compare points resting on random cycles.

The clone also stopped the proof that metal can flip every REVISION bit:
on the placed netlist in CI rehearsal ci-2.1a (commit 395a39d) it ended
undecided (exit 2) with registers that had no partner. The proof now folds
clones into their originals first, as the first job of ``make
equivalence-place`` does, and proved the routed netlist (exit 0).

Run release-2.1
---------------

``make signoff`` in a clean clone of commit 3f01b2f, with an empty build
folder, took 5,757 s beside the 943 ps part's release run and a CI
rehearsal. Its synthesized netlist, final DEF and routed netlist are byte
for byte those of grade-2.1b and record-2.1 in the working checkout
(md5 of the final DEF d8dce88d361123f990dabe322c1eb895), so the figures
that the integration notes take from the working checkout's clock report,
scan shift and port slack table are this run's as well. The port slack
table written from this run's sign-off equals the one written from
record-2.1's.

.. code-block:: text

   figures: ... synth_cells=45111 ... cell_area_um2=8090.1 wire_length_um=4.096e+05 power_mw=53.865 period_ns=0.833 setup_slack_ns=0.011652 hold_slack_ns=0.008202 ...
   SIGNOFF PASS triangle_setup_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check of ``make signoff`` passed: the views check, the floorplan
check (52.9%), the clock report, the cloning trial (78 clones) and its
two-job equivalence, the spare report (864 cells, 1.35%, farthest cell
15.9 um), the scan shift through 16 chains of 668 and 669, the four-state
reset check on the synthesized and routed netlists, the cloning record
(100 registers considered, 1 cloned, sign-off slack +25.9 ps at worst),
the revision flip proof (exit 0, one clone folded), the cell report
(7,982.3 um2 without spares, 1,830 hold cells, SLVT 14.0%), the power
budget (53.87 mW against 62.2), and the plane port's lockstep, planted
faults and proof.

.. list-table:: Release 2.0 and release 2.1
   :header-rows: 1

   * - Figure
     - release-2.0
     - release-2.1
   * - Setup at SS / TT / FF, func (ps)
     - +18.7 / +66.3 / +95.1
     - +11.7 / +64.7 / +89.7
   * - Hold, worst (ps)
     - +6.5 (TT)
     - +8.2 (FF)
   * - Power at TT (mW)
     - 55.01
     - 53.87
   * - Cell area without spares (um2)
     - 8,127.6
     - 7,982.3
   * - Hold cells
     - 2,633
     - 1,830
   * - SLVT share of cells
     - 17.9%
     - 14.0%
   * - IR drop, VSS
     - 1.20%
     - 1.21%
   * - Registers cloned
     - 0 of 67 considered
     - 1 of 100 considered
   * - Mutants, all / control
     - 28 of 30 / 20 of 20
     - 27 of 30 / 20 of 20

The mutation check drew a third survivor, mutant 5, which inverts the
sign of an infinite sum in adder 5 (``rtl/fp_add.sv``, the register
``stage1_infinite_sign``). A copy of ``rtl/`` with that register's next
value inverted in the adder fails ``arith_tb`` with 200 mismatches on sums
with an infinite operand (``00000000 + 7f800000 gave ff800000``), and the
unchanged copy passes. Whether the inversion in adder 5 alone can reach an
output of the engine, or only triangles that are culled as non-finite, was
not examined. Mutants 2 and 14 survive as in release 2.0.

CI rehearsals
-------------

``.ci/run`` in a clean clone with an empty home folder:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time
   * - ci-2.1a
     - 395a39d
     - failed in ``ci-layout``: the revision flip proof of the placed
       netlist ended undecided (exit 2) on the register clone
     - stopped after about 45 minutes, beside the record run and
       release-1.2.2a
   * - ci-2.1b
     - 475604d
     - exit 0: model tests, every unit testbench with vertex_ready_tb,
       the gating testbench, the plane port's lockstep, faults and proof,
       the grade's function checks (lock not applicable in a clone), its
       flow through placement with the floorplan check, the cloning
       trial, equivalence, the revision flip proof and the early
       sign-off, then the same of release 1.2.2
     - 3,989 s, beside release-2.1 and release-1.2.2b
