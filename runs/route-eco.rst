Runs route-eco: timing repair on the routed database
=====================================================

The stage ``flow/route_eco.tcl`` repairs the last setup and hold misses
on the routed design with parasitics extracted from the routed wires. The
detailed route step sources it as ``POST_DETAIL_ROUTE_TCL`` once the router
has finished, so the fill and final steps take its result from
``5_2_route.odb``. It does nothing unless ``ROUTE_ECO`` is 1. It reads the
constraints again with the tree in place, extracts with the platform's
rules, reads the result for the slow and the fast corner, repairs setup to
``ROUTE_ECO_SETUP_MARGIN`` and then hold to ``ROUTE_ECO_HOLD_MARGIN``, and
legalizes only the cells that are new, moved or of another outline, with
every other cell locked. The global routes are updated incrementally, the
wires of the touched nets are destroyed and the router routes them again.
The stage stops if the router leaves a violation or an open net. The lines
``route eco:`` of the route step's log give the worst slack at each corner
before and after, with and without the outputs, and the cells changed.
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
build/route-eco/signoff``). The trial's own sign-off run is the before
figure.

.. list-table:: Worst slack in ps, stage's estimate and sign-off
   :header-rows: 1

   * - Check
     - Stage, before
     - Stage, after
     - Sign-off, before
     - Sign-off, after
   * - Setup at SS, registers and inputs
     - -33.1
     - 1.4
     - -27.6
     - 4.5
   * - Setup at SS, outputs
     - -33.9
     - -36.2
     - -0.05
     - -0.28
   * - Hold at SS
     - 13.1
     - 21.6
     - 13.7
     - 20.2
   * - Setup at FF, registers and inputs
     - 84.1
     - 81.4
     - 84.7
     - 83.4
   * - Setup at FF, outputs
     - 61.3
     - 61.1
     - 80.6
     - 78.9
   * - Hold at FF
     - 5.5
     - 10.1
     - 7.2
     - 9.8

At TT, sign-off read setup 54.0 ps before and 52.9 after, hold 12.3 and
15.0. The shift mode's hold equals the functional mode's at every corner.
Before the stage, 28 register endpoints missed setup at SS, the worst
from ``u_reciprocal.stage1_product[8]`` to ``stage2_estimate[21]``. After
it sign-off fails on one output alone::

    fail output_setup/func/SS: -0.000283 ns (at least 0), u_plane_buffer.refill_taken[8]$_DFF_P_/QN to pln_data[140]; 1 of 292 endpoints miss, by 0.000283 ns in all
    figures: period_ns=0.833 setup_slack_ns=-0.000283 hold_slack_ns=0.009828

The stage added 56 cells (55 hold buffers), resized 208 (160 of them to
another threshold voltage with the same outline, 48 to another outline),
and its repair moved 14. It rerouted 259 nets, 8 of them clock leaf nets
that reach registers of a new size. Standard cells other than fillers,
decaps and taps rose from 52,745 to 52,801, the SLVT share from 13.7% to
13.9% and the design area from 16,233 to 16,238 um2. The router left no
violation and the route step's antenna check found none. The stage took 33
to 41 s on its own in three runs, loading and writing the database
included. Inside the flow the route step took 51 and 61 s in two runs,
against 16 s without the stage.

Outputs
-------

On the trial the flow's timer reads the outputs about 35 ps worse at SS
than sign-off, -34.6 ps at ``pln_data[140]`` against -0.05. On the layout
after the stage, the timer counts that output's budget from a reference
register's clock arrival with the early delays and 18.6 ps of
reconvergence credit (324.2 ps), while sign-off's path report counts the
late delays without credit (358.5 ps, from another register near the
mean). The data arrival differs by 1.5 ps. A session with the slow corner
alone read -35.5 ps on the trial, so timing one corner at a time does not
close the gap. Inputs read within about 5 ps of sign-off.

With the outputs in the setup repair, the repair took every move back and
changed nothing, although registers missed by 33 ps. The stage therefore
leaves the outputs out of setup repair, and the hold repair times them as
well. The stage cannot mend the last miss at ``pln_data[140]``, which went
from -0.05 to -0.28 ps at sign-off. Once the flow reads the outputs as
sign-off does, they should go back into the stage's setup repair, which
reads the constraints itself rather than taking them from the clock tree
step.

Hold
----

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
found 1,285 nets with other wiring outside the 259 rerouted ones, 70 of
them plane outputs and 15 clock nets. Held as special wiring, as the metal
change does, those nets shut in 42 pins of the new buffers, and the router
stopped on pins without access. The moved wiring is in the stage's closing
extraction.

Checks of the stage
-------------------

With ``POST_DETAIL_ROUTE_TCL`` set to the stage and ``ROUTE_ECO=0``, the
route step run again from the trial's ``5_1_grt.odb`` wrote
``5_2_route.odb`` equal byte for byte to the trial's (SHA-1
``1f3cccd216e8``), with 4 threads where the trial had 8. With
``ROUTE_ECO=1`` the route step and the stage on its own wrote the same
database (SHA-1 ``8180e03674f8``) in every run, two in the route step and
three on its own. With ``DETAILED_ROUTE_END_ITERATION=1`` the router left
175 violations, and the stage stopped with an error and wrote nothing.

Not run: sign-off's checks other than slack (DRC, antennas, electrical,
equivalence and power among them), equivalence of the changed netlist,
and the 943 ps part's build with the stage switched off. Only one trial
was repaired, so the stage's results on another layout are not known.
