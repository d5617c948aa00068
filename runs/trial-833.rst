Trials at 833 ps: the current RTL at a shorter core clock
==========================================================

These runs measure how far release 1.2.1's RTL is from a core clock of
833 ps at SS (0.63 V, 100 C), with the same ports, cycle behaviour
(latency 56, one triangle every 5 cycles at 8 multipliers), outline and
floorplan. They are trials, each in a folder of its own under
``build/trial``, and no release. The locked limits and the delivered flow
stay at 943 ps. A trial's constraints are the delivered ones with the core
clock at 833 ps, written by ``scripts/period_sdc.py``, so the uncertainties
(28 ps setup, 8 ps hold), the 5% derate and the port budgets in absolute
time (vertex 425 ps, command 377 ps, plane 613 ps, ring 2 ns) are
unchanged. The one-period bounds on the resets and crossings follow the
period. RTL changes tried here stay out of ``rtl/`` and are kept as patches
in ``runs/trial-833/``.

Commands (``TRIAL_PATCHES``, ``TRIAL_PERIOD_PS`` and flow variables on the
command line)::

    make trial-cts TRIAL=fix2-833 TRIAL_PATCHES=runs/trial-833/port_two_registers.patch \
        SYNTH_ESTIMATE_FIGURES="derate 0.10"
    make trial-final TRIAL=fix2-833 ...      # routing, where a trial went that far
    make trial-signoff TRIAL=fix2-833         # signoff run --only slack on the routed trial
    make trial-report TRIAL=fix2-833          # slack by class, cells, Vt mix, power
    make port-lockstep                        # the port structure against the delivered one

Timing by class comes from ``scripts/trial_timing.tcl`` in OpenROAD, one
corner (SS), reading the DEF with the placement estimate of the parasitics
(clock wires at M5, as the flow's settings) or, for a routed trial, the
flow's SPEF. Every endpoint's worst path is classed by its start and end:
ports first, then memory pins and clock-gate enables, then the register
that ends it. On the two routed trials that sign-off also timed, this
estimate read 0.6 and 2.3 ps below sign-off's slack check.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and settings
     - Setup at SS after the clock tree (ps)
     - Routed, sign-off slack (ps)
   * - period-833
     - current RTL, delivered flow
     - -82.9, 235 endpoints
     - not routed
   * - port-833, port-800
     - hold multiplexer at the port (``port_hold_mux.patch``)
     - -61.8 (833), -66.1 (800)
     - not routed
   * - derate-833
     - current RTL, synthesis with the 5% derate
     - -98.6, one endpoint (the port gate)
     - not routed
   * - fix-833, fix-800
     - two-register port with the enable registered (``port_two_registers_enable.patch``), synthesis with the 5% derate
     - -3.0 (833), -1.6 (800)
     - setup -3.0, hold +9.4 (833); setup -35.8, hold +7.9 (800)
   * - fix2-833, fix2-800
     - two-register port with pln_ready registered alone (``port_two_registers.patch``), synthesis derate 0.10
     - -1.9 (833)
     - setup +1.6, hold +6.5 (833); setup -55.0, hold +5.8 (800)
   * - fix3-833
     - as fix2-833, with the flow's repair asked for 15 ps of setup margin (``SETUP_SLACK_MARGIN=15``)
     - -37.2 by the router's own estimate
     - setup -16.3 (multiplier stage 1), hold -2.8 (pln_ready at FF)

Sign-off's figures come from ``make trial-signoff`` (``signoff run
--only slack`` on a configuration that the target writes from the
specification's limits and the delivered settings, with the trial's
constraints). The other columns come from ``make trial-report``.

The current RTL at 833 ps (period-833)
--------------------------------------

With ideal clocks the placement met 833 ps with +51.2 ps. After the clock
tree, 235 endpoints failed:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - Worst slack (ps)
   * - plane port in (pln_ready to the port clock gate)
     - 1
     - 1
     - -82.9
   * - multiplier stage 1
     - 1,376
     - 174
     - -49.1
   * - reciprocal stages 1, 2, 3, 5
     - 569
     - 59
     - -49.8
   * - adder stage 1
     - 780
     - 1
     - -13.9
   * - adder stage 2, multiplier stage 2 and output, reciprocal stages 4 and 6
     - 2,290
     - 0
     - +18.1
   * - plane port out
     - 258
     - 0
     - +32.7
   * - plane buffer
     - 2,436
     - 0
     - +64.9
   * - memory pins (into the macros)
     - 1,105
     - 0
     - +65.4
   * - clock-gate enables other than the port gate
     - 66
     - 0
     - +89.9
   * - operand crossbar
     - 2,011
     - 0
     - +145.3
   * - vertex and command ports
     - 168
     - 0
     - +143.2
   * - classifier
     - 132
     - 0
     - +52.1

Cell area 7,779.0 um2 after the tree (7,576.6 placed), SLVT 11.2%, LVT
24.5%, RVT 64.3% (``scripts/netlist_summary.py`` on the netlist written
after the tree, tap cells left out).

Two causes stand behind these misses:

- The port clock gate is clocked 170 ps before the mean arrival and its
  enable must come from pln_ready, which arrives 613 ps after it. Its path
  (input buffer, NAND2, the gate's 41 ps setup) missed by 82.9 ps.
- The router's repair stops trying harder once one miss exceeds 4% of the
  period, as its log says, and then neither upsizes further nor skews the
  clock tree. With the port path beyond reach, it left the datapath
  misses as well and took 4,244 SLVT cells back to LVT. On the worst
  datapath path the launch register is clocked 16 ps after the capture
  register, and synthesis, which counts no derate, had built the stages
  for 833 ps exactly (its estimate: met with 0 ps to spare), so the 5%
  derate on the data path was not covered.

Worst path of multiplier stage 1 (excerpt, ``path_multiplier_stage1.txt``)::

    387.1  clock network delay (propagated)          launch, operand crossbar register
    ... FAx1 chain of the partial product tree, AO332 carry chain ...
    1220.9 data arrival time
    335.1  clock network delay (propagated)          capture, stage 1 register
     35.7  clock reconvergence pessimism
    -49.1  slack (VIOLATED)

Worst path of the plane port (excerpt)::

    613.0   986.5 ^ input external delay
      9.2   995.7 ^ pln_ready (in)
     14.4  1010.1 v remap3636/Y (INVx3_ASAP7_75t_SL)
     35.4  1045.5 ^ remap6459/Y (NAND2x1_ASAP7_75t_SL)
    203.0  1036.0   clock network delay (propagated)   the port gate's clock
    -41.4   966.5   library setup time
    -80.7 slack (VIOLATED)

The plane port
--------------

The port register must hold its beat in every cycle in which pln_valid is
1 and pln_ready is 0, so the next value at the port depends on pln_ready
of this cycle for all 258 bits. Three structures were tried:

- The delivered clock gate (period-833): its enable is clocked about
  170 ps early, so pln_ready has about 60 ps less than the period leaves.
- A hold multiplexer at the D input of each port register
  (``port_hold_mux.patch``, port-833): pln_ready then reaches 268 D inputs,
  whose buffer tree took 196 ps from the pin, and the port registers were
  clocked 63 ps early. It missed by 61.8 ps, so no gate-free enable closes
  the port.
- Two registers behind a multiplexer (``port_two_registers.patch``): the
  port shows either the next beat, loaded in every cycle, or the beat shown
  in the cycle before, held in a second register. A register that took
  pln_ready at the last edge, together with a register that took the rest
  of the enable (no beat shown, or a reset), chooses between them. pln_ready
  reaches only the D inputs of its 17 copies (one for each 16 data bits, one
  for the control bits). The FIFO read pointer and the count of started
  triangles take the last beat's transfer one cycle late, from the chosen
  register. A first version registered the whole enable in 9 copies
  (``port_two_registers_enable.patch``), which put an OR gate on the
  pln_ready path.

``make port-lockstep`` runs the delivered plane buffer and a patched copy
side by side and compares pln_valid, pln_data, pln_external, the two
credits and the busy term in every cycle, over three seeds of 200,000
cycles of random traffic, pln_ready patterns and resets: 253,427 transfers
and 294,043 stalled cycles, no mismatch for any of the three structures.
Two planted faults in the two-register port failed it (the count of started triangles
left out: 178,801 mismatches; the held register loaded with the next beat:
83,040). The top-level testbench of release 1.2.1 passed all twelve runs at
943 ps on the RTL with the first version. This is simulation, not a proof:
the two ports hold the state in different registers, so the equivalence
checker, which pairs registers, cannot compare them.

Its cost, from the trials' netlists and power reports:

.. list-table::
   :header-rows: 1

   * - Item
     - Two-register port
   * - flip-flops
     - 294 more (258 held, 17 and 17 choosing, 2 for the late pointer update), one clock gate fewer
   * - area
     - about 141 um2 more by cell areas (294 SDFHx1 at 0.365 um2, 258 AO22x1 at 0.131 um2), 1.8% of release 1.2's 7,672.9 um2
   * - power at TT
     - 2.61 mW for the port's 1,399 cells in fix2-833, against 0.35 mW for the delivered port's 517 cells in release 1.2's placement; the 258 held flip-flops are clocked in every cycle

On the routed fix2-833 the port kept +16.4 ps on pln_ready by the
OpenROAD estimate and +1.6 ps on the outputs by sign-off, where the
delivered gate missed by 82.9 ps after the tree.

What closes each class at 833 ps
--------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Fix, and the trial that showed it
   * - plane port in and out
     - the two-register port (fix2-833, routed: +16.4 in, +1.6 out by sign-off)
   * - multiplier stage 1, reciprocal stages 1 to 5, adder stage 1
     - synthesis that counts the constraints' 5% derate (``SYNTH_ESTIMATE_FIGURES="derate 0.05"``): with the port gate still failing, derate-833 left every datapath class at +20.8 ps or more after the tree. Routed, fix-833 kept +6.2 ps in multiplier stage 1
   * - operand crossbar, classifier, memory pins, clock-gate enables, vertex and command ports, plane buffer
     - none needed: +33 ps or more in every trial at 833 ps

Not needed at 833 ps, so not tried: moving logic between stages, duplicating
operand registers, and another Vt mix. The repair ends each trial near 0 ps
because it recovers area and power from any slack beyond its margin
(``-setup_margin 0`` in the flow), so a trial's final slack is no measure
of the room left. derate-833, whose repair stopped early, shows that room:
+20.8 ps in multiplier stage 1 and +29.9 ps in the reciprocal.

Area, threshold voltages and power
----------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cell area after the tree (um2)
     - SLVT / LVT / RVT (%)
     - Power at TT, estimate (mW)
   * - period-833
     - 7,779.0
     - 11.2 / 24.5 / 64.3
     - 64.2
   * - derate-833
     - 8,042.7
     - 16.3 / 23.0 / 60.7
     - 70.8
   * - fix-833
     - 8,091.3
     - 16.3 / 21.6 / 62.1
     - 67.2
   * - fix2-833
     - 8,163.1
     - 12.2 / 23.7 / 64.0
     - 70.2

The areas include the 864 spare cells, the clock tree and hold cells.
Release 1.2's routed area is 7,780.7 um2 with spares. SLVT stays well
within 35% of cells.

Power is estimated by ``scripts/trial_power.tcl`` at TT on the placed
trial: the workload activity of sign-off run signoff-13 at the ports and at
the pins of flip-flops, clock gates and memories, scaled by 943/833 for the
shorter period, propagated through the logic by the timer, with the
placement estimate of the wires. The same method on release 1.2's placement
at 943 ps gives 62.70 mW, against the 49.48 mW that sign-off measured, so
each trial's figure is its ratio to that placement times 49.48 mW. The
frequency alone would give 56.0 mW. The rest comes from the larger, faster
cells and, in the fix trials, the port's held register.

The repair and the port estimate
--------------------------------

The router's estimates after its repairs read the port outputs 20 to
40 ps worse than OpenROAD and sign-off read the same layout (fix-833
routed: -22.9 ps in the flow's final report, -3.6 ps by OpenROAD on the
same SPEF, -3.0 ps by sign-off). The flow's session holds both corners, and
the port budgets' reference register is then chosen against both corners'
means, where sign-off chooses it at each corner alone. In fix3-833 the
repair was asked for 15 ps of margin. With the outputs' estimated miss
beyond 4% of the period it stopped trying harder and left 70
multiplier and reciprocal endpoints failing by up to 16.3 ps, where
fix2-833, the same RTL and synthesis without the margin, had met. A flow
for the speed grade should time the ports as sign-off does before it asks
the repair for margin.

The shortest period
-------------------

833 ps is met with latency 56 and one triangle every 5 cycles, but without
margin. Routed trial fix2-833 passed sign-off's slack check with +1.6 ps of
setup (plane port outputs) and +6.5 ps of hold, on one layout. The tightest
classes there were the port outputs (+1.6), multiplier stage 1 (+5.6) and
reciprocal stage 1 (+6.1) by the OpenROAD estimate on the same SPEF.
fix-833 missed by 3.0 ps and fix3-833 by 16.3 ps, so between layouts that
differ in one setting the result moves by more than the margin.

The worst path of fix2-833 in sign-off's report (``timing/func/SS/setup.rpt``,
times in ns, clock tree cells left out)::

    0.3620 ^ u_plane_buffer.ready_taken[8]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    0.4133 ^ u_plane_buffer.ready_taken[8]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
    0.4449 ^ _052241_/Y (AND2x6_ASAP7_75t_SL)      ready or refill taken
    0.4586 v remap6269/Y (INVx8_ASAP7_75t_SL)
    0.4818 v rebuffer6817/Y (BUFx6f_ASAP7_75t_SL)
    0.5009 ^ remap6258/Y (OAI22x1_ASAP7_75t_SL)    the port multiplexer
    0.5281 ^ output326/Y (BUFx6f_ASAP7_75t_SL)
    0.5381 ^ pln_data[130] (out)
    1.1807 ^ u_vertex_store...data[68]$_DFF_P_/CLK  reference register at the mean arrival
   -0.6130   output external delay
    0.0016   slack (MET)

The placed layout of fix2-833 after the clock tree is
``runs/trial-833/placed.png`` (``make trial-picture``, reduced to 800
pixels). The output stage sits between the two east memories, next to the
pln_ pins.

800 ps was not met: fix-800 missed by 35.8 ps and fix2-800 by 55.0 ps
(sign-off). At 800 ps the multipliers missed by up to 35.8 ps, the
reciprocal by 24.3 ps, pln_ready by 25.1 ps and the port outputs by
16.2 ps (fix-800). The plane port's budget is absolute, so at 800 ps
159 ps remain from the mean clock arrival to the pins after the
uncertainty. Between the choosing register and a pin there are its clock
to output (55 ps), the select buffer (30 ps), the multiplexer (30 ps) and
the output buffer and wire (35 ps), and the port paths lose about 20 ps to
the derate on the clock tree's insertion beyond its common part. More
pipeline stages do not help there. Below about 830 ps the plane port needs a shorter budget outside the
block or a port that drives its pins straight from registers, which the
pln_ready handshake does not allow without a cycle of latency at the port.
In the datapath, 800 ps would need multiplier stage 1 and the reciprocal's
stages shortened, for instance by moving the carry-propagate adder of the
partial products into stage 2, which costs registers.

Not run or not checked
----------------------

- The trials are single layouts. No trial went past sign-off's slack check:
  no DRC, power, IR drop, equivalence or gate-level simulation of a trial.
- The two-register port was checked by simulation (lockstep and the
  top-level testbench at 943 ps), not proved.
- Why the router's estimate of the port outputs differs from sign-off's
  was reasoned from the reference register's choice, not traced.
- The power figures are estimates from the placement, with propagated
  activity inside the logic.
