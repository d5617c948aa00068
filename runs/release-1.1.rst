Runs gating-1 to release-1.1: clock gating and release 1.1
==========================================================

Release 1.1 keeps the function, ports, outline, clock and schedule of
release 1.0 and lowers its power and cell area. The RTL gained 61 clock
gates (67 in all): one in front of each memory, 26 in place of the
enable multiplexers of register groups of 8 bits or more, and 29 that
clock the arithmetic only while a triangle is in flight
(``runs/rtl_freeze.rst``, specification section Clock gating). The layout
flow lets the tree builder balance the memory gates like any other gate,
orders the scan chains by clock leaf after the tree and repairs hold with
the kit's delay cells (``runs/scan_hold.rst``). Gating-1 to gating-3 were
trials, each in a copy of the working tree; signoff-11 wrote the record
(``make record``) and release-1.1 is the release sign-off from a clean
clone.

Clock tree trials on the first gated netlist
--------------------------------------------

The first netlist with gates (an RTL snapshot in ``build/trial1``) was
taken to the clock tree with the memory hooks of release 1.0 adapted: each
memory's gate detached before the tree and hung after it on the input net
of the nearest leaf driver, in place of release 1.0's memory driver. Two
things were wrong:

.. code-block:: text

   slow clk: memory u_plane_buffer.banks[0].u_bank.u_ram at 436.9 ps, +64.2 ps from the mean
   u_plane_buffer.u_port_gate.u_cell/ENA (ICGx4_ASAP7_75t_L) 1013.0 1032.2  -19.2 (VIOLATED)

Most flip-flops now sit behind gates, so the nearest free leaf was up to
102 um from a memory, and the memories came 26 to 64 ps after the
registers' mean at SS (release 1.0: 7.5 to 27.9). Letting the tree builder
take the memory gates as it takes the others put all six within 11 ps
before the mean (-4.5 to -10.9 ps at SS), cut the mean insertion delay
from 372.7 to 339.4 ps and the skew from 43.3 to 35.1 ps, so the hooks
now only check that each memory is behind a gate.

The port gate was clocked 185 ps before the mean, against 131 ps in
release 1.0, because the RTL had put a second gate for ``pln_data`` in
series behind it. That gate saved about 0.1 mW, so it was taken out, and
``pln_data`` stays on the port gate's clock.

Gating-1
--------

The RTL of 13:27 (without the series gate), with the scan ordering still
in progress, to sign-off's slack, clocks, electrical, power and placement
checks, all passed:

.. code-block:: text

   figures: cell_area_um2=7874 power_mw=50.256 setup_slack_ns=0.027887 hold_slack_ns=0.005907

Power met its target already, at the memories' clock pins (5.73 mW
against 17.11). ``make power-breakdown POWER_RUN=gating-1`` on its
sign-off folder split it so, against release 1.0:

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - Release 1.0
     - Gating-1
   * - memories, clock pins
     - 17.11
     - 5.73
   * - flip-flop clock pins
     - 8.47
     - 5.44
   * - clock tree buffers and inverters
     - 4.50
     - 3.61
   * - hold cells
     - 0.88
     - 0.69
   * - total
     - 67.25
     - 50.26
 Cell area did not, with 4,258 hold cells (2,259 BUFx2 and
1,999 BUFx4).

Gating-2
--------

The frozen RTL and the flow with the scan ordering and the delay cells,
to a whole sign-off run and the project's own checks. Every check passed
except record, which compares with release 1.0's figures:

.. code-block:: text

   fail synth_cells: 41974, recorded as 44750 (within 895)
   fail wire_length_um: 4.051e+05, recorded as 4.4248e+05 (within 8.85e+03)
   figures: ... cell_area_um2=7721.9 ... power_mw=49.763 period_ns=0.943 setup_slack_ns=0.023048 hold_slack_ns=0.006447 ...
   SIGNOFF FAIL triangle_setup (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The routed netlist has 2,964 hold cells (1,043 BUFx2, 512 BUFx4, 438
HB1xp67, 504 HB2xp67, 374 HB3xp67 and 93 HB4xp67). The scan shift, the
reset check, the cloning record and trial and the trial's equivalence
passed. Its layout is the one released.

Gating-3
--------

Gating-2 with each memory gate moved next to its memory's clock pin
before the tree, so that the gated wire would be short. After the tree,
setup rose from +12.0 to +19.7 ps and the skew at SS fell from 32.9 to
27.0 ps, with the memories at -8.9 to +16.9 ps from the mean at SS
(gating-2: -1.0 to +16.1). But hold repair took more cells: 2,587 after
the tree against 2,386, and 3,158 in the routed netlist against 2,964,
over the target of 3,000. It was not kept.

Signoff-11
----------

``make record`` in the checkout at commit 827c2be built the same layout as gating-2 (the
final DEF and netlist are the same files) and wrote its figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 233 s
   PASS  rtl          7 of 7 items passed, 1028 s
           note: not a full proof: 636 of 32593 compare points rest on 20000 random cycles (...)
   PASS  drc          3 of 3 items passed, 1637 s
           note: the deck ran on 62 of the die's 308 windows; --seed draws others
           note: 57159 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  power        4 of 4 items passed, 1684 s
   PASS  mutants      2 of 2 items passed, 1719 s
   figures: ... synth_cells=41974 ... cell_area_um2=7721.9 wire_length_um=4.051e+05 power_mw=49.763 period_ns=0.943 setup_slack_ns=0.023048 hold_slack_ns=0.006447 ...
   SIGNOFF PASS triangle_setup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make clone-record`` after it listed 35 registers considered by the
cloning stage, none cloned, the worst at +41.7 ps at sign-off. The cloning
trial cloned 11 registers at its 60 ps guard band (29 in release 1.0) and
every clone stood on a chain.

Clock gate enables
------------------

The placement report lists every gate with its loads, its farthest load
and its worst enable path under ideal clocks. The enables start at
flip-flops, except the port gate's, which starts at ``pln_ready``. In
signoff-11 the worst four were:

.. code-block:: text

   clock gate u_plane_buffer.u_port_gate.u_cell: 269 loads, farthest 106.2 um, enable slack 162.2 ps from pln_ready
   clock gate u_vertex_store.banks[0].u_bank.u_clock_gate.u_cell: 1 loads, farthest 86.5 um, enable slack 280.2 ps from u_command_queue.stored[2]$_DFF_P_/QN
   clock gate u_plane_buffer.banks[0].u_bank.u_clock_gate.u_cell: 1 loads, farthest 49.4 um, enable slack 286.4 ps from u_multiply_add_array.u_classifier.result_valid$_DFF_P_/QN
   clock gate u_vertex_store.banks[1].u_bank.u_clock_gate.u_cell: 1 loads, farthest 102.8 um, enable slack 305.2 ps from u_command_queue.stored[2]$_DFF_P_/QN

Once the tree clocks each gate ahead of its registers, sign-off's gating
checks gave, at SS in ``func``:

.. code-block:: text

   setup +23.0 ps  u_plane_buffer.u_port_gate.u_cell/ENA from pln_ready
   setup +225.9 ps u_vertex_store.banks[0].buffer_entry[1].u_clock_gate_buffer.u_cell/ENA from u_command_queue.stored[5]
   setup +237.9 ps u_multiply_add_array.u_operand_store.gate[1].used.u_clock_gate.u_cell/ENA from u_multiply_add_array.phase[1]
   hold  +66.2 ps  u_ring_node.u_clock_gate_limit.u_cell/ENA from u_ring_node.serve_write (FF)

Only the port gate's enable is close, as in release 1.0, where it was the
worst path at TT and FF. The memory gates stand where the placer put
them, up to 103 um from their memory; the trial that moved them to the
clock pins (gating-3) is above.

DRC draws
---------

Sign-off's DRC checks a sample of the die's windows. On the layout of
signoff-11 it was also run alone with two other draws (``make drc-draws``,
seeds 2 and 3):

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Violations
     - Markers in the stock rules, not judged
   * - the run's own (signoff-11)
     - 62 of 308
     - 0
     - 57,159
   * - seed 2
     - 62 of 308
     - 0
     - 54,136
   * - seed 3
     - 62 of 308
     - 0
     - 55,118

The three draws together cover at most 186 of the 308 windows, since
draws may share windows; the rest were not checked.

Release-1.1
-----------

``make signoff`` in a clean clone of commit 0d18f5a, with an empty build
folder, took 34 minutes. Its final DEF is the same file as signoff-11's,
so every figure is the same, and the record check compared them:

.. code-block:: text

   check_views: PASS
   check_floorplan: PASS
   PASS  slack        36 of 36 items passed, 219 s
   PASS  gatesim      24 of 24 items passed, 1345 s
   PASS  drc          3 of 3 items passed, 1506 s
   PASS  mutants      2 of 2 items passed, 1582 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS triangle_setup: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   slow clk: 10228 registers, insertion delay 390.4 mean, 375.6 to 408.5 ps, skew 32.9 ps
   scan chains: 10398 scan flops, lengths 649 to 650, 0 on no chain
   SCAN SHIFT PASS
   RESET XCHECK PASS
   clone record: 35 registers considered, 0 cloned, sign-off slack of the considered 41.7 ps at worst
   clone trial: 11 registers cloned, 11 clones recorded, 11 clone flops in the netlist
   equivalence of the clones exit 0

Lock had nothing to compare in the clone; it passed in signoff-11. The
cloning record that the run wrote equals the committed one.

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0 (run release-1.0)
     - Release 1.1 (run release-1.1)
     - Target
   * - power, TT, workload
     - 67.25 mW
     - 49.76 mW
     - at most 57.0 mW
   * - hold cells (``hold*``), routed
     - 6,172
     - 2,964
     - at most 3,000
   * - cell area
     - 8,258.2 um2
     - 7,721.9 um2
     - at most 7,850 um2
   * - setup at SS, ``func``
     - +21.2 ps
     - +23.0 ps
     - at least +15 ps
   * - hold at SS, FF
     - +18.5, +8.5 ps
     - +25.0, +6.4 ps
     - met
   * - cells synthesized, routed
     - 44,750, 54,569
     - 41,974, 48,413
     -
   * - wire
     - 442 mm
     - 405 mm
     -
   * - IR drop
     - 1.61%
     - 1.13%
     - at most 3%

What was not run: no device-level LVS and no antenna check exist for
ASAP7, DRC saw 62 of 308 windows in each of three draws, and memory
timing and power rest on typical-only views. The worst hold at FF is now
between the two clocks in the ``shift`` mode (+6.4 and +6.8 ps), against
+19.9 and +24.6 ps in release 1.0; the flow repairs no hold between them,
and the integration notes give the margins as the bound on the tester's
clock skew.
