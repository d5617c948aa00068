Power breakdown and idle power
==============================

Two targets split the power of a sign-off run and estimate the power of
the idle engine. ``make power-breakdown`` reads the run's per-instance
power at TT on the bench's workload run (``power/instances.tsv``), its
activity file, its ``report.json``, the routed netlist and the TT Liberty
files, prints three tables and writes them to ``build/power/breakdown.csv``.
``make idle-power`` simulates the routed netlist while it idles and reports
the power of that activity. Both read the folders named by ``SIGNOFF_OUT``
and ``FLOW_RESULTS`` and write only under ``build/power/``.

Method
------

The tables add up to the report's ``power_mw``: the instances' power plus
the fixed ``macro_mw`` of the limits file (3 mW) for each memory. The
report's ``macro_power_mw`` is the memory instances' own power plus that
fixed part. The script fails if either sum is off by more than 0.1%, or on
a missing file or column, an unparsed line, a pin without activity or a
cell without Liberty.

Synthesis leaves the combinational cells without hierarchy. Each unnamed
cell is given the unit of the nearest named cell (flip-flop, memory or
clock gate) in its fan-out, counted in cells passed through. Where units
tie, the one with most connections at that distance wins. Cells with no
named cell in their fan-out, such as the output stage, go by their fan-in
in the same way. Cells reached from ``clk`` and ``ring_clk`` through
buffers, inverters and clock gates form the clock network.

The clock-pin power of a flip-flop or memory is the internal power of its
clock pin, each ``internal_power`` group of Liberty read at 24 ps slew (the
median at the flip-flops' clock pins at TT), weighted by its ``when``
condition under the pins' duties, times the pin's toggle rate in the
activity file. This is the timer's own rule, except that the slew is one
value. The figure moves from 8.47 to 8.51 mW between 12 and 40 ps. Where
it exceeds the cell's internal power in ``instances.tsv`` (32 flip-flops)
it is capped at that. Clock power is the clock network's cells in full
plus these pins, and data power is the rest, ``macro_mw`` included.

Release 1.0
-----------

Sign-off run release-1.0 of commit b0e7b31, from
``/var/cache/release-1.0/build/signoff/triangle_setup`` and the flow results
beside it:

.. code-block:: text

   make power-breakdown SIGNOFF_OUT=/var/cache/release-1.0/build/signoff/triangle_setup \
       FLOW_RESULTS=/var/cache/release-1.0/build/flow/results/asap7/triangle_setup/base \
       POWER_LIMITS=/var/cache/release-1.0/signoff/triangle_setup.limits.toml \
       POWER_RUN=release-1.0 POWER_CSV=build/power/release-1.0/breakdown.csv

   report: power_mw 67.251, macro_power_mw 36.266 = memory instances 18.266 + macro_mw 18.000, clock_power_mw 4.517
   clock network: 491 buffers and inverters and 6 clock gates traced from clk, ring_clk (4.517 mW), 0 of them not named clk*; 10398 clock pins reached, 0 of them not Liberty clock pins
   units: 10406 cells by name, 43087 by fan-out, 584 by fan-in; unattributed: 1 cells, 0.000 mW (rebuffer4001); 32 clock pins capped at their cell's internal power

The one unattributed cell is a buffer with no named cell on either side.
The multipliers and adders are summed below. Each multiplier draws 0.91 to
1.11 mW and each adder 0.35 to 0.57 mW.

.. list-table:: Power by unit, mW
   :header-rows: 1

   * - Unit
     - Cells
     - Internal
     - Switching
     - Leakage
     - macro_mw
     - Total
     - Share
   * - ``u_command_queue``
     - 608
     - 3.06
     - 0.07
     - 0.13
     - 3.00
     - 6.26
     - 9.3%
   * - ``u_vertex_store``
     - 4,736
     - 7.35
     - 0.79
     - 0.26
     - 6.00
     - 14.40
     - 21.4%
   * - ``u_plane_buffer``
     - 8,555
     - 10.59
     - 1.32
     - 0.39
     - 9.00
     - 21.30
     - 31.7%
   * - ``u_operand_store``
     - 10,042
     - 1.80
     - 0.87
     - 0.01
     -
     - 2.68
     - 4.0%
   * - ``u_operand_crossbar``
     - 3,690
     - 2.34
     - 1.29
     - 0.01
     -
     - 3.65
     - 5.4%
   * - ``multiplier[0..7]``
     - 13,844
     - 4.45
     - 3.78
     - 0.02
     -
     - 8.25
     - 12.3%
   * - ``adder[0..5]``
     - 6,163
     - 2.07
     - 0.99
     - 0.01
     -
     - 3.07
     - 4.6%
   * - ``u_reciprocal``
     - 4,356
     - 1.43
     - 1.16
     - 0.01
     -
     - 2.60
     - 3.9%
   * - ``u_classifier``
     - 279
     - 0.09
     - 0.02
     - 0.00
     -
     - 0.11
     - 0.2%
   * - ``u_multiply_add_array`` (phase)
     - 18
     - 0.01
     - 0.01
     - 0.00
     -
     - 0.02
     - 0.0%
   * - ``u_ring_node``
     - 1,660
     - 0.32
     - 0.01
     - 0.00
     -
     - 0.34
     - 0.5%
   * - ``u_scheduler``
     - 119
     - 0.05
     - 0.01
     - 0.00
     -
     - 0.06
     - 0.1%
   * - ``u_reset_control``
     - 13
     - 0.00
     - 0.00
     - 0.00
     -
     - 0.00
     - 0.0%
   * - clock tree
     - 491
     - 1.64
     - 2.86
     - 0.00
     -
     - 4.50
     - 6.7%
   * - fill, tap, decap and the unattributed buffer
     - 82,795
     - 0.00
     - 0.00
     - 0.00
     -
     - 0.00
     - 0.0%
   * - Total
     - 137,369
     - 35.22
     - 13.19
     - 0.84
     - 18.00
     - 67.25
     - 100%

.. list-table:: Power by kind of cell, mW
   :header-rows: 1

   * - Kind
     - Cells
     - Total
     - Share
   * - Memories, fixed ``macro_mw``
     - 6
     - 18.00
     - 26.8%
   * - Memories, clock pin
     -
     - 17.11
     - 25.4%
   * - Memories, other pins and leakage
     -
     - 1.15
     - 1.7%
   * - Flip-flops and latches
     - 10,392
     - 13.45
     - 20.0%
   * - Clock gates
     - 6
     - 0.02
     - 0.0%
   * - Clock tree buffers and inverters
     - 491
     - 4.50
     - 6.7%
   * - Hold cells
     - 6,300
     - 0.88
     - 1.3%
   * - Other logic
     - 37,380
     - 12.13
     - 18.0%

.. list-table:: Clock against data, mW
   :header-rows: 1

   * - Part
     - Total
     - Share
   * - Clock tree buffers and inverters
     - 4.50
     - 6.7%
   * - Clock gates
     - 0.02
     - 0.0%
   * - Flip-flop and latch clock pins
     - 8.47
     - 12.6%
   * - Memory clock pins
     - 17.11
     - 25.4%
   * - **Clock**
     - **30.10**
     - **44.8%**
   * - Flip-flops, data side and leakage
     - 4.98
     - 7.4%
   * - Memories, the rest with ``macro_mw``
     - 19.15
     - 28.5%
   * - Other cells
     - 13.02
     - 19.4%
   * - **Data**
     - **37.15**
     - **55.2%**

Idle power
~~~~~~~~~~

The estimate comes from the routed netlist of release-1.0 simulated in
four states with the kit's cell models without timing
(``tests/power/idle_tb.sv``). The resets are held for eight ``ring_clk``
cycles and released, ``clk`` runs at 943 ps and ``ring_clk`` at 4 ns, and
every input stays at its idle value (``vtx_valid``, ``cmd_valid``, the ring
word and ``scan_en`` at 0, ``pln_ready`` at 1). The simulator writes the
toggle counts and high times of every net in a window from 1 us, 1,026
``clk`` cycles after reset, for 3,772 ns (4,000 ``clk`` and 943
``ring_clk`` cycles). The bench fails if a beat is offered or a ring word is
not 0 in the window, or if the window starts less than 200 cycles after
reset. Registers without reset start from a random state, drawn once per
seed (1 to 5). The router then reads the TT Liberty files, the final DEF
and sign-off's TT SPEF, gives each net's activity to all of its pins
(100% of 219,640 pins) and runs ``report_power``, with the port drivers and
loads and no clocks, as sign-off's power run does.

.. code-block:: text

   make idle-power SIGNOFF_OUT=/var/cache/release-1.0/build/signoff/triangle_setup \
       FLOW_RESULTS=/var/cache/release-1.0/build/flow/results/asap7/triangle_setup/base \
       POWER_WORK=build/power/release-1.0

   idle power, start state 1: 39.744 mW (internal 31.283, switching 7.605, leakage 0.855)
   idle power, start state 2: 30.711 mW (internal 26.642, switching 3.228, leakage 0.841)
   idle power, start state 3: 40.034 mW (internal 31.427, switching 7.753, leakage 0.855)
   idle power, start state 4: 30.717 mW (internal 26.648, switching 3.228, leakage 0.841)
   idle power, start state 5: 30.842 mW (internal 26.773, switching 3.228, leakage 0.841)
   idle power: median 30.842 mW of 5 start states, 30.711 to 40.034, memories' macro_mw not added
   workload: 49.251 mW by this flow on sign-off's activity, 49.251 mW in sign-off's instances (both without macro_mw)

The idle engine draws an estimated 30.7 to 40.0 mW, against 49.25 mW
(the same sum without ``macro_mw``) on the workload. The same flow on
sign-off's workload activity gives sign-off's figure to 0.001%, so the two
differ only in activity. The fixed 3 mW per memory is left out, because
it stands for accesses. Adding it as sign-off does would give 48.7 to
58.0 mW.

The start state decides whether the arithmetic keeps running in idle. The
split below was made by hand, with the unit rule of
``scripts/power_breakdown.py`` applied to the runs' per-instance tables.
No target produces it yet.

.. list-table:: Idle power by unit, mW
   :header-rows: 1

   * - Unit
     - Start state 1
     - Start state 2
     - Workload
   * - ``u_plane_buffer``
     - 10.47
     - 10.29
     - 12.29
   * - ``u_vertex_store``
     - 7.02
     - 6.99
     - 8.40
   * - clock tree
     - 4.50
     - 4.50
     - 4.52
   * - ``u_command_queue``
     - 3.13
     - 3.12
     - 3.26
   * - ``u_operand_crossbar``
     - 3.18
     - 1.62
     - 3.65
   * - ``u_operand_store``
     - 1.43
     - 0.90
     - 2.67
   * - ``u_reciprocal``
     - 1.34
     - 0.46
     - 2.60
   * - ``multiplier[0..7]``
     - 6.27
     - 1.36
     - 8.25
   * - ``adder[0..5]``
     - 1.88
     - 0.97
     - 3.07
   * - other units
     - 0.52
     - 0.50
     - 0.53
   * - Total
     - 39.74
     - 30.71
     - 49.25

In every start state the memories' clock pins (17.1 mW), the clock tree
(4.5 mW) and the clock pins of the ungated flip-flops make up most of the
idle power. In state 1, and by its total in state 3, the operand crossbar,
the multipliers, the adders and the reciprocal keep switching with no
triangle in flight, on values that no reset clears.

Not counted
~~~~~~~~~~~

- Glitches: the simulation and sign-off's activity carry no cell delays.
- Accesses of the memories beyond their Liberty views: ``macro_mw`` is left
  out of the idle figure, and the clock-pin energy is the views' 1.345 pJ
  an edge.
- Start states other than the five seeds. The idle figure is an estimate
  for that reason as well.
- The supply network and the input ports' own wires, as in sign-off.

Release 1.1
-----------

Run signoff-11 (``make record`` on the sources of release 1.1), whose
layout is the same file as that of trial gating-2, from which these
tables were first made (``make power-breakdown POWER_RUN=gating-2`` on its
sign-off folder). Power at TT on the workload run falls from 67.25 to
49.76 mW. Two thirds of the fall is at the memories' clock pins, which are
now clocked only in the cycles that read or write them (28% of cycles for
the command queue and the plane banks, 43% for the vertex banks).

.. list-table:: Power by kind, mW
   :header-rows: 1

   * - Kind
     - Release 1.0
     - Release 1.1
   * - memories, fixed ``macro_mw``
     - 18.00
     - 18.00
   * - memories, clock pins
     - 17.11
     - 5.73
   * - memories, other pins and leakage
     - 1.15
     - 1.13
   * - flip-flops and latches
     - 13.45
     - 10.15
   * - clock gates
     - 0.02
     - 0.12
   * - clock tree buffers and inverters
     - 4.50
     - 3.62
   * - hold cells
     - 0.88
     - 0.47
   * - other logic
     - 12.13
     - 10.55
   * - total
     - 67.25
     - 49.76

.. list-table:: Power by unit, mW
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Release 1.1
   * - ``u_plane_buffer`` (3 memories)
     - 21.30
     - 14.04
   * - ``u_vertex_store`` (2 memories)
     - 14.40
     - 10.17
   * - ``u_command_queue`` (1 memory)
     - 6.26
     - 4.16
   * - multipliers 0 to 7
     - 8.25
     - 7.20
   * - clock tree
     - 4.50
     - 3.62
   * - ``u_operand_crossbar``
     - 3.65
     - 3.27
   * - adders 0 to 5
     - 3.07
     - 2.47
   * - ``u_operand_store``
     - 2.68
     - 2.31
   * - ``u_reciprocal``
     - 2.60
     - 2.33
   * - ``u_ring_node``
     - 0.34
     - 0.05
   * - others
     - 0.19
     - 0.14

.. list-table:: Clock and data power, mW
   :header-rows: 1

   * - Part
     - Release 1.0
     - Release 1.1
   * - clock tree buffers and inverters
     - 4.50
     - 3.62
   * - clock gates
     - 0.02
     - 0.12
   * - flip-flop and latch clock pins
     - 8.47
     - 5.39
   * - memory clock pins
     - 17.11
     - 5.73
   * - clock, all
     - 30.10
     - 14.86
   * - data, all (``macro_mw`` included)
     - 37.15
     - 34.91

In the workload the arithmetic is busy: ``pipeline_active`` is high in
81.6% of cycles (sign-off's activity), and the arithmetic's power falls
from 20.4 to 17.6 mW. Its gating shows in the idle
estimate, made as for release 1.0 on the routed netlist of gating-2
(``make idle-power SIGNOFF_OUT=... FLOW_RESULTS=... POWER_WORK=build/power/gating-2``):

.. code-block:: text

   idle power, start state 1: 3.717 mW (internal 1.815, switching 1.048, leakage 0.854)
   idle power, start state 2: 3.978 mW (internal 1.973, switching 1.153, leakage 0.852)
   idle power, start state 3: 4.363 mW (internal 2.163, switching 1.346, leakage 0.854)
   idle power, start state 4: 3.723 mW (internal 1.818, switching 1.050, leakage 0.854)
   idle power, start state 5: 3.919 mW (internal 1.937, switching 1.128, leakage 0.854)
   idle power: median 3.919 mW of 5 start states, 3.717 to 4.363, memories' macro_mw not added
   workload: 31.762 mW by this flow on sign-off's activity, 31.763 mW in sign-off's instances (both without macro_mw)

The idle engine draws an estimated 3.7 to 4.4 mW, against 30.7 to 40.0 mW
in release 1.0, with the same method and its limits. The gating testbench
checks that no memory clock and no gate of the arithmetic passes an edge
while idle, and the start state moves the figure by 0.65 mW at most, against 9.3 mW
in release 1.0. What remains is the free clock tree to the gates and to the
592 flip-flops that no gate covers, and leakage (0.85 mW).
