Runs signoff-8 and clone-1: the cloning rule
============================================

Run signoff-8 built the sources of run signoff-7 again on a new machine
(``make views FLOW_WORK=build/sig7``, then ``signoff run
signoff/triangle_setup.toml -D layout=build/sig7 -j 8``), to give the
placed database and the sign-off timing from which the cloning stage's
rule is derived. The outline script already held the fixed outline, which
equals the one computed before (die 218.214 x 137.160 um). Run clone-1 is
the same flow with the stage's guard band at 60 ps
(``CLONE_SLACK_MARGIN=60``), on the same placement.

Signoff-8
---------

The layout is not the one of run signoff-7, although its sources are: the
worst setup slack at SS is +18.9 ps against +28.5 ps, on a path in the
reciprocal from ``stage2_estimate[2]`` to ``stage3_low[22]``, and the worst
hold slack +2.3 ps at ``scan_in[9]`` at FF. Every check passed but two:

.. code-block:: text

   FAIL  exceptions   1 of 3 items passed, 1467 s
   FAIL  record       17 of 19 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect_ratio
           fail excepted_endpoints: 230, recorded as 232 (within 0.02)
   SIGNOFF FAIL triangle_setup (not signed off): 27 passed; failed: exceptions, record; ...

The constraints were edited while the run went on (``scan_out[15]``
against the ring clock), so the exceptions check placed the comments of
the new file against the lines of the old one. The record check found the
new outline figure and two endpoints fewer under exceptions. Neither
failure says anything about the layout, and the run is not a sign-off.

Derivation of the guard band
----------------------------

The cloning stage, rerun on the placed database of signoff-8, listed the
1,453 registers with four functional loads or more with the slack of the
paths through their output at that point (``make clone-trial
FLOW_WORK=build/sig7 CLONE_TRIAL_MARGIN=15``; the trial then fails, as it
must when nothing is cloned). ``scripts/clone_slack.tcl`` read the slack
of the same registers at sign-off, from the routed DEF with sign-off's
slow-corner parasitics (``parasitics/SS.spef`` of the run).

.. list-table:: Change of slack from the cloning stage to sign-off (SS)
   :header-rows: 1

   * - Registers
     - Count
     - Worst change (ps)
     - Median change (ps)
     - Best change (ps)
   * - 8 loads or more, within 100 ps of the clock at the stage
     - 89
     - -13.6
     - +30.6
     - +96.8
   * - 4 to 7 loads, within 100 ps of the clock at the stage
     - 315
     - -37.0
     - +21.7
     - +144.3
   * - 8 loads or more, spread over 20 um or more (all considered)
     - 28
     - -61.8
     - +25.7
     - +59.9

The worst loss among the registers that the stage may clone and whose
paths are near the clock is 13.6 ps (``adder[4].u_add.stage2_shift[0]``),
so the guard band is 15 ps. The two considered registers that lost more
are operand selects with over 500 ps of slack at the stage, which timing
repair leaves alone. Registers with fewer than eight loads could give a
copy less than four loads, and their loads lie close together (median
spread 3.8 um at four loads and 8.1 um at five to seven, against 19.4 um
at 16 to 23), so a repeater serves them. With the guard band at 15 ps,
the lowest slack at the stage among the 28 considered registers was
+24.0 ps, so none is cloned. At sign-off those registers had +43.3 ps at
worst, more than the block's worst path (+18.9 ps), which goes through
none of them.

Clone-1
-------

At a 60 ps guard band the stage cloned 24 operand crossbar registers (16
to 28 loads), one copy each, and raised their slack at the stage by 23.4
to 34.0 ps. Sign-off then stopped on the names of the clones' output nets:

.. code-block:: text

   ERROR structure    0 of 1 items passed, 19 s
   ERROR power        0 of 1 items passed, 131 s
           error run: yosys exited with 1: .../layout/final.v:237624: ERROR: Cannot add cell `\u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[19]$_DFF_P__clone1' because a signal with the same name was already created at .../layout/final.v:59180.7
   FAIL  parasitics   0 of 3 items passed, 424 s
           fail SS: 24 of 59573 loaded nets have no or partial parasitics (unrouted or open?): u_multiply_add_array.u_operand_crossbar.unit_port\[0\].side_port\[0\].used.value\[19\]$_DFF_P__clone1, ...
   FAIL  slack        34 of 36 items passed, 426 s
           fail hold/func/SS: -0.002073 ns (at least 0), u_plane_buffer.pln_data[130]$_DFF_P_/QN to u_plane_buffer.fifo_data[1][113]$_DFFE_PP_/SI; 1 of 21934 endpoints miss, by 0.002073 ns in all
   SIGNOFF FAIL triangle_setup (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack, exceptions, record; ...

The stage named each clone's output net as the clone itself. The netlist
reader refuses a cell and a net of one name, which stopped the structure,
crossings, equivalence, gate simulation and power checks, and the
extracted parasitics name both from one map, which lost the 24 nets'
parasitics. The stage now names the net ``<clone>_out``. A copy of the
routed DEF with only those 24 nets renamed passed the parasitics check
(``signoff run ... --only parasitics``: 3 of 3). The hold miss is on a
scan path that the flow had repaired to its 5 ps margin.

.. list-table:: Signoff-8 against clone-1 (clone-1's timing lacks the clone nets' parasitics)
   :header-rows: 1

   * - Figure
     - signoff-8
     - clone-1
   * - setup slack at SS, TT, FF (ps)
     - +18.9, +104.3, +147.5
     - +18.1, +117.6, +159.8
   * - worst hold slack at SS, FF (ps)
     - +8.6, +2.3
     - -2.1, +0.6
   * - standard cells routed, area (um2)
     - 54,759, 8,259
     - 55,266, 8,334
   * - buffers and inverters on the 24 registers' output nets
     - 25
     - 28 (with the clones')
   * - clock skew, port skew, clock slew (ps)
     - 37.2, 28.8, 35.4
     - 49.4, 38.4, 38.1
   * - power (mW)
     - 67.5
     - not measured (power check stopped)

The repeaters are counted by ``scripts/count_repeaters.tcl`` on the
routed DEF of each run. The flow's hold margin was raised to 10 ps after
these two runs, since sign-off found up to 7 ps less hold than the flow
on paths that the flow had left at 5 ps.
