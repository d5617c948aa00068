Runs route-eco: timing repair on the routed database
=====================================================

The stage ``flow/route_eco.tcl`` repairs the last setup and hold misses
on the routed design with parasitics extracted from the routed wires. The
detailed route step sources it as ``POST_DETAIL_ROUTE_TCL`` once the router
has finished, so the fill and final steps take its result from
``5_2_route.odb``. It does nothing unless ``ROUTE_ECO`` is 1. It extracts
with the platform's rules and reads the result for the slow and the fast
corner, reads the constraints again with the tree in place and restates
the output budgets as the clock tree stage does (``RESTATE_OUTPUT_BUDGETS``).
It then repairs setup to ``ROUTE_ECO_SETUP_MARGIN`` and hold to
``ROUTE_ECO_HOLD_MARGIN``, and legalizes only the cells that are new, moved
or of another outline, with every other cell locked. The global routes are
updated incrementally, the wires of the touched nets are destroyed and the
router routes them again. The stage stops if the router leaves a violation
or an open net. The lines ``route eco:`` of the route step's log give the
worst slack at each corner before and after, and the cells changed.
``reports/.../route_eco_nets.txt`` lists the rerouted nets.

Run on trial grade-1
--------------------

The trial ``build/trial/grade-1`` is a routed layout of the 833 ps grade
from ``rtl/`` as it stands. Its ``5_1_grt.odb``, ``5_1_grt.sdc``,
``5_2_route.odb`` and constraints were copied to ``build/route-eco/``. The
stage ran on its own through the stock flow's ``run`` target, with the
flow's variables as ``tools/flow.mk`` sets them, 4 threads,
``WORK_HOME=build/route-eco/flow``, ``ROUTE_ECO=1``,
``ROUTE_ECO_SETUP_MARGIN=5`` and ``ROUTE_ECO_HOLD_MARGIN=10``. The fill and
final steps (``do-5_3_fillcell`` to ``do-6_report``) then wrote
``6_final.def``, and sign-off timed it with a copy of the trial's
configuration that names that DEF (``signoff run
build/route-eco/signoff.toml -j 4 --only slack --out
build/route-eco/signoff-run7``). The trial's own sign-off run is the
before figure. The stage's figures below split its reading into registers
and outputs.

.. list-table:: Worst slack in ps, stage's estimate and sign-off
   :header-rows: 1

   * - Check
     - Stage, before
     - Stage, after
     - Sign-off, before
     - Sign-off, after
   * - Setup at SS, registers and inputs
     - -33.1
     - 4.9
     - -27.6
     - 7.7
   * - Setup at SS, outputs
     - -0.3
     - -2.4
     - -0.05
     - -1.5
   * - Hold at SS
     - 13.1
     - 19.0
     - 13.7
     - 17.2
   * - Setup at FF, registers and inputs
     - 82.5
     - 83.5
     - 84.7
     - 85.9
   * - Setup at FF, outputs
     - 96.4
     - 92.7
     - 80.6
     - 76.3
   * - Hold at FF
     - 5.5
     - 10.1
     - 7.2
     - 9.8

At TT, sign-off read setup 54.0 ps before and 48.8 after (both at
outputs), hold 12.3 and 14.0. The shift mode's hold equals the functional
mode's at every corner. Before the stage, 28 register endpoints missed
setup at SS, the worst from ``u_reciprocal.stage1_product[8]`` to
``stage2_estimate[21]``. After it sign-off fails on three outputs alone::

    fail output_setup/func/SS: -0.001535 ns (at least 0), u_plane_buffer.refill_taken[8]$_DFF_P_/QN to pln_data[143]; 3 of 292 endpoints miss, by 0.003069 ns in all
    figures: period_ns=0.833 setup_slack_ns=-0.001535 hold_slack_ns=0.009813

The stage added 59 hold buffers, resized 242 cells (168 of them to another
threshold voltage with the same outline, 74 to another outline), and its
repair moved 22. It rerouted 346 nets, 11 of them clock leaf nets that
reach registers of a new size. Standard cells other than fillers, decaps
and taps rose from 52,745 to 52,804, the SLVT share from 13.7% to 13.9%
and the design area from 16,233 to 16,239 um2. The router left no
violation and the route step's antenna check found none. The stage took
34 s on its own, loading and writing the database included, and 38 s
inside the route step, which then took 56 s against 16 s without it.

Outputs
-------

Without the restated budgets, the flow's timer read the outputs about
35 ps worse at SS than sign-off, -34.6 ps at ``pln_data[140]`` against
-0.05, because it counted the reference register's clock arrival with the
early delays and 18.6 ps of reconvergence credit, where sign-off's path
report counts the late delays without credit. A session with the slow
corner alone read -35.5 ps, so timing one corner at a time did not close
that gap. Setup repair then took every move back and changed nothing,
although registers missed by 33 ps. An earlier version of the stage left
the outputs out of setup repair, and sign-off read the registers at
+4.5 ps and ``pln_data[140]`` at -0.28 ps after it.

With the restated budgets the stage reads ``pln_data[140]`` within 0.3 ps
of sign-off at SS, and the repair takes the outputs in. It cannot gain on
them, since their register is clocked about 25 ps after the reference
register, and it traded them for register paths. It sized the inverter
``_049858_`` on the path of ``pln_data[143]`` down from INVx4 to INVx2
(4.5 ps more delay), and that output went from +4.0 to -2.4 ps in the
stage's reading.
Keeping the 1,630 cells of the plane outputs as they were during the
repairs held ``pln_data[140]`` at -0.3 ps through them, but the new wiring
took it to -1.9 ps, so that version passed no better and was not kept.
The outputs' last misses need a change of their clock or their logic. At
FF the restated outputs read 16 ps better than sign-off (92.7 against
76.3 ps), since their budgets are restated at the corner where setup is
worst.

Hold
----

These runs used the earlier version with the outputs out of setup repair.
With a plain hold margin of 10 ps, the repair also padded ends that met
it. It inserted 312 buffers and resized 110 cells, most of them in the
plane port, and still left ``held_data[246]/D`` at 5.4 ps at FF, since its
driver also feeds the output buffer of ``pln_data[246]``. The outputs lost
10 ps. With the router's own option that limits hold repair to ends that
miss the margin, it inserted 14 buffers and left 5.8 ps. The stage adds
the margin to the constraints' hold uncertainty of 8 ps and repairs to a
margin of -0.01 ps, which inserted 55 buffers and reached 10.1 ps. With a
margin of -1 ps it inserted 12 and reached 9.0 ps.

The router also moves wires of untouched nets to reach new pins. Between
the trial's ``6_final.def`` and the stage's, ``scripts/compare_wiring.py``
found 1,426 nets with other wiring outside the 346 rerouted ones, 73 of
them plane outputs and 15 clock nets. Held as special wiring, as the metal
change does, such nets shut in 42 pins of the new buffers, and the router
stopped on pins without access. The moved wiring is in the stage's closing
extraction.

Checks of the stage
-------------------

With ``POST_DETAIL_ROUTE_TCL`` set to the stage and ``ROUTE_ECO=0``, the
route step run again from the trial's ``5_1_grt.odb`` wrote
``5_2_route.odb`` equal byte for byte to the trial's (SHA-1
``1f3cccd216e8``) in two runs, with 4 threads where the trial had 8. With
``ROUTE_ECO=1`` the route step and the stage on its own wrote the same
database (SHA-1 ``a6892128e88d``). With ``DETAILED_ROUTE_END_ITERATION=1``
the router left 246 violations, and the stage stopped with an error and
wrote nothing.

Not run: sign-off's checks other than slack (DRC, antennas, electrical,
equivalence and power among them), equivalence of the changed netlist,
and the 943 ps part's build with the stage switched off. Only one trial
was repaired, so the stage's results on another layout are not known.
