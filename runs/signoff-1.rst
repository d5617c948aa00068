Runs signoff-1 to signoff-3: whole sign-off from a clean build
==============================================================

Each run was ``make signoff`` after ``make clean``: synthesis, the layout
to GDS, the hand-off views, ``signoff run signoff/triangle_setup.toml -j 8``
(every check, in the modes ``func`` and ``shift`` at SS, TT and FF) and then
the floorplan check, the clock report, the scan shift simulation and the
four-state reset check. A whole sign-off took 36 to 40 minutes, most of it
in the testbench and the gate-level simulations.

Signoff-1
---------

Signoff-1 ran on the layout of route-2 (``runs/route-1.rst``). Setup and
hold were met in the ``func`` mode at every corner (worst setup +12.1 ps at
SS, worst hold +1.8 ps at FF), routing, DRC and LVS passed, and the port
registers lay within 10.2 ps of the mean clock arrival. The sign-off
configuration then timed the ``func`` mode only. The failing lines::

   FAIL  structure    4 of 6 items passed, 66 s
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup
           fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": cmd_data[27], ...
   FAIL  electrical   6 of 7 items passed, 289 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[12], scan_out[13], scan_out[14], scan_out[1]
   FAIL  crossings    1 of 2 items passed, 344 s
           fail unlisted/func: 113 crossings with no [[crossing]] entry: ...
   FAIL  constrained  11 of 12 items passed, 2056 s
           fail held: 1 resets or [[inserted]] enables keep one value in every mode (free them, or add the other [[mode]]): scan_en
   FAIL  clocks       7 of 8 items passed, 2056 s
           fail slew/func/TT: 74.616 ps (at most 60), u_plane_buffer.fifo_data[1][252]$_DFFE_PP_/CLK; 25 of 10391 pins over
   FAIL  ir           0 of 2 items passed, 2087 s
           fail drop/VDD: 5.999 % (at most 3), 42 mV at u_command_queue.u_queue.u_ram (5.26, 22.272)
           fail drop/VSS: 5.541 % (at most 3), 38.8 mV at u_command_queue.u_queue.u_ram (5.26, 21.888)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL triangle_setup (not signed off): 22 passed; failed: structure, crossings, ir, clocks, electrical, constrained, record

Structure, crossings and constrained asked for entries of the sign-off
configuration (the lockup latch, the unused command bits, the crossings and
the ``shift`` mode), which were added to ``signoff/triangle_setup.toml``
before signoff-2. Record asked for a first ``--record`` run, which
``make signoff`` now makes. The other three were the layout's:

* Four chains ended on a flip-flop that also drove logic, and the scan
  stitching connected ``scan_out`` to it directly. Every ``scan_out`` now
  has a buffer of its own.
* The 25 pins over the slew limit shared the leaf net on which the clock
  pin of plane buffer bank 0 was hung, 49 um from the leaf's nearest pin.
  Each memory now gets a clock driver of its own.
* The drop was 26 mV on VDD even at the cells within 5 um of a bump, and
  29 mV at 35 um, so it lay in the spreading of each bump's current
  through the M8 and M9 straps of 1.6 um every 21.6 um, and not in the
  lower grid. The mesh was widened to 2.0 um every 7.2 um, and the bump
  sites were put on the crossings of their rail's M9 and M8 straps.

Signoff-2
---------

Signoff-2 ran on route-3, which carries those three changes, and the
configuration with the ``shift`` mode and the new entries. IR drop fell to
1.62% on VDD and 1.63% on VSS (11.4 mV at the command queue), the clock
slew to 28.5 ps at TT, and structure, electrical, constrained and clocks
passed. Two checks failed, both only in the ``shift`` mode, which was timed
here for the first time::

   FAIL  slack        30 of 36 items passed, 317 s
           fail hold/shift/SS: -0.18385 ns (at least 0), u_ring_node.request$_DFFE_PP_/QN to u_ring_node.u_request_sync.first_stage$_DFF_P_/D; 13 of 32282 endpoints miss, by 1.848 ns in all
           fail output_hold/shift/SS: -0.032381 ns (at least 0), u_ring_node.ring_out[10]$_DFF_P_/QN to scan_out[15]; 1 of 292 endpoints miss, by 0.03238 ns in all
           (the same at TT and FF, down to -0.111 ns at FF)
   FAIL  crossings    7 of 8 items passed, 345 s
           fail unlisted/shift: 1 crossings with no [[crossing]] entry: u_ring_node.ring_out[10] (ring_clk) to scan_out[15] (clk)
   SIGNOFF FAIL triangle_setup (not signed off): 26 passed; failed: crossings, slack

In the ``shift`` mode both clocks run in phase, so the paths from the ring
node to the core's synchronizers and to ``scan_out[15]`` are timed for
hold. The ring tree (170 flip-flops, 120 ps of insertion at SS) was 258 ps
shorter than the core tree (378 ps), so the ring flip-flops launched long
before the core flip-flops captured. ``flow/cts_repair.tcl`` now delays the
ring tree at its root with a chain of BUFx4 cells until its mean latency is
within 10 ps of the core tree's (route-4, ten cells). The crossing entry
for ``scan_out[15]`` was widened to every mode in the configuration. A run
of ``--only slack,crossings,clocks,electrical`` on route-4 then passed all
four checks (36 of 36 slack items).

Signoff-3
---------

Signoff-3 ran on route-4 and passed every check::

   PASS  slack        36 of 36 items passed, 641 s
   PASS  crossings    8 of 8 items passed, 647 s
   PASS  clocks       16 of 16 items passed, 2379 s
   PASS  ir           2 of 2 items passed, 2883 s
   PASS  drc          3 of 3 items passed, 3054 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS triangle_setup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is still the one from ``pln_ready`` to the enable of
the output clock gate, now +23.9 ps at SS. The worst hold is +4.6 ps in the
``shift`` mode at FF. The port registers lie within 12.1 ps of the mean
clock arrival at SS, against 47.15 ps allowed. The floorplan check, the
clock report, the scan shift and the reset check passed after it, and the
run took 52 minutes on a machine that other builds shared.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
     - signoff-3
   * - Setup WNS, func, SS (ps)
     - +12.1
     - +20.7
     - +23.9
   * - Hold WNS, func, FF (ps)
     - +1.8
     - +6.5
     - +7.2
   * - Hold WNS, shift, SS (ps)
     - not timed
     - -183.8
     - +21.3
   * - Port skew against the mean (ps)
     - 10.2
     - 27.7
     - 26.4
   * - Clock latency, clock skew (ps)
     - 310, 44.7
     - 322, 34.0
     - 333, 31.6
   * - Clock slew at TT, worst (ps)
     - 74.6
     - 28.5
     - 28.5
   * - IR drop, VDD / VSS
     - 6.00% / 5.54%
     - 1.62% / 1.63%
     - 1.62% / 1.64%
   * - Power at TT (mW), of which memories
     - 67.7, 36.3
     - 67.3, 36.3
     - 67.5, 36.3
   * - Placed cells, cell area (um2)
     - 55,880, 8,398
     - 54,310, 8,241
     - 54,412, 8,257
   * - Utilization
     - 56.0%
     - 55.4%
     - 55.5%
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
     - 0, 0

The DRC deck ran on 62 of the die's 308 windows, and 35,650, 57,520 and
56,696 markers fell in the 14 rules that stock blocks also break, which
sign-off does not judge. The memories have a typical timing
view only and their power is the 3 mW of the limits, so timing on memory
paths, power and IR drop are estimates. The project's own checks passed in
all three runs: the floorplan check, the scan shift through all 16 chains
of the final netlist, and the four-state reset check of the synthesized
and final netlists. The hold of the shift mode (third row) is that of SS;
at FF it was -111.4 ps in signoff-2 and +4.6 ps in signoff-3.
