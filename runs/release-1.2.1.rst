Release 1.2.1: STATUS bit 1 in metal on release 1.2's layout
============================================================

The change request asks for a bit that tells software from the ring when
the engine has drained. STATUS bit 1 (BUSY) is the engine's busy state,
copied into the counter snapshot at the same core clock edge as the
counters, and the metal revision rises to 1 (interface manual, section
Engine busy). It is made in metal alone on release 1.2's routed layout,
whose final DEF the base build checks against run release-1.2's
(``make base-check``).

Choosing the logic
------------------

Combinational nets of the routed netlist carry generated names, so the
candidate inputs were found by simulating release 1.2's netlist, cell by
cell from the Liberty functions, against random register values and
comparing each net with the functions that the change needs. Three nets
matched exactly: ``accepted`` (``_47060_``, and its complement
``_47059_``), ``queue_empty`` (``_47065_``) and the output FIFO's
``fifo_count != 0`` (``remap6089``). No net held ``outstanding != 0``,
``next_valid`` or the STATUS address decode whole. The RTL was written to
match what the netlist has, so that the change proves equal to it: the
command term is ``accepted``, a non-empty queue, the queue read or the head
register (not the outstanding count), the credit term is bit 6 of the
credits (which never exceed 64), and the beat term is ``next_valid`` or
``pln_valid``. The STATUS read select is formed from four existing decode
nets (``_48511_``, ``_48510_``, ``_49401_``, ``_49437_``).

Runs eco-4 to eco-6
-------------------

Eco-4 built the read path with the AO22 of group 7 and that group's spare
TIEHI as its constant input, and stored the complement of BUSY in both
spare flip-flops. The layout routed clean and timing passed, but

.. code-block:: text

   fail cells_added: 1 (at most 0)

although placement and base layers were unchanged: the spare TIEHI had no
connection at all in the base, and sign-off's frozen figures count such a
cell as absent, as eco-2 had found for a removed one. The equivalence
proof of eco-4 also ended undecided (exit 2, ``ring_out[1]`` left open),
since the flip-flops held the complement of the RTL's registers.

Eco-5 stores BUSY in its true sense in both flip-flops and builds the read
path as an OAI21 of complements, with no tie cell. The proof still ended
undecided, with the two spare flip-flops among the registers without a
partner:

.. code-block:: text

   diagnosis: registers without partner (no port rests on them): ... candidate spare_g00_dff0, ...
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Eco-6 is eco-5's layout, proved through a copy of its netlist in which the
two flip-flops carry the names of the RTL registers that they implement
(``eco/status-busy/registers.txt``, ``scripts/rename_instances.py``); the
copy differs in those two instance names alone. The proof then passed:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up in whatever state serves; golden_x: dont_care; control_rule: off; boxes, compared at their pins alone: 6

Mode replace claims that every power-up state of the changed netlist acts
as some power-up state of the RTL, with the scan enable at 0. Registers are
free, not paired one to one, since synthesis removed register bits of the
reciprocal unit that the RTL keeps (the proof lists them without a
partner). Clock and reset glitches are not
looked for (``control_rule: off``), and the six memories are compared at
their pins.

Spares taken
------------

The change file connects 21 spare cells; ``make eco-spares`` lists them
with the routed length of the longest net that each one joins (for a
flip-flop's clock pin, the whole leaf net):

.. list-table::
   :header-rows: 1

   * - Group
     - Cell
     - Longest net
     - Routed (um)
   * - 0
     - ``nand0``, ``nand1``, ``nor0``
     - ``eco_commands_idle``
     - 30.4
   * - 6
     - ``dff0``
     - ``clknet_leaf_0__11457_``
     - 42.8
   * - 6
     - ``dff1``, ``nor1``
     - ``_14007_`` (the ring reset)
     - 38.4
   * - 6
     - ``nand0``, ``nand1``, ``nor0``, ``inv0``, ``buf0``, ``buf1``
     - ``eco_status_read_n``
     - 24.0
   * - 7
     - ``inv0``, ``oai0``
     - ``eco_status_read_n``
     - 24.0
   * - 9
     - ``oai0``, ``nor0``, ``inv0``
     - ``eco_beats_idle_west``
     - 63.4
   * - 20
     - ``buf0``
     - ``eco_beats_idle_east``
     - 91.4
   * - 44
     - ``nand0``, ``nor0``, ``buf0``
     - ``eco_beats_idle_east``
     - 91.4

The longest new wire is the beat term's, 91.4 um from group 44 at the
plane buffer to group 20 in the middle of the core, and 63.4 um on to
group 9 beside the command queue. No spare TIEHI or TIELO is used.

Clock leaves
------------

The core's copy hangs on ``clknet_leaf_0__11457_`` (32 counter hold
registers) and the ring node's copy on ``clknet_leaf_3__11455_`` (12
snapshot registers). ``make leaf-latency`` compares the clock arrival at
the other sinks of each leaf between the base (``signoff run
signoff/triangle_setup.toml --only slack``) and the change's sign-off, at
the rising edge with sign-off's derates. Run release-1.2.1a gave:

.. code-block:: text

   latency SS: clknet_leaf_0__11457_: 32 sinks, mean late arrival 341.1 ps before, largest change late +3.9 ps, early +3.1 ps; new sinks: spare_g06_dff0/CLK
   latency SS: clknet_leaf_3__11455_: 12 sinks, mean late arrival 336.9 ps before, largest change late +0.4 ps, early +0.3 ps; new sinks: spare_g06_dff1/CLK
   latency FF: clknet_leaf_0__11457_: 32 sinks, mean late arrival 194.8 ps before, largest change late +3.6 ps, early +2.8 ps; new sinks: spare_g06_dff0/CLK
   latency FF: clknet_leaf_3__11455_: 12 sinks, mean late arrival 191.8 ps before, largest change late +0.2 ps, early +0.2 ps; new sinks: spare_g06_dff1/CLK

The stage routes a tapped net anew as a whole, so the other sinks of each
leaf see its new wiring as well as the added pin. The counter hold leaf is
up to 3.9 ps later at SS; how much of that the pin and how much the new
wiring adds was not separated. Sign-off's clocks check passed on the
changed layout.

New paths
---------

``make eco-paths`` times each path that the change made, with sign-off's
database, libraries, effective constraints and parasitics, in both modes
at SS and FF (``eco/status-busy/paths.txt``). The table is from run
signoff-13 (slack in ps, "none" where the constraints time no such path;
``shift`` runs both clocks at 10 ns):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup func SS / FF
     - Hold func SS / FF
     - Setup shift SS / FF
     - Hold shift SS / FF
   * - read_pending to the core copy
     - +571.9 / +755.3
     - +167.0 / +70.7
     - +9628.9 / +9812.3
     - +167.0 / +70.7
   * - pln_valid to the core copy
     - +400.1 / +657.7
     - +330.0 / +150.6
     - +9457.1 / +9714.7
     - +330.0 / +150.6
   * - credits[6] to the core copy
     - +674.6 / +809.0
     - +94.6 / +33.2
     - +9731.6 / +9866.0
     - +94.6 / +33.2
   * - any start to the core copy
     - +222.3 / +576.3
     - +94.6 / +33.2
     - +9279.3 / +9633.3
     - +94.6 / +33.2
   * - core copy to ring copy
     - +727.8 / +842.6
     - none / none
     - +9704.2 / +9840.3
     - +85.8 / +39.1
   * - ring reset to ring copy
     - +3672.9 / +3819.8
     - +157.7 / +74.4
     - +9672.9 / +9819.8
     - +157.7 / +74.4
   * - ring copy to ring_out[1] register
     - +3769.4 / +3870.0
     - +90.9 / +40.6
     - +9769.4 / +9870.0
     - +90.9 / +40.6
   * - any start to ring_out[1] register
     - +3352.3 / +3666.8
     - +90.9 / +40.6
     - +9352.3 / +9666.8
     - +90.9 / +40.6
   * - ring_out[1] register to its port
     - +1844.8 / +1914.4
     - +43.9 / +16.3
     - +6844.8 / +6914.4
     - +43.9 / +16.3

The worst setup of a new path is the beat term into the core's copy, from
the plane buffer across the core, with +222 ps at SS. The taps into the
core's copy hold by +33.2 ps at FF (the credit bit, whose register lies
8 um from the spare gates), the crossing from the core's copy to the ring
node's copy by +39.1 ps in ``shift`` at FF with the two spare buffers in
it, and the read path to ring output bit 1 by +40.6 ps at FF. In ``func``
the constraints bound the crossing by 943 ps of delay and take no hold
across the clocks; it has +727.8 ps at SS. No path failed, so no timing
fix in metal was needed.

DRC windows
-----------

The change's 44 rerouted nets cross 35 of sign-off's 308 DRC windows
(``scripts/drc_windows.py``): the ring node's corner, the command queue,
and a row of windows along y = 49 to 59 um from the plane buffer to the
command queue. Each draw checks 62 windows. Draws with seeds 2 to 94 were
started on the changed layout and stopped once their windows were cut,
unless a draw held a window of the new wiring that no draw before it held;
seeds 2, 4, 8, 11, 25, 42 and 44 were then run in full, and they and the
default draw (that of every sign-off run) passed:

.. code-block:: text

   seeddefault holds 9 of the 35: (1, 1), (1, 2), (2, 4), (5, 4), (9, 5), (10, 5), (11, 5), (18, 5), (20, 5)
   seed2 adds 6: (1, 4), (3, 2), (6, 4), (6, 5), (8, 5), (19, 5)
   seed4 adds 4: (2, 0), (16, 5), (17, 5), (18, 4)
   seed8 adds 4: (1, 5), (2, 1), (2, 2), (4, 4)
   seed11 adds 4: (2, 5), (3, 3), (3, 4), (17, 4)
   seed25 adds 3: (2, 3), (7, 5), (12, 5)
   seed42 adds 1: (0, 5)
   seed44 adds 1: (13, 5)
   covered 32, missing (3, 5), (14, 5), (15, 5)

Windows (14, 5) and (15, 5) lie wholly over the third plane buffer memory
and (3, 5) two thirds over the first vertex memory; the beat term's wire
crosses them on M4 to M7. Of the 77 windows that are more than half
memory, the eight draws held only 10, against about 64 for a uniform
draw, and none of some 80 probed seeds held any of these three. They
remain unchecked by sign-off's deck. The router's own DRC check of the
whole changed layout found no violation (``eco: 45 nets touched, 44
rerouted, 0 violations``). ``make eco-drc-draws`` runs the seven seeds
again and fails on the three windows.

Testbench
---------

The top-level testbench's new STATUS checks (design review, row 16) read
STATUS bit 1 under back-pressure, through a drain to idle, through
culled-only streams, with a third beat held in the port register, and
across both resets in traffic and idle. Over the 12 runs of the bench
(sign-off's bench check, 16 of 16 items), 44 reads fell where the engine
was busy throughout the window, 90 where it was idle throughout, and 7
where either value passes. The ring unit testbench judged 1,287 reads of 0
and 1,327 of 1 against its model. A ring reset now reads SENT and STATUS as
the first packets after it, and mutant 104 (the snapshot not cleared by a
ring reset) no longer survives sign-off's draw. Each new check failed on a
planted fault in a copy of the RTL: bit 1 tied to 0 or to 1, BUSY without
the port register term (the held third beat read 0), the busy bit or the
whole snapshot not cleared by a ring reset, and bit 1 taken from the live
state rather than the snapshot.

BUSY without its command term passes every testbench. The term matters
only in the first five cycles after an idle engine takes a command, before
it issues, and a read's window reaches back 11 ring clock cycles, so no
read can be judged busy-throughout on it. Checking it would need the
engine's state edge by edge inside the core, which the top-level
testbench does not read.

Scan
----

The two spare flip-flops are on no chain, so scan neither loads nor
unloads them. The faults of the busy logic before them (groups 0, 9, 20
and 44, and the buffers and reset gate of group 6) and of the flip-flops
themselves cannot be controlled or observed by scan. The STATUS decode and
the output gate lie between scanned flip-flops, except the gate's input
from the ring node's copy. These faults are covered by the testbench's
BUSY checks, which sign-off's gate-level simulation runs on the routed
netlist (24 of 24 items in signoff-13), and a production test must read
STATUS once with the engine idle and once held busy by back-pressure.

Signoff-13: the record
----------------------

``signoff run signoff/triangle_setup_eco.toml --record`` on eco-6's
layout, in its own folder, passed every check and wrote the figures that
later runs compare with (``runs/signoff.csv``):

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        11 of 11 items passed
   SIGNOFF PASS triangle_setup: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-12)
     - Release 1.2.1 (signoff-13)
   * - setup slack, func, SS / TT / FF (ps)
     - +24.1 / +122.1 / +165.4
     - +24.1 / +122.4 / +166.1
   * - hold slack, func, SS / FF (ps)
     - +25.1 / +9.9
     - +25.1 / +9.9
   * - hold between the clocks, shift, FF (ps)
     - +38.2 / +48.7
     - +37.9 / +48.6
   * - power, TT, workload (mW)
     - 49.476
     - 49.482
   * - IR drop
     - 1.11%
     - 1.11%
   * - synthesized cells
     - 42,026
     - 42,110 (release 1.2.1's RTL)
   * - wire length (um)
     - 411,118
     - 411,533
   * - cells added, removed, resized, moved; nets rerouted
     - -
     - 0, 0, 0, 0; 44
   * - coverage; mutants all / control
     - 100/100; 28/30, 19/20
     - 100/100; 28/30, 20/20

The first record run (record-1) passed 27 checks, but the power and IR
checks could not build their activity simulation: the disk had filled
with the folders of the stopped DRC probes (about 580 MB each). They were
deleted and the record was run again as signoff-13.

Release-1.2.1a and release-1.2.1
--------------------------------

``make signoff`` in a clean clone of commit 237c51d, with an empty build
folder (run release-1.2.1a), rebuilt release 1.2's base and changed it:

.. code-block:: text

   base: .../build/flow/results/asap7/triangle_setup/base/6_final.def equals release 1.2's final DEF
   eco: 45 nets touched, 44 rerouted, 0 violations
   compare_wiring: 52230 nets in the base, 52251 after, 45 changed, 0 special nets changed
   compare_wiring: PASS
   check_views: PASS
   eco: the base with status-busy's patches equals rtl/ and tb/
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), ...
   instances: 128634 in base, 128634 in ECO, 0 removed or moved, 0 added or moved (556989 and 557223 via instances not compared)
   base geometry: 18 layers compared flat, 0 differences
   base layers: PASS
   spares: 21 taken by a change: ...
   spares: PASS

Sign-off of the change with ``--release`` compared its figures with
signoff-13's record:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  goals        11 of 11 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS triangle_setup: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Lock has no locked folder beside a clone. The project's own checks passed
(floorplan check, clock report, cloning trial and its equivalence,
base-layer self-test, scan shift through all 16 chains of the changed
netlist, four-state reset check on the changed synthesized and routed
netlists, cloning record, new paths) but one: the revision flip proof on
the changed routed netlist ended undecided (exit 2), meeting the two spare
flip-flops under their place names as the change's equivalence proof had.
``make signoff`` now gives the flip proof the change's register map
(commit 13e0a9e), and the proof passed on the same netlist (exit 0).

Run release-1.2.1, ``make signoff`` in a clean clone of commit 13e0a9e
with an empty build folder, took 72 minutes. Its
base, change, proofs and base-layer check gave the lines above again, and
its sign-off:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  goals        11 of 11 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS triangle_setup: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The project's own checks passed, the revision flip proof among them:

.. code-block:: text

   check_floorplan: PASS
   clone trial: 2 registers cloned, 2 clones recorded, 2 clone flops in the netlist
   equivalence of the clones exit 0
   base layers self-test: PASS (10 cases)
   SCAN SHIFT PASS
   RESET XCHECK PASS (changed synthesized netlist)
   RESET XCHECK PASS (changed routed netlist)
   clone record: 23 registers considered, 0 cloned, sign-off slack of the considered 52.7 ps at worst
   flip revision: 16 bits swapped, 32 tie outputs connected
   equivalence exit 0
   eco paths: every new path has positive slack

The four-state reset check on the changed routed netlist found no unknown
control output after reset (ring_out known from edge 3). The spare
flip-flops have no reset: the ring reset clears the ring node's copy
through its data input while it holds the snapshot gate open, and the ring
node loads the core's copy only when a round ends, after a capture has
loaded it, so STATUS bit 1 never reads an unknown value.

CI
--

The test command in a clean clone of commit 31648cb with an empty home
(``.ci/run``) ended with exit 0 in 18 minutes 19 seconds beside the
release run. Its function checks judge release 1.2.1's RTL and bench
(bench 16 of 16, coverage 100/100, mutants 28/30 and 20/20, survivors 2
and 14), and its layout part places the base, proves the placed netlist
equal to the base's RTL, runs the revision flip proof on it and the early
sign-off. The commits after 31648cb change the flip proof's call in ``make
signoff`` and documents, which CI does not run.

Open
----

* Three DRC windows of the new wiring, over memories, were not drawn by
  any seed (section DRC windows).
* BUSY without its command term passes every testbench (section
  Testbench).
* The counter words' crossing lost 0.3 ps of hold in ``shift`` at FF, and
  the integration notes' clock phase figure fell from 38 to 37 ps; the
  cause was not traced.
* The equivalence and revision flip proofs of the changed netlist rest on
  a copy in which the two spare flip-flops carry the RTL registers' names;
  sign-off's own equiv and rtl checks passed on the netlist as it is.
