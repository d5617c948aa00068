Runs cts-1 and route-1 to route-4: clock tree, routing and GDS at eight multipliers
===================================================================================

These runs took the eight-multiplier netlist from placement through the
clock tree, global and detailed routing, fill, the final report and the GDS
(``make final``), and then the hand-off views (``make views``). The flow ran
on 8 threads. From the netlist to the GDS it took about three minutes, and
detailed routing 14 s. Timing is that of the ``func`` mode with 5% on-chip
variation at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), loaded together in
the flow. Figures of the final report come from the extracted parasitics,
read once for each corner (``flow/final_timing.tcl``).

Clock tree
----------

Run cts-1 built the tree with the memories' clock pins taken off and hung
on leaf nets afterwards, the skew bounded at 30 ps, and the clock gates at
the ICGx1 size that synthesis instantiates. Its netlist was that of the RTL
before the default multiplier count moved to eight, with 82 cells more. The
tree builder reported 72.9 ps of skew, and the gated branch of the output
clock gate was four buffers deep behind an ICGx1 whose output edge took
123 ps::

   [INFO CTS-0901]  Latency 313.9 - 386.8 ps, skew 72.9 ps, largest slew at a register 57.9 ps, wire 18611 um
   84.0  258.7 ^ u_plane_buffer.u_port_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)

The ``pln_`` port registers behind that gate were clocked 77 ps after the
mean arrival, and the gate itself 180 ps before it, so the path from
``pln_ready`` to the gate's enable missed by 49.3 ps. The hook
``flow/cts_prepare.tcl`` now takes the six clock gates to ICGx4 (LVT)
before the tree is built. The tree's skew then fell to 10.6 ps (route-1 and
route-2) and the port registers came within 5 ps of the mean at SS.

The same run joined plane buffer bank 0 to a leaf whose driver was nearest,
49.6 um away. Route-1 and route-2 chose by the nearest pin of each leaf
net, but bank 0 has no flip-flop near its clock pin and was still clocked
63 ps after the mean at SS. Route-3 gives each memory a driver of its own
(below).

Port clock gate
---------------

Route-1 reached the GDS with one failing endpoint, the enable of the output
clock gate, at -8.8 ps at SS. The gate is clocked 165 ps before the mean so
that the registers behind it are clocked at it, and its setup time at SS is
51 ps. Placement had put the input buffer of ``pln_ready`` 37 um inside the
block, next to the enable's OR gate, so the port's driver took the long
wire::

    613.00  966.51 ^ input external delay
     30.88  997.39 ^ pln_ready (in)          (9.0 fF)
     24.29 1025.43 ^ input75/Y (BUFx3_ASAP7_75t_SL)
     23.19 1048.76 ^ remap4008/Y (OR2x6_ASAP7_75t_SL)
                    -13.03   slack (VIOLATED), global route of route-1

``flow/cts_repair.tcl`` now puts that buffer at the pin, 2 um inside the
core edge, and locks it, because the legalizer after the repair moved it
back to its old place by 40.5 um when it was left free. A trial that moved
both the buffer and the OR gate without locking them kept -11.7 ps. Route-2
is route-1 with the locked buffer.

Routing
-------

Global routing kept a quarter of every layer's tracks in reserve and found
free tracks on every edge. The tightest place was the channel in front of
plane buffer banks 0 and 1, where the three banks' read data meet the
output FIFO::

   [INFO GRT-9010] 476 gcell edges exceed the adjusted capacity by 593 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (175.6, 47.9) (177.8, 50.2) um: 109% of what detailed routing can fill; 0.4% of the die is above 100%.

Detailed routing started from 5,610 violations and ended with none after
seven iterations. The kit has no antenna rules, so antenna repair found
nothing. No signal wire lies on M1, M8 or M9.

Memory clocks, supply mesh and scan outputs
-------------------------------------------

Run signoff-1, on the layout of route-2, failed four checks that the
layout decides (``runs/signoff-1.rst``). Route-3 is route-2 with four
changes:

* Each memory gets a clock driver of its own, of the same cell as the
  nearest leaf driver and on that driver's input net, in the channel in
  front of its pins. Plane buffer bank 0's clock pin, hung straight on a
  leaf 49 um away, had slowed that leaf's edge to 74.6 ps at TT, and bank 0
  is now clocked 39 ps after the mean at SS instead of 63 ps.
* The M8 and M9 mesh takes straps of 2.0 um, the kit's widest, every
  7.2 um for each rail instead of 1.6 um every 21.6 um. In signoff-1 the
  cells within 5 um of a bump already saw 26 mV of drop on VDD, so the
  drop lay in the spreading of each bump's current through the thin mesh,
  not in the lower grid. The bump sites now sit on the crossings of their
  rail's M9 and M8 straps.
* Each ``scan_out`` port is driven by a buffer of its own, since the last
  flip-flop of four chains also drove logic.
* The setup of ``scan_en`` to the ring node's flip-flops is left out of the
  flow's repairs. With the case analysis lifted, the ``func`` bound on
  crossings took it as a crossing of 943 ps from ``clk``, and route-3's
  first attempt ended at -53.4 ps on it after the repair had put an INVx1
  with 291 ps of slew on 24 scan enables.

Ring clock in the shift mode
----------------------------

Run signoff-2 timed the ``shift`` mode, in which both clocks run in phase,
and found hold misses of up to 184 ps at SS from the ring node's flops to
the core's synchronizers and to ``scan_out[15]``. The ring tree was 258 ps
shorter than the core tree. Route-4 is route-3 with a chain of BUFx4 cells
at the root of the ring tree, added one at a time until its mean latency is
within 10 ps of the core tree's::

   clock tree: ring_clk delayed by 10 buffers, mean latency 361.3 ps against 358.3 ps of clk

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
     - route-3
     - route-4
   * - Setup WNS at SS after the tree / global route / final (ps)
     - -13.8 / -13.0 / -8.8
     - +0.7 / +11.5 / +9.8
     - +5.2 / +9.4 / +14.3
     - +5.0 / +17.2 / +19.8
   * - Setup TNS at SS, final (ps)
     - -8.8
     - 0
     - 0
     - 0
   * - Setup WNS at FF, final (ps)
     - +130.5
     - +137.9
     - +147.4
     - +148.5
   * - Hold WNS at SS / FF, final (ps)
     - +17.5 / +5.5
     - +12.3 / +1.7
     - +20.2 / +7.1
     - +21.9 / +7.2
   * - Hold buffers after the tree / after global route
     - 5,577 / 1,075
     - 5,551 / 1,630
     - 4,259 / 1,068
     - 4,297 / 1,041
   * - Global route overflow (tracks)
     - 0
     - 0
     - 0
     - 0
   * - Router violations at the end
     - 0
     - 0
     - 0
     - 0
   * - Signal wire (mm)
     - 424.8
     - 426.0
     - 421.4
     - 425.5
   * - Standard cells, without fill and taps
     - 55,450
     - 55,880
     - 54,310
     - 54,412
   * - Standard cell area, without fill and taps (um2)
     - 8,361
     - 8,398
     - 8,241
     - 8,257
   * - Utilization, cells, taps and memories over the core
     - 56%
     - 56%
     - 55%
     - 55%
   * - Die
     - 218.21 x 137.16 um
     - 218.21 x 137.16 um
     - 218.21 x 137.16 um
     - 218.21 x 137.16 um

The hold buffers are mostly on scan inputs. The case analysis on
``scan_en`` is lifted after the tree, so that the shift paths, which the
``shift`` mode times at FF, are repaired too. Of the hold buffers that
the tree step left, 1,680 chains end on an ``SI`` pin, 181 on a ``D`` pin
and 94 on memory inputs (counted on the netlist of cts-1).

The flow's own IR analysis, which feeds the grid in its own way, reported
7.5% on VDD and 7.3% on VSS for route-2, 5.4% and 5.3% for route-3, and
5.7% and 5.6% for route-4.
Sign-off analyses the drop with the bump sites of
``signoff/triangle_setup.toml``.

Clock report
------------

``scripts/clock_report.tcl`` reads the tree's DEF with the constraints and
one corner's libraries in a session of its own. On route-3::

   slow clk: 10220 registers, insertion delay 377.7 mean, 365.1 to 405.2 ps, skew 40.0 ps
   slow clk: memory u_plane_buffer.banks[0].u_bank.u_ram at 416.7 ps, +39.0 ps from the mean
   slow clk: 458 port register pins, farthest from the mean -145.3 ps at u_plane_buffer.u_port_gate.u_cell/CLK
   fast clk: 10220 registers, insertion delay 209.4 mean, 196.5 to 219.8 ps, skew 23.4 ps
   slow ring_clk: 170 registers, insertion delay 120.3 mean, 119.7 to 120.9 ps, skew 1.2 ps

Without the clock gate, the port registers lie between -3.8 and +10.8 ps of
the mean at SS and between -8.5 and +10.4 ps at FF (route-2: -4.9 to +4.1
and -8.9 to +8.7). The report fails on a
DEF that does not exist and on one cut short::

   clock report: FAIL: cannot read build/backend/bad/missing.def
   clock report: FAIL: cannot load the design: ODB-0421

Sign-off ran on route-2 (signoff-1), route-3 (signoff-2) and route-4
(signoff-3), all in ``runs/signoff-1.rst``. The memories have a typical view only, so figures
on memory paths are estimates.
