Runs signoff-9 to release-1.0: the release sign-off
===================================================

The closing changes were the fixed outline, the derived cloning rule
(``runs/signoff-8.rst``), ``scan_out[15]`` timed against the ring clock,
hold repaired to 10 ps in the flow, and sign-off compared with a committed
record. Run signoff-9 was the first sign-off of them, clone-2 the second
cloned layout, signoff-10 the run that wrote the record (``make
record``), and release-1.0 the release sign-off from a clean checkout.

Signoff-9
---------

The constraints now timed ``scan_out[15]`` against ``ring_clk``, since
chain 15 ends on ring flip-flops and the timing model's arc already
started there (the views check found the mismatch). Two checks failed on
it, and the run was stopped before its end:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 347 s
           fail other/u_ring_node.ring_out*: u_ring_node.ring_out*, scan_out*: matches no crossing that an earlier entry has not taken; ...
   FAIL  sdc          22 of 23 items passed, 1296 s
           fail output_delay/func: scan_out[15]: [0, 0.283] ns against the mean clock arrival at SS (min at most 0, max at least 1.2)

The path from the last ``ring_out`` flip-flop to ``scan_out[15]`` is no
longer a crossing, so its entry was removed, and the port's output delay
is now 30% of the ring clock's period (1.2 ns in ``func``). With the
flow's hold margin at 10 ps, the worst hold slack rose from +2.3 ps
(signoff-8) to +7.9 ps at FF, and setup slack at SS was +15.8 ps.

Clone-2
-------

The flow of signoff-9 with the cloning stage's guard band at 60 ps
(``CLONE_SLACK_MARGIN=60``, in ``build/clone2``) cloned 23 operand
crossbar registers, one copy each, and raised their slack at the stage by
23.6 to 35.6 ps. With the clones' output nets now named apart from the
clones, sign-off read the cloned netlist throughout:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF FAIL triangle_setup (not signed off): 25 passed; failed: crossings, sdc, exceptions, record; ...

Crossings and sdc failed as in signoff-9, and exceptions because the
constraints changed lines while the run went on. ``make clone-record`` on
it listed the 23 cloned registers with slack +51.8 ps at worst at
sign-off. The cloned layout signed off with less setup slack than
signoff-9 and more cells:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7
     - signoff-9
     - clone-2
     - signoff-10
   * - setup slack at SS, TT, FF (ps)
     - +28.5, +113.7, +155.8
     - +15.8, +100.9, +144.6
     - +10.1, +99.9, +143.5
     - +21.2, +109.9, +155.1
   * - worst hold slack at SS, FF (ps)
     - +19.3, +4.1
     - +24.7, +7.9
     - +20.5, +6.9
     - +18.5, +8.5
   * - standard cells routed, area (um2)
     - 54,650, 8,237
     - not counted
     - 55,333, 8,323
     - 54,569, 8,258
   * - buffers and inverters on the cloned registers' output nets
     - not counted
     - not counted
     - 23
     - 23
   * - power (mW)
     - 67.3
     - not measured
     - 67.5
     - 67.3

Signoff-7's layout was built on another machine and is not at hand, so
its repeaters were not counted; signoff-8 rebuilt its sources here with
+18.9 ps of setup at SS (``runs/signoff-8.rst``).

Signoff-9's layout was replaced by signoff-10's before its cells were
counted. Signoff-10 differs from signoff-9 only in the output delay of
``scan_out[15]``, and its placement moved by that alone, so the
differences between the two show how far a layout moves on a change that
touches no critical path (5.4 ps of setup at SS).

Signoff-10
----------

``make record`` built the layout again and ran ``signoff run
signoff/triangle_setup.toml -j 8 --record``, which wrote
``runs/signoff.csv``:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS triangle_setup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The cloning stage considered 33 registers, with +25.6 ps at worst at the
stage and +37.5 ps at sign-off, and cloned none
(``runs/clone_registers.csv``).

Release-1.0
-----------

A clean clone of commit b0e7b31 with an empty build folder ran ``make
signoff``: synthesis, the layout to GDS, the views and their check, then
``signoff run signoff/triangle_setup.toml -j 8 --release`` and the
project's own checks. It took 33 minutes on 15 cores, beside a CI
rehearsal. Its layout equals that of signoff-10: every slack, the cell
area and the power are the same figures.

.. code-block:: text

   check_views: PASS
   N/A   lock         (no locked folder beside the clone, so nothing was compared)
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 631 of 32566 compare points rest on 20000 random cycles (...)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 62 of the die's 308 windows; --seed draws others
           note: 56760 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS triangle_setup: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone, which has no locked
folder beside it; it passed in signoff-10 in the working checkout, with
the same limits file. The own checks that followed all passed:

.. code-block:: text

   check_floorplan: PASS
   slow clk: 10221 registers, insertion delay 347.7 mean, 337.5 to 376.1 ps, skew 38.6 ps
   fast clk: 10221 registers, insertion delay 198.3 mean, 187.1 to 226.5 ps, skew 39.4 ps
   scan chains: 10391 scan flops, lengths 649 to 650, 0 on no chain
   SCAN SHIFT PASS
   RESET XCHECK PASS        (synthesized netlist)
   RESET XCHECK PASS        (routed netlist)
   clone record: 33 registers considered, 0 cloned, sign-off slack of the considered 37.5 ps at worst
   clone trial: 29 registers cloned, 29 clones recorded, 29 clone flops in the netlist
   scan chains: 10420 scan flops, lengths 651 to 652, 0 on no chain
   equivalence exit 0
   equivalence of the clones exit 0

The cloning record that the run wrote equals the committed
``runs/clone_registers.csv``.

.. list-table:: Release-1.0 against the last closure run before this work
   :header-rows: 1

   * - Figure
     - signoff-7
     - release-1.0
   * - setup slack at SS, TT, FF (ps)
     - +28.5, +113.7, +155.8
     - +21.2, +109.9, +155.1
   * - worst hold slack at SS, FF (ps)
     - +19.3, +4.1
     - +18.5, +8.5
   * - worst hold at the ports at FF (ps)
     - +4.1 (``scan_in[13]``), +13.6 (``ring_in``)
     - +15.5 (``scan_in[4]``), +19.0 (``ring_in[7]``)
   * - clock skew, port skew, clock slew (ps)
     - 44.5, 35.1, 37.2
     - 37.7, 29.1, 38.5
   * - standard cells routed, SLVT
     - 54,650, 9.2%
     - 54,569, 8.7%
   * - IR drop, power
     - 1.61% (11.2 mV), 67.3 mW
     - 1.61% (11.2 mV), 67.3 mW
   * - die
     - 218.214 x 137.160 um
     - 218.214 x 137.160 um, fixed

Signoff-8 showed that the sources of signoff-7 give +18.9 ps of setup at
SS on this machine, so the drop from +28.5 ps is not caused by the
changes. With hold repaired to 10 ps in the flow, the worst hold at the
ports rose from +4.1 to +15.5 ps.

Views check
-----------

``make check-views`` compared the views of signoff-10 and of release-1.0
and passed on both. It compares the LEF's size with the die of the final
DEF, its 501 signal pins with the netlist's ports (names and directions)
and with the edge, layers and span of the integration notes' pin table,
and its VDD and VSS pins with M9. For each of the SS and FF timing models
it compares the 501 ports and their directions with the netlist, requires
setup and hold arcs to the port's clock on every data input and a
clock-to-output arc on every output, and holds the model's voltage and
temperature to the kit's Liberty (0.63 V and 100 C, 0.77 V and 0 C). It
reads the hand-off SDC (1,519 commands) with the netlist and the slow
libraries and fails on any warning. It does not compare the GDS or the
SPEF.

Run on the views of signoff-8, it failed on ``scan_out[15]``, whose arc
in both models starts at ``ring_clk`` while the constraints named
``clk``; that led to the change of signoff-9. Each kind of fault made in a
scratch copy of the views failed it:

.. code-block:: text

   FAIL: lef: SIZE 220.0 BY 137.16 differs from the die, 218.214 x 137.160 um
   FAIL: lef: pin cmd_data[0] (cmd_) on the east edge, not on the west edge
   FAIL: lef: pin vtx_data[5] (vtx_) on M3, not M4/M6
   FAIL: lef: 1 netlist port without a pin: vtx_valid
   FAIL: lef: supply pin VSS is on M8, not M9 only
   FAIL: ss lib: input cmd_data[26] has no setup arc to clk and no hold arc to clk
   FAIL: ff lib: nom_temperature is 25.0, the kit's corner has 0
   FAIL: ff lib: port pln_ready is output, the netlist port is input
   FAIL: sdc: [WARNING STA-0366] port 'vtx_dta[3]' not found. (line 1546)
   FAIL: sdc: read_sdc stopped: Error: triangle_setup.sdc, 1546 invalid command name "set_port_budget"

The fast timing model and the fast clock report now read the same FF
libraries as the flow and sign-off; before, they also read a later
release of the RVT SIMPLE library.

Floorplan check on the fixed outline
------------------------------------

The floorplan check now holds the die and the core to the fixed figures.
A copy of signoff-8's floorplan DEF with the die widened to 220 um failed
it:

.. code-block:: text

   FAIL: die is 0.000 0.000 220.000 137.160, not the fixed 0 0 218.214 137.160
   check_floorplan: 1 failures

Not run
-------

The timing models were not read into a timing run of a raster engine, and
the GDS and SPEF views were not compared with anything beyond sign-off's
own checks of the layout. ``make bench-multipliers`` was not run again.
