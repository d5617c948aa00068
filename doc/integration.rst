Triangle setup engine integration notes
=======================================

The triangle setup engine (``triangle_setup``) is delivered as a hardened
block on ASAP7 for the raster engine, which places two of them. It has one
core clock, one ring clock and a scan interface, six SRAM macros inside,
and its supply on the M9 straps. Port behaviour is given in the interface
manual, and the floorplan, the clock tree and the clock gates in the
specification (sections Floorplan and clocking, and Clock gating). Figures
below are those of release 1.2, the layout of runs signoff-12 and
release-1.2, unless another run is named. Release 1.2 adds the REVISION
register, spare cells and the means of a metal-only fix (section Revision
and metal fixes) to the ports, outline and function of release 1.1.
Release 1.2.1 is a metal-only change of release 1.2 that adds STATUS bit 1
(BUSY) and reads REVISION 0x1201; its figures are those of run
release-1.2.1 where they differ. Release 1.2.2, the 943 ps part's current
release, is a metal-only change of release 1.2.1's layout that opens the
vertex port in the first cycle out of a core reset (section Reset
sequencing) and reads REVISION 0x1202. It changes no cell, so its timing
is that of release 1.2.1 up to a few rerouted nets, and figures given for
release 1.2.1 hold for it too.

Parts and releases
------------------

The engine is delivered in two parts, which differ in the core clock, in
the registers of the plane port and in REVISION. Outline, pins, port
budgets, power grid, function and cycle behaviour are the same, so the
raster engine can place either part in the same site. Each part is signed
off at a level of its own.

.. list-table::
   :header-rows: 1

   * - Release
     - Level
     - Core clock at SS
     - REVISION
     - Layout
   * - 1.0, 1.1
     - ``triangle_setup``
     - 943 ps
     - no register (address 0x0A reads 0)
     - own base layers
   * - 1.2
     - ``triangle_setup``
     - 943 ps
     - 0x1200
     - own base layers
   * - 1.2.1
     - ``triangle_setup``
     - 943 ps
     - 0x1201
     - release 1.2's base layers, changed in metal
   * - 1.2.2
     - ``triangle_setup``
     - 943 ps
     - 0x1202
     - release 1.2.1's layout, changed in metal
   * - 2.0
     - ``triangle_setup_1200``
     - 833 ps
     - 0x2000
     - own base layers
   * - 2.1
     - ``triangle_setup_1200``
     - 833 ps
     - 0x2100
     - own base layers

Release 2.1 replaces release 2.0. It is a new layout of the 833 ps part
from the RTL with the same vertex port fix as release 1.2.2, and its
figures come from its own routed layout and sign-off, run release-2.1. They
are given where they differ from the 943 ps part's.

Views
-----

``make views`` builds the layout from the RTL and collects the views in
``build/views/`` (another folder with ``VIEWS_DIR=``). None of them is
committed. ``make signoff`` builds them too and then runs the sign-off.
Every view is made from the routed and filled database of the layout flow
(``6_final``), the timing models and the SDC with the flow's own extracted
parasitics.

Both parts are handed off as the same seven files under the same names,
since the module is ``triangle_setup`` in both. ``make views`` builds those
of the 833 ps part (release 2.1) from ``rtl/`` under its constraints
(``constraints/triangle_setup_1200.sdc``). ``make 943-views`` builds release
1.2's base in ``build/base/views``, and ``make signoff-1.2.2`` makes release
1.2.2's views after applying the two released metal changes to that
layout in order (``build/eco/vertex-ready/views``). The raster engine tells
the two parts apart by the clock period in the SDC, and on the die by
REVISION.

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
above M7. Each span is the region that the floorplan gives the group, and
the router's pin placer orders the pins inside it from the placed logic,
so the two parts, which are separate layouts, share the sides, the spans
and the order of the groups along each edge, but not each pin's place
inside its span. The LEF of each part gives its pins.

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
     - 19.44 to 173.88, ``clk`` at 109.12

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Insertion delay at SS, mean (ps)
     - Insertion delay at FF, mean (ps)
   * - ``clk``, 943 ps part
     - 943 ps
     - 10 ns
     - 329
     - 184
   * - ``ring_clk``, 943 ps part
     - 4 ns, asynchronous to ``clk``
     - 10 ns, in phase with ``clk``
     - 338
     - 190
   * - ``clk``, 833 ps part
     - 833 ps
     - 10 ns
     - 315
     - 177
   * - ``ring_clk``, 833 ps part
     - 4 ns, asynchronous to ``clk``
     - 10 ns, in phase with ``clk``
     - 322
     - 182

The insertion delays are sign-off's mean clock arrival at the registers,
from the routed layout with extracted parasitics (the 833 ps part's from
run release-2.1). The clock report on the tree's placement (``make
clock-report``), before routing, gives 390 and 223 ps for ``clk`` and 371
and 207 ps for ``ring_clk`` in the 943 ps part, and 376 and 215 ps and 353
and 198 ps in the 833 ps part (run release-2.1). The ring tree is
delayed at its root to the core tree's latency, because both clocks shift
in phase in the ``shift`` mode and the scan chains and synchronizers cross
between them there. Every port budget counts from the mean clock arrival
at the block's registers, not from the clock pin, so the integrator's
timing of a port is the budget below plus that mean. In the 943 ps part
sign-off found every port register of ``clk`` within 9.5 ps of the mean
(``func``, SS). The exception is the clock gate behind ``pln_ready``, which
the clock report places 144 ps (SS) and 82 ps (FF) before the mean, so that
the port registers behind it are clocked at the mean. The 833 ps part has
no such gate (section Plane port at 833 ps).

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

The worst slack of each port group of the 943 ps part in run release-1.2,
over both modes, is given below (``scripts/port_slack.py`` on sign-off's
path tables). The thinnest margins are the hold of the inputs at FF, where the input's
minimum delay of 0 at the mean clock arrival is all that the block
assumes, and the setup of ``pln_ready``. That input drives the enable of
the port clock gate, which is clocked early. In release 1.1 its path was
the block's worst setup path at SS; with the SLVT gate it keeps +49.9 ps,
and the worst path lies inside the array.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS (ps)
     - Setup at FF (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - vertex inputs
     - +220.7 (``vtx_data[25]``)
     - +363.4 (``vtx_data[25]``)
     - +47.8 (``vtx_data[125]``)
     - +17.4 (``vtx_data[103]``)
   * - vertex ready
     - +275.2 (``vtx_ready``)
     - +395.1 (``vtx_ready``)
     - +162.3 (``vtx_ready``)
     - +71.7 (``vtx_ready``)
   * - command inputs
     - +273.3 (``cmd_data[11]``)
     - +413.8 (``cmd_data[11]``)
     - +77.5 (``cmd_data[24]``)
     - +29.6 (``cmd_data[24]``)
   * - command ready
     - +365.6 (``cmd_ready``)
     - +454.0 (``cmd_ready``)
     - +132.6 (``cmd_ready``)
     - +65.8 (``cmd_ready``)
   * - plane ready
     - +49.9 (``pln_ready``)
     - +165.4 (``pln_ready``)
     - +128.8 (``pln_ready``)
     - +64.5 (``pln_ready``)
   * - plane outputs
     - +96.9 (``pln_data[37]``)
     - +195.8 (``pln_data[104]``)
     - +113.4 (``pln_data[255]``)
     - +60.4 (``pln_data[255]``)
   * - ring inputs
     - +1760.3 (``ring_in[12]``)
     - +1864.2 (``ring_in[12]``)
     - +49.5 (``ring_in[5]``)
     - +21.0 (``ring_in[7]``)
   * - ring outputs
     - +1796.9 (``ring_out[12]``)
     - +1893.8 (``ring_out[12]``)
     - +102.9 (``ring_out[7]``)
     - +41.9 (``ring_out[1]``)
   * - scan inputs and enable
     - +321.9 (``scan_in[8]``)
     - +481.2 (``scan_in[10]``)
     - +47.2 (``scan_in[4]``)
     - +13.8 (``scan_in[6]``)
   * - scan outputs
     - +221.4 (``scan_out[4]``)
     - +438.5 (``scan_out[8]``)
     - +99.6 (``scan_out[0]``)
     - +52.4 (``scan_out[0]``)
   * - core reset
     - +873.7 (``rst_n``)
     - +909.0 (``rst_n``)
     - not timed
     - not timed
   * - ring reset
     - +876.7 (``ring_rst_n``)
     - +910.1 (``ring_rst_n``)
     - not timed
     - not timed

Plane port at 833 ps
--------------------

The 833 ps part's plane port transfers the same beats in the same cycles as
the 943 ps part's, under the same budgets, but its registers differ
(specification, section Plane port). Its outputs leave through a
multiplexer, not straight from a flip-flop. Each bit chooses between a
next-beat register and a held register. Of the 34 select registers, 17
take ``pln_ready`` alone and 17 take the rest of the port's enable (no beat
shown, or a reset). Each select is the OR of one of each and drives 16 data
bits, or ``pln_valid`` and ``pln_external``. ``pln_ready`` reaches only the
D inputs of its 17 registers, through buffers and no other logic, and no
clock gate.

The budgets are absolute, so the shorter period leaves less inside the
block. Sign-off times the port budgets against a reference register at
the mean clock arrival, whose clock it takes at its late arrival R for the
outputs and for the inputs alike. It clocks a launching register at its
late arrival L and a capturing one at its early arrival E.

.. list-table::
   :header-rows: 1

   * - Time inside the block (ps)
     - 943 ps part
     - 833 ps part
   * - period
     - 943
     - 833
   * - outside the block (``pln_`` output and input delay)
     - 613
     - 613
   * - setup uncertainty
     - 28
     - 28
   * - left at the mean clock arrival
     - 302
     - 192
   * - left for ``pln_data``, ``pln_valid`` and ``pln_external``, from
       the clock pin of the launching register to the pins
     - 302 - (L - R), from the port register
     - 192 - (L - R), from a select, next-beat or held register through
       the select buffers, the multiplexer and the output buffer
   * - left for ``pln_ready``, from the pin
     - 302 - (R - E) - t_setup, to the port gate's enable, with E well
       before the mean (section Clocks and port budgets)
     - 192 - (R - E) - t_setup, to the D input of a ready select register

Both ends of an output path are clocked late, so the derate of the
insertion that every register shares cancels, and an output loses only
its register's offset from the reference. ``pln_ready`` is launched from
the late reference and captured early, so it loses the derate of both
clock paths and any lead of the select register over the mean. With the
5% derate alone and a register clocked s after the mean clock arrival M,
L - R is about 1.05 s and R - E about 0.10 M - 0.95 s, but sign-off's
late and early arrivals lie further apart than that. Two sign-off reports
of the trials in the run record "Runs flow-port: the plane port in the
layout flow at 833 ps" show the size (func, SS):

.. list-table::
   :header-rows: 1

   * - Path, trial
     - Clock arrivals (ps)
     - Left (ps)
     - Path (ps)
     - Slack (ps)
   * - ``ready_taken[10]`` to ``pln_data[164]``, flow-4
     - L 359.7, R 351.0
     - 192 - 8.7 = 183.3
     - 164.6
     - +18.7
   * - ``pln_ready`` to ``ready_taken[4]``, flow-1
     - R 357.3, E 317.7
     - 192 - 39.6 - 31.0 (setup) = 121.4
     - 134.2
     - -12.9

In flow-1 sign-off's list of clock arrivals put their mean at 331.3 ps
and ``ready_taken[4]`` 14.8 ps after it, so the derate alone would have
taken 19.1 ps where the report took 39.6 ps. The routed layout of the
833 ps part gives the following figures (run release-2.1, sign-off's
reports of ``func`` at SS). Sign-off's report holds only the worst paths
of each group, so the plane output paths were reported again on
sign-off's database, parasitics and constraints.

.. list-table::
   :header-rows: 1

   * - Figure, 833 ps part, func at SS
     - Value
   * - R, the reference register's late clock arrival (ps)
     - 341.3, behind a multiplier clock gate
       (``u_multiply_add_array.multiplier[3].u_multiply.stage1_partial_high[28]``)
   * - plane outputs: the path with the least slack, the L of its
       launching register and 192 - (L - R) (ps)
     - ``refill_taken[14]`` to ``pln_data[232]``: L 347.3, 185.9 left, a
       path of 168.5 with no hold buffer, slack +17.5
   * - plane outputs: the launching register with the least time left,
       its L and 192 - (L - R) (ps)
     - ``next_data_shown[130]`` to ``pln_data[130]``: L 352.5, 180.8
       left, a path of 153.8, slack +27.0
   * - ``pln_ready``: the ready select register with the least time left,
       its E, its t_setup and 192 - (R - E) - t_setup (ps)
     - ``ready_taken[9]``: E 293.0, t_setup 21.6, 122.2 left, a path of
       110.5 (three hold buffers of 77.3 and the input buffer of 26.4),
       slack +11.7, the block's worst setup slack

The timing model's clock-to-output arc of the plane outputs therefore
includes the multiplexer and the select's buffers. An output can change
more than once after a clock edge before it settles, also where its value
stays, because the select and the registers behind the multiplexer switch
at the same edge. The raster engine must sample the plane outputs only
with ``clk``. The select registers take ``pln_ready`` with a minimum input
delay of 0, so its hold at FF rests on the buffers between the pin and
their D inputs: in run release-2.1 three hold buffers from the clock tree
stage and the input buffer, which leave +8.2 ps at FF and +20.3 ps at SS,
the block's thinnest hold at both corners. The routed hold repair of the
layout flow adds no buffer that would take a path's setup below the 5 ps
margin of its setup repair, so it leaves this hold below the flow's 10 ps
hold margin. In the routed trial fix2-833 the worst output path, from a
select register to ``pln_data[130]``, kept +1.6 ps at sign-off, and in run
release-2.1 the worst keeps +17.5 ps.

The worst slack of each port group of the 833 ps part in run release-2.1,
over both modes (``scripts/port_slack.py`` on sign-off's path tables):

.. table written by scripts/port_slack.py from the timing of run release-2.1

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS (ps)
     - Setup at FF (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - vertex inputs
     - +123.0 (``vtx_data[41]``)
     - +254.3 (``vtx_data[63]``)
     - +46.5 (``vtx_data[97]``)
     - +19.0 (``vtx_data[59]``)
   * - vertex ready
     - +177.2 (``vtx_ready``)
     - +291.2 (``vtx_ready``)
     - +151.7 (``vtx_ready``)
     - +65.4 (``vtx_ready``)
   * - command inputs
     - +168.3 (``cmd_data[3]``)
     - +303.8 (``cmd_data[0]``)
     - +60.6 (``cmd_valid``)
     - +22.8 (``cmd_valid``)
   * - command ready
     - +234.5 (``cmd_ready``)
     - +331.3 (``cmd_ready``)
     - +160.2 (``cmd_ready``)
     - +75.8 (``cmd_ready``)
   * - plane ready
     - +11.7 (``pln_ready``)
     - +92.7 (``pln_ready``)
     - +20.3 (``pln_ready``)
     - +8.2 (``pln_ready``)
   * - plane outputs
     - +17.5 (``pln_data[232]``)
     - +89.7 (``pln_data[160]``)
     - +100.1 (``pln_valid``)
     - +49.4 (``pln_data[220]``)
   * - ring inputs
     - +1755.8 (``ring_in[2]``)
     - +1862.0 (``ring_in[2]``)
     - +52.4 (``ring_in[7]``)
     - +21.6 (``ring_in[7]``)
   * - ring outputs
     - +1804.4 (``ring_out[11]``)
     - +1893.8 (``ring_out[11]``)
     - +103.3 (``ring_out[3]``)
     - +45.5 (``ring_out[8]``)
   * - scan inputs and enable
     - +254.8 (``scan_in[9]``)
     - +410.9 (``scan_in[12]``)
     - +42.6 (``scan_in[6]``)
     - +19.8 (``scan_in[6]``)
   * - scan outputs
     - +203.1 (``scan_out[7]``)
     - +381.0 (``scan_out[8]``)
     - +133.3 (``scan_out[15]``)
     - +60.4 (``scan_out[15]``)
   * - core reset
     - +756.7 (``rst_n``)
     - +795.9 (``rst_n``)
     - not timed
     - not timed
   * - ring reset
     - +767.3 (``ring_rst_n``)
     - +800.3 (``ring_rst_n``)
     - not timed
     - not timed

Between the clocks in the ``shift`` mode the 833 ps part keeps +38.5 ps
(``clk`` to ``ring_clk``) and +47.5 ps (``ring_clk`` to ``clk``) of hold
at FF, and +116.8 and +112.9 ps at SS (the same script, run release-2.1),
so the raster engine must bring the two clock pins within 38 ps of each
other in the ``shift`` mode.


Clock gates and memory clocks
-----------------------------

The 943 ps part holds 67 integrated clock gates: 63 on ``clk``, 6 of which
clock the memories, and 4 on ``ring_clk``. Of the 10,398 flip-flops, 9,806
are behind a gate. The 833 ps part holds 68 (64 on ``clk``), and 10,052 of
its 10,694 flip-flops are behind a gate, by the count of its RTL. The
specification lists every gate with its enable (section Clock gating). The gates are part of the block's clock trees,
so the integrator still sees only ``clk`` and ``ring_clk`` at the pins.

Every gate takes ``scan_en`` as its test enable. In the ``shift`` mode
every gate is open, so every flip-flop and every memory is clocked in
every cycle, as in release 1.0. The memories' chip enables are not forced
in that mode, so a shift can write the memories, and their contents are
not kept across a scan test.

In the ``func`` mode a memory is clocked only in the cycles in which it
is read or written, and its outputs hold between accesses. The arithmetic
is clocked only while a triangle is in flight, and the other register
groups only in the cycles in which they load. Once the last plane has
left, neither the memories nor the arithmetic see a clock edge, which the
clock gating testbench checks on the RTL (``tests/gating/``). The clock tree, the
gates' latches and the 592 flip-flops on the free clock (642 in the 833 ps
part) switch in every cycle.

Each memory's gate is placed and balanced by the tree builder with the
other gates. The clock report places the six memory clock pins between
-1.0 and +16.1 ps of the registers' mean clock arrival at SS, and between
-4.6 and +10.3 ps at FF, close to the flip-flops that feed them.

On the bench's workload the block draws 49.76 mW at TT, against 67.25 mW
in release 1.0. Of this, the memories account for 24.86 mW, which is the
3 mW per memory that the limits state for accesses (18.00 mW) and 6.86 mW
from the memories' own views, 5.73 mW of it at their clock pins
(``make power-breakdown``). ``make idle-power`` estimates the power of
the idle engine from a simulation of the routed netlist with every input
at its idle value, by the method of ``runs/power.rst``. On the layout of
release 1.1 it gives 3.7 to 4.4 mW (median 3.9 mW over five start states,
without the 3 mW per memory), against 30.7 to 40.0 mW in release 1.0.

The 833 ps part's budget at TT on the same workload is 62.2 mW
(specification, section Timing of the 833 ps part), and section Sign-off
status gives its power.

.. list-table::
   :header-rows: 1

   * - Figure, 833 ps part
     - Value
   * - memory clock pins against the registers' mean arrival, SS and FF (ps)
     - -37.9 to -23.2 at SS, -21.7 to -2.9 at FF (``make clock-report``
       on the tree's placement, run release-2.1)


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

Full scan has 16 chains from ``scan_in[n]`` to ``scan_out[n]``, chains 0
to 13 of 650 flip-flops and chains 14 and 15 of 649. The memories are not
in the chains. The scan flip-flops have only an inverted output, so the
chains invert from stage to stage, and a chain of 649 flip-flops inverts
its data while a chain of 650 does not. The layout orders each chain by
the clock leaves of the tree (specification, section Scan), so the order
of the flip-flops follows the layout and differs from release 1.0. Test
patterns must therefore be made from the hand-off netlist. Chain 15 still
ends with the 170 flip-flops of the ``ring_clk`` domain. They follow its
479th flip-flop behind a lockup latch that is open while ``clk`` is low,
and ``scan_out[15]`` is timed against ``ring_clk``. ``scan_en`` also holds
every clock gate open. It must be 0 in functional operation. A shift
through every chain of the final netlist is simulated by ``make
scan-shift``.

Both clocks must shift in phase (the ``shift`` mode, 10 ns), since the
chains and the synchronizers cross between them there. The margins below
bound the phase error that the chip's two clocks may have at the block's
pins in that mode: ``ring_clk`` may arrive up to the ``clk`` to
``ring_clk`` figure later than ``clk``, and ``clk`` up to the other figure
later than ``ring_clk``. At FF both figures are above 37 ps, so the
raster engine must bring the two clock pins within 37 ps of each other in
the ``shift`` mode, against about 6 ps in release 1.1. Release 1.2 allowed
38 ps. In release 1.2.1 (run signoff-13) the counter words' crossing has
+37.9 ps and +48.6 ps at FF, 0.3 and 0.1 ps less than in release 1.2,
and the new crossing of STATUS bit 1 has +39.1 ps. The worst pair,
``counter_hold[84]`` to ``snapshot[84]``, launches from the counter hold
leaf that gained a spare flip-flop; what took the 0.3 ps was not traced. The layout flow
repairs hold on the paths between the clocks against the shift
constraints (specification, section Clocks), to at least 25 ps in its own
estimate. The table is written by ``scripts/port_slack.py`` from
sign-off's path tables, as the port table above, from run signoff-12.

.. list-table::
   :header-rows: 1

   * - Launch clock
     - Capture clock
     - Hold in shift at SS (ps)
     - Hold in shift at FF (ps)
   * - ``clk``
     - ``clk``
     - +25.1
     - +9.9
   * - ``clk``
     - ``ring_clk``
     - +99.3
     - +38.2
   * - ``ring_clk``
     - ``clk``
     - +135.9
     - +48.7
   * - ``ring_clk``
     - ``ring_clk``
     - +31.4
     - +12.7

The 833 ps part's RTL holds 10,694 flip-flops. The layout of release 2.1
adds a clone of one register,
``u_multiply_add_array.u_reciprocal.stage2_fraction[5]``, which is on a
chain like any other flip-flop, so the chains hold 10,695 scan
flip-flops, 668 or 669 each, and chain 15 ends with its 171 ``ring_clk``
flip-flops. The two STATUS bit 1 flip-flops are on the chains. The part's
test patterns must be made from its own hand-off netlist. The shift mode
is the same 10 ns in both parts, and the 833 ps part's own layout sets the
figures below.

.. list-table::
   :header-rows: 1

   * - Figure, 833 ps part
     - Value
   * - flip-flops of each chain, and the place of the lockup latch in
       chain 15
     - chains 0 to 6 hold 669 flip-flops and chains 7 to 15 hold 668;
       chain 15's lockup latch follows its 497th flip-flop, before its
       171 ``ring_clk`` flip-flops (``make scan-shift``, run release-2.1)
   * - hold in shift at FF, ``clk`` to ``ring_clk`` and back (ps)
     - +38.5 and +47.5 (``scripts/port_slack.py``, run release-2.1)
   * - phase error allowed between the clock pins in the ``shift`` mode
       (ps)
     - 38, against 37 for the 943 ps part


Reset sequencing
----------------

Both resets are active low and asynchronous at their pins, and each is
synchronized in its own clock domain. Both clocks must run while the resets
are asserted. At power-up both resets are asserted, and ``rst_n`` must be
released no earlier than 4 ``ring_clk`` cycles after ``ring_rst_n`` goes
low, so that the core copies no configuration before the ring node has
been reset. The cycle-level behaviour of each reset alone is in the
interface manual (section Clocks and resets).

In releases 1.2.2 and 2.1 ``vtx_ready`` is 1 in the first cycle out of a
core reset, whatever the vertex write buffers held. In earlier releases a
core reset that spanned a single edge of ``clk`` while vertices waited in
a write buffer left it at 0 in that cycle, and it rose one cycle late.

Revision and metal fixes
------------------------

REVISION (ring address 0x0A, interface manual, section Registers) reads
0x1200 in release 1.2, 0x1201 in release 1.2.1 and 0x1202 in release
1.2.2: base revision 0x12 and metal revision 0, 1 or 2. Release 2.1, the
833 ps part, has base layers of its own and reads 0x2100: base revision
0x21 and metal revision 0. REVISION holds no flip-flop and reads the same
from power-up on, so software can read it at any time after the ring runs.
A fix made in metal alone raises the metal revision in the same layers,
and a new base raises the base revision.

The base layers carry 48 groups of spare cells, 864 cells and 107.8 um2
in all, spread so that every standard cell is within 20 um of a group
(specification, section Spare cells). Their inputs are tied low and their
outputs open, and their clock pins are tied too, so they draw leakage
alone. They are not on the scan chains and add no pin. The 833 ps part
carries the same spare groups in its own base layers. A metal-only fix
is written and checked as the ECO guide says. It keeps the outline, the
pins, the LEF and every cell of the base, and comes with a new GDS,
netlist, SPEF and timing models, which must replace the old ones in the
raster engine's views.

Release 1.2.1 (``eco/status-busy``) takes 21 spare cells from groups 0, 6,
7, 9, 20 and 44, and leaves 843, with 42 groups whole (ECO guide, section
Spares left). Its two new flip-flops hang on leaves of the core clock's
counter gates and are on no scan chain. STATUS bit 1 travels from the core
clock to the ring clock with the counter words, under the same handshake,
so it adds no constraint for the raster engine. Its crossing keeps more
hold margin in the ``shift`` mode than the counter words' (section Scan),
whose margin fell by 0.3 ps, so the clock phase figure there is now
37 ps.

Release 1.2.2 (``eco/vertex-ready``) is made on release 1.2.1's layout and
takes no spare cell, so 843 are still left. The next value of
``vtx_ready`` comes from one OA331 cell, and two of its inputs, which
repeated others, now take the core reset. With the nets of the two
REVISION bits that change, the fix touches 7 nets, and it adds, removes,
moves or resizes no cell. Its views replace release 1.2.1's: the LEF,
pins and outline are unchanged, and the GDS, netlist, SPEF and timing
models are new.

Sign-off status
---------------

Run release-1.2 passed every check of the sign-off, and the project's own
checks passed with it: the views check, the floorplan check, the clock
report, the scan shift through all 16 chains of the final netlist, the
four-state reset check, the cloning record, the cloning trial and the
equivalence of the trial's cloned netlist, the spare report, the proof
that metal can flip every REVISION bit, and the base-layer check's
self-test. Its worst setup slack was +24.1 ps (``func``, SS), its worst
hold slack +9.9 ps (FF), +38.2 ps between the clocks in ``shift`` (FF),
the IR drop 1.11%, and the power 49.48 mW (TT, the bench's workload).

Release 2.1 is signed off at the level ``triangle_setup_1200``, against
the targets listed in the specification (section Timing of the 833 ps
part). Run release-2.1 passed every check of the sign-off with the release
bars. Its rtl check rests the 16 registers that the register clone feeds
on random runs, because the level's configuration lists the cloned
register as retimed, and the equivalence check proves the final netlist
equal to the synthesized one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (release-1.2)
     - Release 2.1 (release-2.1)
   * - worst setup slack, ``func``, SS (ps)
     - +24.1
     - +11.7 (``pln_ready`` to ``ready_taken[9]``)
   * - worst hold slack, FF (ps)
     - +9.9
     - +8.2 (``pln_ready`` to ``ready_taken[7]``)
   * - static IR drop, worst rail
     - 1.11%
     - 1.21% (VSS)
   * - power at TT, the bench's workload (mW)
     - 49.48
     - 53.87
   * - standard-cell area without spares (um2)
     - 7,672.9
     - 7,982.3 (``make cell-report``), 8,090.1 with spares

The following rest on estimates or were not checked:

* The memories have a typical timing view only, derated by 10%, so
  timing on memory paths is an estimate. Their power is that view's
  energy per clock edge and the 3 mW of the limits, so power and IR drop
  are estimates too.
* The power is computed from an activity without cell delays, so glitches
  are not counted.
* The flow times ``clk`` and ``ring_clk`` as asynchronous and repairs
  hold between them for the ``shift`` mode in one step after the clock
  tree, against its own estimate, so the margins in section Scan are
  sign-off's reading of what that repair left.
* The IR drop holds only for the bump assumption above.
* ASAP7 has no antenna rules, and no LVS deck that extracts devices: the
  GDS's metal and vias were traced to the cells' pins.
* The DRC deck ran on 62 of the die's 308 windows, and 56,947
  markers fell in the 13 rules that stock blocks also break, which
  are not judged.
* The timing models leave out the path exceptions that have ``-through``
  or ``-to``, so they may be tighter than the block.
* The views check does not compare the GDS or the SPEF with anything, and
  the timing models were not read back into a timing run of the raster
  engine.
* The 833 ps part's plane port was compared with the 943 ps part's at the
  pins by lockstep simulation (``make port-lockstep``), planted faults
  (``make port-faults``), mutants of the new port (``make port-mutants``,
  30 of 38 caught, the 8 others proved equal at the pins) and a sequential
  proof by k-induction (``make port-proof``, PASS), as the run record "Run
  port-check: the grade's plane port against release 1.2.1's" gives. These
  checks run at eight multipliers with ``scan_en`` at 0, on the RTL, and
  the proof starts from a reset. The equivalence checker cannot compare
  the two ports, because it pairs registers and they keep their state in
  different registers.
