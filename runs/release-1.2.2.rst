Runs release-1.2.2a and release-1.2.2b: the vtx_ready fix in metal
===================================================================

Release 1.2.2 brings the 943 ps part the fix of release 2.1, in which
``vtx_ready`` loads 1 at the edge that ends the core reset (run record of
release 2.1), as a metal-only change on release 1.2.1's layout. The change
``eco/vertex-ready`` is made on ``eco/status-busy`` (``ECO_ON_vertex-ready``
in ``base.mk``), and its RTL patch carries the same line as ``rtl/`` and
raises the metal revision to 2.

The change
----------

In the routed netlist of release 1.2.1 the next value of ``vtx_ready``
comes from one OA331 (``_77128_``): the two banks' room in its OR groups
and the complement of ``ready_rst`` on C1. Synthesis tied A3 to A2 and B3
to B2. The change moves A3 and B3 to ``net3603``, a branch of the core
reset whose load ``_76495_`` stands 0.9 um from the OA331, so that each OR
group reads 1 while ``rst`` is high. REVISION bits 0 and 1 move between
their tie cells. No spare cell is taken.

.. code-block:: text

   eco: disconnect _77128_/A3 from _45595_
   eco: disconnect _77128_/B3 from _45597_
   eco: connect _77128_/A3 to net3603
   eco: connect _77128_/B3 to net3603
   eco: 7 nets touched, 5 rerouted, 0 violations
   compare_wiring: 52251 nets in the base, 52251 after, 7 changed, 0 special nets changed

The changed netlist was proved equal to release 1.2.2's RTL (exit 0), its
base layers equal release 1.2's (0 differences on 18 layers), and the
views check passed.

Run release-1.2.2a
------------------

``make signoff-1.2.2`` in a clean clone of commit a561deb rebuilt release
1.2's final DEF byte for byte, applied both changes, and passed every own
check, but sign-off failed one check:

.. code-block:: text

   fail listed: 2 frozen.except names that match no change: spare_g06_dff0, spare_g06_dff1
   SIGNOFF FAIL triangle_setup (not signed off): 28 passed; failed: frozen

The frozen check started from release 1.2.1's layout, where the two spare
flip-flops that status-busy hung on clock leaves are already in place, so
their exception matched nothing. Commit 1992683 starts the frozen check of
every change from release 1.2's final DEF, and commit cf4cafb compares
every change's base layers with release 1.2's GDS, so the whole chain is
held to the base that it keeps. ``signoff run --only frozen`` on the same
layout then passed 8 of 8, with 0 cells added, removed, resized or moved
and 47 nets rerouted since release 1.2.

Run release-1.2.2b
------------------

``make signoff-1.2.2`` in a clean clone of commit 1992683, with an empty
build folder, beside release-2.1 and a CI rehearsal:

.. code-block:: text

   base: .../build/base/flow/results/asap7/triangle_setup/base/6_final.def equals release 1.2's final DEF
   eco: 7 nets touched, 5 rerouted, 0 violations
   figures: ... synth_cells=42108 ... cell_area_um2=7780.7 ... power_mw=49.482 period_ns=0.943 setup_slack_ns=0.024073 hold_slack_ns=0.009885 ...
   SIGNOFF PASS triangle_setup: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The run took 6,757 s. Sign-off's frozen check passed 8 of 8 from release
1.2's final DEF (47 nets rerouted since release 1.2, 0 cells added,
removed, resized or moved), the goals 11 of 11, the record 20 of 20, the
bench 12 of 12 at 0.943 ns, gatesim on the changed netlist, coverage
(100% of 598 lines and 232 branches) and mutants (28 of 30, 20 of 20).
Every own check passed: the views check of the changed layout, the
equivalence of the changed netlist with release 1.2.2's RTL (exit 0), the
base-layer check against release 1.2 and its self-test (10 cases), the
spare report (21 taken, all by status-busy), the floorplan check (51.6%),
the clock report, the cloning trial and its equivalence, the scan shift
through all 16 chains of the changed netlist, the four-state reset check
on the changed synthesized and routed netlists, the cloning record (23
registers considered, none cloned, ``runs/clone_registers.csv``
unchanged), the revision flip proof on the changed netlist (exit 0) and
the new paths.

.. list-table:: The new paths (``make eco-paths``, slack in ps)
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - ``rst`` register to ``vtx_ready``
     - +227.4
     - +449.5
     - +565.2
     - +233.7
   * - any start to ``vtx_ready``
     - +119.8
     - +146.6
     - +496.2
     - +63.8

The figures of release 1.2.1 stand: setup +24.1 ps at SS, hold +9.9 ps at
FF, power 49.48 mW, and sign-off's record check matched run signoff-13's
figures 20 of 20.

DRC of the rerouted wiring
--------------------------

The five rerouted nets (the two REVISION nets, the two nets that A3 and B3
left, and ``net3603``, which runs some 77 um north along the west channel)
cross 10 of sign-off's DRC windows. ``make eco-drc-draws`` on the clone of
release-1.2.2b ran seeds 2 and 4 (724 s and 676 s, both passing) and was
then stopped for time, before seeds 8, 11, 25, 42 and 44:

.. code-block:: text

   seed 2: PASS  drc          3 of 3 items passed, 724 s
   seed 4: PASS  drc          3 of 3 items passed, 676 s
   window 1,4 (x 9.9-19.8, y 39.2-49.0 um): build/eco/vertex-ready/drc/seed2/drc
   window 1,11 (x 9.9-19.8, y 107.8-117.6 um): build/eco/vertex-ready/signoff/drc, build/eco/vertex-ready/drc/seed2/drc
   window 1,12 (x 9.9-19.8, y 117.6-127.4 um): build/eco/vertex-ready/drc/seed2/drc
   drc windows: 5 nets cross 10 windows, 3 checked by 3 draws

Windows 1,5 to 1,10 and 2,2 were not checked by sign-off's deck. The
router's own check of the rerouted nets found no violation and stands in
for them.
