Triangle setup engine integration notes
=======================================

The triangle setup engine (``triangle_setup``) is delivered as a hardened
block on ASAP7 for the raster engine, which places two of them. It has one
core clock, one ring clock and a scan interface, six SRAM macros inside,
and its supply on the M9 straps. Port behaviour is given in the interface
manual and the floorplan and clock tree in the specification (section
Floorplan and clocking). Figures below are those of release 1.0, the
layout of run release-1.0 (``runs/release-1.0.rst``), unless another run
is named.

Views
-----

``make views`` builds the layout from the RTL and collects the views in
``build/views/`` (another folder with ``VIEWS_DIR=``). None of them is
committed. ``make signoff`` builds them too and then runs the sign-off.
Every view is made from the routed and filled database of the layout flow
(``6_final``), the timing models and the SDC with the flow's own extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``triangle_setup.gds``
     - layout, streamed with the platform's layer map, memories as black
       boxes of the kit
   * - ``triangle_setup.lef``
     - abstract: outline, pins, and every used layer blocked over the die
   * - ``triangle_setup_ss.lib``
     - timing model at SS (0.63 V, 100 C), from extracted parasitics
   * - ``triangle_setup_ff.lib``
     - timing model at FF (0.77 V, 0 C), from extracted parasitics
   * - ``triangle_setup.v``
     - final netlist, without fill and tap cells
   * - ``triangle_setup.spef``
     - extracted parasitics of the final netlist
   * - ``triangle_setup.sdc``
     - the block's constraints in the ``func`` mode as the layout was timed,
       with the mean clock arrival written out as a reference pin

Each timing model is written in a session of its own with only that
corner's libraries loaded, so the fast model does not take the slow
clock-to-output. The models are written from the constraints without
``set_driving_cell``, which would otherwise be counted into every arc of
the clock port. The memories have a typical timing view only, which the
constraints derate by 10% on cell delay, so figures on memory paths are
estimates.

``make views`` ends with ``make check-views``, which reads the views as
the integrator does and fails on a mismatch. It compares the LEF's size
with the die, its pins with the netlist's ports and with the edges,
layers and spans of the pin table below, and its supply pins with M9.
It compares each timing model's ports and directions with the netlist,
requires setup and hold arcs to its clock on every data input and a
clock-to-output arc on every output, and holds the model's voltage and
temperature to the kit's corner. It reads the hand-off SDC with the
netlist and the slow-corner libraries and fails on any object that does
not match. The GDS and the SPEF are not compared by it.

Outline and pins
----------------

The outline is fixed: the die is 218.214 x 137.160 um, and the core
216.054 x 135.000 um, from (1.080, 1.080) to (217.134, 136.080), with
1.08 um of margin on every side. Signal pins are placed by port group as below, and
``make check-views`` checks the LEF against this table. No signal is routed
above M7.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Span along the edge (um)
   * - ``cmd_``
     - west
     - M4, M6
     - 53.1 to 68.9
   * - ``vtx_``
     - west
     - M4, M6
     - 69.0 to 134.0
   * - ``pln_``
     - east
     - M4, M6
     - 49.9 to 87.3
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_``,
       ``scan_``
     - south
     - M5
     - 19.6 to 173.9, ``clk`` at 109.12

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Insertion delay at SS, mean (ps)
     - Insertion delay at FF, mean (ps)
   * - ``clk``
     - 943 ps
     - 10 ns
     - 296
     - 166
   * - ``ring_clk``
     - 4 ns, asynchronous to ``clk``
     - 10 ns, in phase with ``clk``
     - 300
     - 171

The insertion delays are sign-off's mean clock arrival at the registers,
from the routed layout with extracted parasitics. The clock report on the
tree's placement (``make clock-report``), before routing, gives 348 and
198 ps for ``clk`` and 336 and 193 ps for ``ring_clk``. The ring tree is
delayed at its root to the core tree's latency, because both clocks shift
in phase in the ``shift`` mode and the scan chains and synchronizers cross
between them there. Every port budget counts from the mean clock arrival
at the block's registers, not from the clock pin, so the integrator's
timing of a port is the budget below plus that mean. Sign-off measured
29.1 ps of skew among the registers behind the ports. The exception
is the clock gate behind ``pln_ready``, which the clock report places
131 ps (SS) and 67 ps (FF) before the mean, so that the port register
behind it is clocked at the mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max (ps)
     - Output delay, max (ps)
   * - ``vtx_``
     - ``clk``
     - 425
     - 425
   * - ``cmd_``
     - ``clk``
     - 377
     - 377
   * - ``pln_``
     - ``clk``
     - 613
     - 613
   * - ``ring_``
     - ``ring_clk``
     - 2000
     - 2000
   * - ``scan_in``, ``scan_en``, ``scan_out[14:0]``
     - ``clk``
     - 30% of the period
     - 30% of the period
   * - ``scan_out[15]``
     - ``ring_clk``
     -
     - 30% of the period

The minimum delays are 0. Inputs are timed with a ``BUFx2_ASAP7_75t_R``
driver and outputs with a 5 fF load. ``rst_n`` and ``ring_rst_n`` are
asynchronous and bounded only by one core period to their synchronizers.
In the ``shift`` mode every port is budgeted at 30% of the 10 ns period.

The worst slack of each port group in run release-1.0, over both modes,
is given below (``scripts/port_slack.py`` on sign-off's path tables). The
thinnest margins are the hold of the inputs at FF, where the input's
minimum delay of 0 at the mean clock arrival is all that the block
assumes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS (ps)
     - Setup at FF (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - vertex inputs
     - +223.4 (``vtx_data[11]``)
     - +366.2 (``vtx_data[11]``)
     - +58.9 (``vtx_data[88]``)
     - +19.2 (``vtx_data[81]``)
   * - vertex ready
     - +269.3 (``vtx_ready``)
     - +382.0 (``vtx_ready``)
     - +172.0 (``vtx_ready``)
     - +83.1 (``vtx_ready``)
   * - command inputs
     - +291.0 (``cmd_data[18]``)
     - +421.0 (``cmd_data[18]``)
     - +85.9 (``cmd_data[24]``)
     - +25.1 (``cmd_data[24]``)
   * - command ready
     - +339.6 (``cmd_ready``)
     - +447.2 (``cmd_ready``)
     - +151.2 (``cmd_ready``)
     - +70.0 (``cmd_ready``)
   * - plane ready
     - +33.1 (``pln_ready``)
     - +155.1 (``pln_ready``)
     - +148.1 (``pln_ready``)
     - +72.2 (``pln_ready``)
   * - plane outputs
     - +76.7 (``pln_data[227]``)
     - +178.0 (``pln_data[160]``)
     - +125.9 (``pln_data[196]``)
     - +67.9 (``pln_data[196]``)
   * - ring inputs
     - +1749.4 (``ring_in[0]``)
     - +1862.6 (``ring_in[0]``)
     - +56.3 (``ring_in[7]``)
     - +19.0 (``ring_in[7]``)
   * - ring outputs
     - +1720.4 (``ring_out[12]``)
     - +1857.8 (``ring_out[12]``)
     - +143.8 (``ring_out[6]``)
     - +64.2 (``ring_out[6]``)
   * - scan inputs and enable
     - +294.3 (``scan_in[11]``)
     - +463.5 (``scan_in[11]``)
     - +34.4 (``scan_en``, shift)
     - +15.5 (``scan_in[4]``)
   * - scan outputs
     - +307.6 (``scan_out[9]``)
     - +469.1 (``scan_out[5]``)
     - +149.5 (``scan_out[0]``)
     - +66.5 (``scan_out[0]``)
   * - core reset
     - +862.8 (``rst_n``)
     - +904.4 (``rst_n``)
     - not timed
     - not timed
   * - ring reset
     - +848.6 (``ring_rst_n``)
     - +896.5 (``ring_rst_n``)
     - not timed
     - not timed


Supply and IR drop
------------------

The block's supply pins are its M9 straps, 2.0 um wide and running north
to south, 7.2 um apart for each rail: VSS at x = 3.08 + 7.2 k um and VDD
at x = 6.68 + 7.2 k um. The M8 straps below them run east to west at the
same y positions. The raster engine must connect to every M9 strap.

The static IR analysis assumes that each rail is fed at bump sites 50 um
apart: the VDD sites on a square grid of 50 um centred on the die, the VSS
sites on the same grid shifted by 25 um in both directions, each on the
nearest crossing of its rail's M9 and M8 straps. These are the ``[power]`` sources of
``signoff/triangle_setup.toml`` (``make bump-sites`` prints them from a
layout). A raster engine that feeds the straps more sparsely gets a larger
drop, and the limit of 3% per rail is shared between the levels, since
their drops add.

Scan
----

Full scan has 16 chains of 649 or 650 flip-flops, from ``scan_in[n]`` to
``scan_out[n]``. The memories are not in the chains. The scan flip-flops
have only an inverted output, so the chains invert from stage to stage.
Chain 15 ends with the 170 flip-flops of the ``ring_clk`` domain behind a
lockup latch that is open while ``clk`` is low, and ``scan_out[15]`` is
timed against ``ring_clk``. ``scan_en`` also holds every clock gate open.
It must be 0 in functional operation. A shift through every chain of the
final netlist is simulated by ``make scan-shift``.

Both clocks must shift in phase (the ``shift`` mode, 10 ns), since the
chains and the synchronizers cross between them there. The flow times the
two clocks as asynchronous, so the hold between them is what sign-off
reads in the ``shift`` mode with both clocks from one source. The margins
below bound the skew that the tester's two clocks may have at the block's
pins: ``ring_clk`` may arrive up to the ``clk`` to ``ring_clk`` figure
later than ``clk``, and ``clk`` up to the other figure later than
``ring_clk``. The table is written by ``scripts/port_slack.py`` from
sign-off's path tables, as the port table above.

.. list-table::
   :header-rows: 1

   * - Launch clock
     - Capture clock
     - Hold in shift at SS (ps)
     - Hold in shift at FF (ps)
   * - ``clk``
     - ``clk``
     - +18.5
     - +8.5
   * - ``clk``
     - ``ring_clk``
     - +76.4
     - +19.9
   * - ``ring_clk``
     - ``clk``
     - +54.8
     - +24.6
   * - ``ring_clk``
     - ``ring_clk``
     - +40.1
     - +15.1


Reset sequencing
----------------

Both resets are active low and asynchronous at their pins, and each is
synchronized in its own clock domain. Both clocks must run while the resets
are asserted. At power-up both resets are asserted, and ``rst_n`` must be
released no earlier than 4 ``ring_clk`` cycles after ``ring_rst_n`` goes
low, so that the core copies no configuration before the ring node has
been reset. The cycle-level behaviour of each reset alone is in the
interface manual (section Clocks and resets).

Sign-off status
---------------

Run release-1.0 (``make signoff`` from a clean checkout) gave SIGNOFF PASS,
with its figures compared with the record of run signoff-10, and the
project's own checks passed with it: the floorplan check, the clock
report, the scan shift through all 16 chains of the final netlist, the
four-state reset check, the cloning record, the cloning trial and the
equivalence of the trial's cloned netlist. Its worst setup slack was
+21.2 ps (``func``, SS), its worst hold slack +8.5 ps (FF), and the IR
drop 1.61%.

The following rest on estimates or were not checked:

* The memories have a typical timing view only, derated by 10%, and draw
  the 3 mW of the limits, so timing on memory paths, power and IR drop are
  estimates.
* The IR drop holds only for the bump assumption above.
* ASAP7 has no antenna rules, and no LVS deck that extracts devices: the
  GDS's metal and vias were traced to the cells' pins.
* The DRC deck ran on 62 of the die's 308 windows, and 56,760
  markers fell in the 13 rules that stock blocks also break, which
  are not judged.
* The timing models leave out the path exceptions that have ``-through``
  or ``-to``, so they may be tighter than the block.
* The views check does not compare the GDS or the SPEF with anything, and
  the timing models were not read back into a timing run of the raster
  engine.
