Triangle setup engine integration notes
=======================================

The triangle setup engine (``triangle_setup``) is delivered as a hardened
block on ASAP7 for the raster engine, which places two of them. It has one
core clock, one ring clock and a scan interface, six SRAM macros inside,
and its supply on the M9 straps. Port behaviour is given in the interface
manual (doc/interface.rst) and the floorplan and clock tree in the
specification (doc/specification.rst, section Floorplan and clocking).
Figures below are those of the layout that passed sign-off as run
signoff-7 (``runs/signoff-5.rst``).

Views
-----

``make views`` builds the layout from the RTL and collects the views in
``build/views/`` (another folder with ``VIEWS_DIR=``). None of them is
committed. ``make signoff`` builds them too and then runs the sign-off.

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

Outline and pins
----------------

The die is 218.21 x 137.16 um (core 216.05 x 135.00 um, 1.08 um margin on
every side). Signal pins are placed by port group as below, and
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
     - 368
     - 206
   * - ``ring_clk``
     - 4 ns, asynchronous to ``clk``
     - 10 ns, in phase with ``clk``
     - 366
     - 209

The insertion delays are those of the clock report (``make clock-report``)
on the clock tree's placement, before routing. The ring tree is delayed at
its root to the core tree's latency, because both clocks shift in phase in
the ``shift`` mode and the scan chains and synchronizers cross between
them there. Every port budget counts
from the mean clock arrival at the block's registers, not from the clock
pin, so the integrator's timing of a port is the budget below plus that
mean. Sign-off measured 35.1 ps of skew among the registers behind the
ports. The exception is the clock gate behind ``pln_ready``, which is
clocked 138 ps (SS) and 72 ps (FF) before the mean, so that the port
register behind it is clocked at the mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay, max (ps)
     - Output delay, max (ps)
   * - ``vtx_``
     - 425
     - 425
   * - ``cmd_``
     - 377
     - 377
   * - ``pln_``
     - 613
     - 613
   * - ``ring_``
     - 2000
     - 2000
   * - ``scan_``
     - 30% of the period
     - 30% of the period

The minimum delays are 0. Inputs are timed with a ``BUFx2_ASAP7_75t_R``
driver and outputs with a 5 fF load. ``rst_n`` and ``ring_rst_n`` are
asynchronous and bounded only by one core period to their synchronizers.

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
lockup latch that is open while ``clk`` is low, so both clocks must shift
in phase (the ``shift`` mode, 10 ns). ``scan_en`` also holds every clock
gate open. It must be 0 in functional operation. A shift through every
chain of the final netlist is simulated by ``make scan-shift``.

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

Run signoff-7 (``make signoff``) gave SIGNOFF PASS, and the project's own
checks passed with it: the floorplan check, the clock report, the scan
shift through all 16 chains of the final netlist, the four-state reset
check and the cloning trial. Its worst setup slack was +28.5 ps (``func``,
SS), its worst hold slack +4.1 ps (``scan_in[13]``, FF), and the IR drop
1.61%. In the ``shift`` mode the block expects ``clk`` and ``ring_clk`` in
phase at its pins: paths from ``clk`` flops to ``ring_clk`` flops keep
+9.1 ps of hold at FF and paths the other way +29.8 ps, which bounds the
skew between the two pins that the tester's clock may have.

The following rest on estimates or were not checked:

* The memories have a typical timing view only, derated by 10%, and draw
  the 3 mW of the limits, so timing on memory paths, power and IR drop are
  estimates.
* The IR drop holds only for the bump assumption above.
* ASAP7 has no antenna rules, and no LVS deck that extracts devices: the
  GDS's metal and vias were traced to the cells' pins.
* The DRC deck ran on 62 of the die's 308 windows, and 56,815 markers fell
  in the 13 rules that stock blocks also break, which are not judged.
* The timing models leave out the path exceptions that have ``-through``
  or ``-to``, so they may be tighter than the block.
