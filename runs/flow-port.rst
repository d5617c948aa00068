Runs flow-port: the plane port in the layout flow at 833 ps
============================================================

These trials take the 833 ps grade's RTL (``rtl/`` at commit a2e7fe1, the
gated two-register port) through the layout flow with three changes: the
output budgets timed as sign-off times them, the port registers in a strip
at the east edge, and a clock branch for them that was tried and not kept.
Every trial starts from the synthesis of trial grade-1
(``SYNTH_ESTIMATE_FIGURES="derate 0.10"``) and runs in its own folder,
from a copy of the checkout that held the changed scripts before they
were committed::

    make trial-final TRIAL=flow-N SYNTH_ESTIMATE_FIGURES="derate 0.10" FLOW_CORES=4
    make trial-signoff TRIAL=flow-N SIGNOFF_CORES=4          # TRIAL_SIGNOFF_CHECKS=slack,clocks for flow-3

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow
   * - flow-1
     - commit 245d056 with the restated output budgets of commit 27b45de, in an earlier form that gave the same figures on fix2-833
   * - flow-2
     - and the port registers in a strip up to the east edge, without the free band
   * - flow-3
     - and the strip with the band and the lock of the ``pln_ready`` buffer of commit 6f68742
   * - flow-4
     - commit d7ede37 (with the routed timing repair) and the changes of commit 6f68742
   * - flow-5
     - as flow-4, with the clock branch step described below
   * - flow-6
     - commit eb739ce, from the checkout itself
   * - flow-7
     - commit eb739ce with ``RESTATE_OUTPUT_BUDGETS=0 PORT_REGISTER_DENSITY=0 ROUTE_ECO=0``

The flow's own reading of the port paths comes from
``scripts/port_timing.tcl``, run in a session of the router on the routed
database, the flow's written constraints and ``6_final.spef``, with both
corners loaded as in the flow. ``scripts/port_compare.py`` holds its table
against the slack of sign-off's ``timing/func/SS`` and ``FF`` for the same
layout and fails beyond 5 ps at the binding corner (setup at SS, hold at
FF). On grade-1 it failed as it should: the old reading of
``pln_data[140]`` was 34.7 ps off sign-off.

Port timing in the repair
-------------------------

On the routed trial fix2-833 the flow's final report read ``pln_data[130]``
at -38.1 ps and sign-off at +1.6 ps. The same path, read by three timers
on the same layout:

.. list-table:: ``ready_taken[8]`` to ``pln_data[130]`` at SS, times in ps
   :header-rows: 1

   * - Item
     - Router, flow's constraints
     - OpenROAD, flow's constraints and parasitics
     - Sign-off
   * - Reference register
     - ``copy[0].value[4]``
     - ``copy[0].value[4]``
     - ``buffer_entry[0].data[68]``
   * - Its clock arrival, as counted
     - 297.2 (early)
     - 344.3 (late)
     - 347.7 (late)
   * - Common path credit
     - 13.6
     - 0.0
     - 0.0
   * - Launch clock at ``ready_taken[8]``
     - 363.3
     - 363.2
     - 362.0
   * - Data arrival
     - 540.9
     - 540.8
     - 538.1
   * - Slack
     - -38.1
     - -4.5
     - +1.6

The router times an output delay with a reference pin as it times a
capturing register: setup against the early clock arrival at the pin plus
the credit of the common clock path, hold against the late arrival less
it. OpenROAD and sign-off take the late arrival for setup and the early
one for hold, with no credit. That reading is 33.5 ps of the 39.7 ps. Input
delays with a reference pin are read alike by both (``pln_ready`` to
``ready_taken[8]``: +20.3 ps in the router, +20.2 in OpenROAD). The candidates
named before the trace account for the rest:

.. list-table::
   :header-rows: 1

   * - Candidate
     - Measured on fix2-833
     - Verdict
   * - Reference register chosen over both corners
     - chosen again on the routed layout, both corners give
       ``copy[120].value[3]`` and the slow corner alone
       ``copy[56].value[22]``, each within 0.1 ps of the slow corner's mean
     - not a cause
   * - Reference register frozen at the tree stage
     - ``copy[0].value[4]`` sits 2.2 ps under the routed mean (midway
       between early and late), and its late arrival is 3.4 ps under that
       of sign-off's choice
     - 3.4 ps
   * - Final report reading both corners
     - a session with the slow corner alone read grade-1's worst output
       at -35.5 ps against -34.6 with both (runs route-eco)
     - not a cause
   * - Clock latency estimates
     - extraction against extraction: the launch clock differs by 1.3 ps
       and the data path by 1.5 ps. On flow-1 the port registers stood
       +4 to +14 ps from the mean by the placement estimate, +35 to +45 by
       the global route estimate and +16 to +28 extracted, see below
     - 2.8 ps here; 20 ps in flow-1's global route repair

The fix is in ``flow/port_budgets.tcl``. After each read of the
constraints in the clock tree stage, every output delay with a reference
register is restated by the difference between the two readings at the
corner where its check is worst (setup: late arrival less early arrival
less credit; hold the same at the early side), so that the router's
required time equals sign-off's. The restated delays go on in the
constraints that the later stages read. The final report reads the
committed constraints again on the extracted layout, which chooses the
reference register as sign-off does, and restates them again.
``RESTATE_OUTPUT_BUDGETS`` (default 1) switches both, and 0 builds as
before. In OpenROAD, which reads the reference pin as sign-off does and
whose path ends have no method for the credit, the step restates nothing
(0 of 292 budgets on fix2-833).

One value for each port serves both corners, so the other corner's check
keeps the other corner's difference: on flow-3 the flow reads the outputs'
setup at FF 13 ps better than sign-off (+111.7 against +98.5) and their
hold at SS 13 ps worse (+64.9 against +78.1). Neither binds.

Port placement
--------------

The output stage region of ``flow/floorplan.tcl`` spanned the east edge
between the two corner memories, from plane buffer bank 2 to the pins.
Placement keeps every cell that is not a member out of a region, so the
port's multiplexers and buffers, which are not members, sat around it. On
grade-1 the buffer of ``pln_data[100]`` stood at x = 173.4 um, west of the
region's edge at 173.9 um, 44.8 um from its pin, and those of
``pln_data[0]`` and ``pln_data[200]`` below and above the region. The
registers spread over x = 173.9 to 211.1 um, and each output paid 9 to
15 ps of wire from its buffer to the pin.

The floorplan now gives the 550 port registers (next beat, held beat,
their valid and external bits, and the 34 select copies) and their two
clock gates a strip of their own, found by the same trace of four levels
of logic from the pln_ outputs, sized for their area at
``PORT_REGISTER_DENSITY`` (0.4, 10.8 um wide). A band along the edge,
twice the area of the cells that drive the pln_ outputs (4.8 um), is left
free for the multiplexers and buffers. The rest of the output stage stays
west of the strip. ``PORT_REGISTER_DENSITY=0`` builds the floorplan as
before.

In flow-3 the registers sit at x = 201.6 to 211.0 um, the pins at
218.2 um, the output buffer of the worst path at placement drives 0.7 ps
of wire, and placement ends at +20.7 ps (flow-1: +18.7). The clock tree
puts the port registers +2 to +13 ps from the mean at SS by each of the
three estimates, so the global route repair reads the port as the routed
layout has it. Sign-off's
clocks check passed with the port registers within 12.2 ps of the mean.
Hold cells fell from 4,127 (flow-1) to 2,577, and the global route's
overflow from 671 tracks on the adjusted capacity to 228, with no edge
short of tracks.

With the strip, the repair put a hold buffer between ``pln_ready`` and its
locked input buffer, and the clock tree stage locked that new buffer at
the pin over the old one, which failed the placement check (flow-2 and
flow-3's first run). Releasing the old one and locking the new one there
failed the same check on the new one (flow-3's second run). The stage now
locks the buffer that it locked first and leaves the new one to the
detailed placement (flow-3's third run).

The port's clock branch
-----------------------

A step was tried (flow-5) that moved each branch of the tree clocking
port registers alone up the tree, before the repair, as far as half the
difference of its registers' launch and capture slacks asked, with delay
cells where a whole buffer gave too much, and no register more than
15 ps before the mean. Read before the repair, the select copies asked
for 16 to 21 ps, the next-beat registers for 40 and the held registers
for 278 (bounded by the window). The moves interact through the nets that
they join, and one branch came out 5 ps later instead of earlier. The
repair then closed the port less well than without the step:

.. list-table:: Flow's final report, ps
   :header-rows: 1

   * - Trial
     - Worst pln_ output
     - pln_ready setup
     - pln_ready hold at FF
   * - flow-4, no branch
     - +16.0
     - +23.3
     - +6.5
   * - flow-5, branch
     - +11.4
     - +14.8
     - +11.4

Read on the routed flow-3, the select copies launch the worst outputs
(+17.8 ps at sign-off) and capture ``pln_ready`` at +23.8 ps, so moving
them earlier gains at most 3 ps on both before it costs, less than any
buffer of the tree. The other port registers launch outputs with +18.5 ps
or more and do not bind. The step is therefore not kept, and the tree
clocks the port registers as built.

Results
-------

.. list-table:: Sign-off slack check unless marked; ps
   :header-rows: 1

   * - Trial
     - Flow
     - Worst pln_ output (flow / sign-off)
     - pln_ready (flow / sign-off)
     - Setup, hold (sign-off)
     - Area without spares, hold cells
     - Time (layout, sign-off)
   * - grade-1
     - as released
     - -34.7 / -0.05
     - +1.7 / +6.8
     - -27.6 (reciprocal), +7.2
     - 8,199.6 um2, 3,089
     - not measured here
   * - flow-1
     - restated budgets
     - -2.1 / -1.3
     - -14.8 / -12.9
     - -12.9 (pln_ready), +3.4
     - 8,280.8 um2, 4,127
     - 274 s, 281 s
   * - flow-3
     - and the strip
     - +16.1 / +17.8
     - +23.2 / +23.8
     - +17.8 (pln_data[164]), +5.7
     - 8,123.5 um2, 2,577
     - 126 s to the failed tree stage and 137 s from it, 678 s with clocks
   * - flow-4
     - and the routed repair (main)
     - +16.0 / +18.7
     - +23.3 / +22.9
     - +18.7 (pln_data[164]), +6.5
     - 8,127.6 um2, 2,633
     - 214 s, 300 s
   * - flow-5
     - and the branch
     - +11.4 / not run
     - +14.8 / not run
     - not run
     - 8,136.7 um2, 2,897
     - 216 s

flow-6 wrote the same placed, clocked and final DEF files as flow-4, byte
for byte, in 207 s. flow-7 wrote the same as grade-1, byte for byte at
the floorplan, placement, tree and final stages, in 247 s, so the three
switches set to 0 build as before.

On flow-1, where the port registers stood 20 ps later by the global route
estimate than after routing, the global route repair read every plane
output at -47 ps and gave up on them. The hold repairs of the tree and
global route stages put two buffers (49 ps at SS) on ``pln_ready``, which
sign-off then read at -12.9 ps. The datapath kept +10.2 ps there, where
grade-1 missed by 27.6 ps. flow-2 ended in the tree stage (see above); its
placement read the outputs at -1.2 ps, where flow-3, with the band, read
+20.7 ps.

Not run or not checked
----------------------

- Each figure comes from one layout; no trial went past sign-off's slack
  and clocks checks (no DRC, power, IR drop or equivalence).
- ``make base-check`` was not run here: the 943 ps part needs
  ``RESTATE_OUTPUT_BUDGETS=0`` and ``PORT_REGISTER_DENSITY=0``, and the
  lock of the ``pln_ready`` buffer has no switch. It is unchanged where the
  pin's sink is the buffer locked first, as in release 1.2's final DEF
  (``remap3636``) and in flow-7.
- The floorplan check failed on flow-4 on the starting utilization alone
  (53.0% against 52%), as it does on grade-1's floorplan.
- The hold at FF on ``pln_ready`` stays near 6 ps, under the flow's 10 ps
  margin; the repairs of the tree, global route and routed stages each
  reported hold checks left within the margin.
