Runs spare-1 to release-1.2: spare cells, REVISION, the ECO stage and release 1.2
==================================================================================

Release 1.2 gives the block the means to be fixed later in metal alone.
The RTL gained the REVISION register, whose bits come from pairs of tie
cells (``runs/rtl_freeze.rst``), and the flow places 48 groups of spare
cells before global placement (specification, section Spare cells). The
flow also gained a metal-only ECO stage (``make eco``, ECO guide), and it
now repairs hold between the two clocks for the shift mode. Spare-1 to
crossing-1 were trials in copies of the working tree, signoff-12 wrote the
record (``make record``), release-1.2 is the release sign-off from a clean
clone, and eco-2 is the trial change on the released layout.

Spare groups
------------

Run spare-1 created the groups after global placement, at sites chosen to
reach every free point of the core within 17 um, and let detailed
placement legalize them. The output stage between plane buffer banks 0
and 1 is full of port and FIFO registers, and legalization pushed its four
groups out of it:

.. code-block:: text

   spares: farthest cell u_plane_buffer.u_port_gate.u_cell at 33.9 um from group 47; 95 cells beyond 20.0 um

Run spare-2 places and fixes the groups after the tap cells, before any
other cell, so the placer works around them. Every cell then lay within
15.8 um of a group, and the scan shift, the four-state reset check and the
floorplan check passed. The floorplan check and the scan trace first
failed on the 96 spare flip-flops as flip-flops on no chain, and now count
them apart.

Revision ties
-------------

The trial ECO on spare-2's layout (run eco-1) raised the metal revision
and routed, but the equivalence proof of its netlist against the patched
RTL failed:

.. code-block:: text

   Found difference for PO: ring_out[0] (index 0)

Synthesis had left bit 0's net on two inputs of an AO332 of the read
logic. The flow's tie repair at the floorplan gave one of them a tie cell
of its own, so the moved net no longer set the bit, and later steps had
removed 9 of the 16 unused tie cells. The revision cells and their nets
are now dont-touch from the floorplan on. ``make revision-flip`` swaps the
pair of every bit in the final netlist and proves the result against the
RTL with the value inverted. It passed on run spare-3 and failed
(``ring_out[3]``) on a copy in which bit 3's loads had a tie of their own.

Sign-off of eco-1 also found that each group's tie net had the same name
as its tie cell. Its netlist reader refused the final netlist, so gatesim,
equiv, rtl, structure, crossings, frozen, power and ir could not run, and
the parasitics check missed those 48 nets. The nets are now named
``spare_gNN_tied``.

Timing and hold cells
---------------------

The three layouts spare-1 to spare-3 differ only in details of the spare
and tie cells, and their figures scattered widely:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold cells
     - Setup in the flow at SS (ps)
     - Port gate's clock before the mean (ps)
   * - spare-1
     - 3,094
     - +6.9 (``pln_ready``)
     - 184.5
   * - spare-2
     - 2,833
     - +9.1
     -
   * - spare-3
     - 3,099
     - +1.5 (``pln_ready``)
     - 198.4

The path from ``pln_ready`` to the port gate's enable starts 613 ps into
the cycle, and the gate is clocked as early as its subtree is deep: two
buffer levels under it in release 1.1, three in spare-3. Every memory pin
needs 50 ps of hold, and the data come from flip-flops on other leaves, so
most hold cells sit at the memories. Run clock-1 made two changes at
these causes: each memory's clock gate moves one level up the tree after
it is built, so the memories are clocked one buffer earlier, and the port
gate becomes the SLVT ICGx4, which sets up 8 ps sooner. Against spare-3
it had 2,524 hold cells against 3,099 and +16.6 ps of setup in the flow
against +1.5. Sign-off's slack check on clock-1 read +22.8 ps at SS.

Hold between the clocks in the shift mode
-----------------------------------------

Release 1.1 kept +6.4 ps (``clk`` to ``ring_clk``) and +6.8 ps
(``ring_clk`` to ``clk``) at FF, against +19.9 and +24.6 ps in release 1.0.
Both releases' final DEFs were timed again with sign-off's FF parasitics
and the shift constraints, which reproduced sign-off's figures exactly,
and the matched endpoints were compared (medians, ps):

.. list-table::
   :header-rows: 1

   * - Part of the hold slack, 1.1 less 1.0
     - ``clk`` to ``ring_clk`` (97 endpoints)
     - ``ring_clk`` to ``clk`` (13 endpoints)
   * - data path, clock pin to D
     - -12.6
     - -13.8
   * - capture clock less launch clock
     - +3.6
     - +7.3
   * - library hold time
     - +0.8
     - -1.3

The clock gating was the cause. In release 1.0 each crossing register
loaded through an enable multiplexer (an inverter and an AO32) before its
D, and the gate took its place, leaving a NOR2 or NAND2. The capture
registers of the configuration now hang on a gate's output, 11.7 ps
after the ``clk`` mean against 5.4 ps, which helps ``ring_clk`` to
``clk``. The ring delay chain and the snapshot buffers were the same in
both releases, and the flow, which times the clocks as asynchronous,
repaired nothing else on these paths.

The flow now puts an HB3 delay cell before each snapshot bit in place of
the BUFx2, and then reads the shift constraints for one step and repairs
hold on the crossings alone to 25 ps. The placement estimate puts the
core tree about 21 ps later than extraction and the ring tree about 5 ps
later, which hid the shortfall from ``clk`` to ``ring_clk``, so clock
wires are estimated at M7 for that step. On release 1.1's routed DEF
this needed 14 cells. In run crossing-1 the repair inserted 133. That run
was laid out from a netlist that ``make revision-flip`` had rebuilt from
the inverted RTL, since the proof synthesized into the design's own
folder, and was not signed off; the proof now synthesizes in a folder of
its own. In signoff-12 the repair inserted 15 cells.

Signoff-12
----------

``make record`` in the working tree at commit b42e095.
It passed every check:

.. code-block:: text

   figures: ... cell_area_um2=7780.7 wire_length_um=4.1112e+05 power_mw=49.476 period_ns=0.943 setup_slack_ns=0.024136 hold_slack_ns=0.009885 ...
   SIGNOFF PASS triangle_setup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Structure, equiv, rtl, size, gatesim and electrical passed with the 864
spare cells in, with no entry for them in the configuration. The spare
report, the clock report and the worst hold by clock pair were read from
the same layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Signoff-12
   * - setup at SS, func (ps)
     - +23.0
     - +24.1
   * - hold at SS / FF, func (ps)
     - +25.0 / +9.8
     - +25.1 / +9.9
   * - hold in shift at FF, ``clk`` to ``ring_clk`` / back (ps)
     - +6.4 / +6.8
     - +38.2 / +48.7
   * - hold cells (``hold*``)
     - 2,964
     - 2,562
   * - cell area, with spares (um2)
     - 7,721.9
     - 7,780.7
   * - spare cells: groups, cells, area (um2), share
     - none
     - 48, 864, 107.8, 1.40%
   * - farthest standard cell from a spare group (um)
     -
     - 15.8
   * - memories' clock against the mean at SS (ps)
     - -1.0 to +16.1
     - -37.6 to -10.0
   * - power, TT, workload (mW)
     - 49.76
     - 49.48
   * - IR drop
     - 1.13%
     - 1.11%
   * - SLVT / LVT / RVT of the routed netlist
     - 8.8 / 21.6 / 69.6%
     - 8.4 / 21.1 / 70.5%
   * - wire (mm)
     - 405
     - 411

The 96 spare flip-flops and 48 spare clock gates count in the routed
netlist's 10,494 flip-flops and 115 clock gates. DRC found no violation
in its 62 windows, with 56,947 markers in the rules that stock blocks also
break.

Release-1.2
-----------

``make signoff`` in a clean clone of commit d43bc8c, with an empty build
folder, took 43 minutes beside other runs. Its final DEF is byte for byte
that of signoff-12, and sign-off compared its figures with the record of
signoff-12:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS triangle_setup: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock has no locked folder beside a clone, and passed in signoff-12. The
project's own checks in the same run passed:

.. code-block:: text

   check_floorplan: PASS
   SCAN SHIFT PASS
   RESET XCHECK PASS
   clone record: 23 registers considered, 0 cloned, sign-off slack of the considered 52.7 ps at worst
   clone trial: 2 registers cloned, 2 clones recorded, 2 clone flops in the netlist
   equivalence of the clones exit 0
   spares: 48 groups, 864 cells, 107.8 um2, 1.40% of 7673.0 um2 of the other standard cells
   spares: farthest cell _60740_ at 15.8 um from group 15; 0 cells beyond 20.0 um
   flip revision: 16 bits swapped, 32 tie outputs connected
   equivalence exit 0
   base layers self-test: PASS (10 cases)

The views check and the clock report passed as well. The cloning record
differs from release 1.1's, since the layout changed, and the file that
the run wrote is the one committed (``runs/clone_registers.csv``).

Eco-2 and eco-3: the trial change
---------------------------------

``make eco ECO=revision-1`` ran on the layout of signoff-12, whose final
DEF is byte for byte the release's. The change moves bit 0 of REVISION
from its low tie cell to the high one beside it, which raises the metal
revision from 0 to 1, and the patches set ``METAL`` to 1 in the RTL and
``REVISION_VALUE`` to 0x1201 in the testbench.

In run eco-2 the change file disconnected both ties and connected the
high one to the bit's net, so the low tie was left with no connection and
the high tie's unloaded net was removed. Everything passed but one of the
configuration's own goals. Sign-off's frozen check found no change to
placement or base layers, yet counted the unconnected cell as removed:

.. code-block:: text

   FAIL  goals        10 of 11 items passed
         cells_removed: 1 (at most 0)
   SIGNOFF FAIL triangle_setup (not signed off): 29 passed; failed: goals

Run eco-3 swaps the two ties' nets instead, so both cells stay connected
as in the base and no net goes. ``@INSTANCE/PIN`` in a change file now
names the pin's net in the released layout, which a swap needs.

.. code-block:: text

   eco: disconnect u_ring_node.u_revision.g_bit\[0\].u_high/H from _45866_
   eco: disconnect u_ring_node.u_revision.g_bit\[0\].u_low/L from _15053_
   eco: connect u_ring_node.u_revision.g_bit\[0\].u_high/H to _15053_
   eco: connect u_ring_node.u_revision.g_bit\[0\].u_low/L to _45866_
   eco: 52139 nets held with 1005566 shapes
   eco: 2 nets touched, 1 rerouted, 0 violations
   compare_wiring: 52230 nets in the base, 52230 after, 2 changed, 0 special nets changed
   instances: 128634 in base, 128634 in ECO, 0 removed or moved, 0 added or moved (556989 and 556989 via instances not compared) (2.0 s)
   base geometry: 18 layers compared flat, 0 differences (23.4 s)
   base layers: PASS

Only the bit's net (``_15053_``) has new wiring, on M1 and M2 between
x = 23.46 and 24.17 um at y = 23.64 um; the unloaded net has none. The
views were written and passed ``make check-views``, the changed netlist
was proved equal to the patched RTL (``make eco-equivalence``, exit 0),
and no spare cell was taken.

Sign-off of eco-3 with ``signoff/triangle_setup_eco.toml`` in its own
folder passed every check. The frozen check held ports, clock tree,
placement, base layers, pins, pin order and outline to the released DEF,
equiv compared the changed netlist with the patched RTL's synthesis, and
the bench read REVISION as 0x1201:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 164 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS triangle_setup: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures are the release's (setup +24.1 ps, hold +9.9 ps, 49.48 mW),
with cells added, removed, resized and moved all 0 and one net rerouted.

Sign-off's DRC draws 62 of the die's 308 windows of about 9.9 by 9.8 um.
The new wiring lies in one of them, window (2, 2), from x = 19.8 to
29.8 um and y = 19.6 to 29.4 um (``scripts/drc_windows.py``). On eco-2's
layout, draws with seeds 2, 3 and 4 were started and stopped once they
had cut their windows, since none of them held window (2, 2), and seed 5
held it and passed. Seed 5 was then run again, in full, on eco-3's
layout:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 528 s
   window 2,2 (x 19.8-29.8, y 19.6-29.4 um): build/eco/revision-1/drc/seed5/drc
   drc windows: 1 nets cross 1 windows, 1 checked by 1 draws

The draw of the eco-3 sign-off itself did not hold window (2, 2):

.. code-block:: text

   window 2,2 (x 19.8-29.8, y 19.6-29.4 um): build/eco/revision-1/drc/seed5/drc
   drc windows: 1 nets cross 1 windows, 1 checked by 2 draws

The mapping from a draw's clips to windows is read from the extent of the
via shapes in each clip. On release 1.1's draw it gave 62 distinct
windows for 62 clips, but sign-off does not print the list itself. The
script failed when given only seed 2's clips, which lack window (2, 2).
