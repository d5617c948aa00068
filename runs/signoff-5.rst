Runs signoff-4 and signoff-5: sign-off after the edge plane sign
================================================================

The edge planes now leave with the sign of det taken out (design review,
row 9), which changed the RTL, and the cloning stage now restitches the
scan chains (row 12). Synthesis and the layout were made again from empty
build folders on the RTL of commit f39c2ad, and ``make signoff`` ran
``signoff run signoff/triangle_setup.toml -j 8 --record`` and the
project's own checks on them. The layout stages took about seven minutes,
and each sign-off run 38 to 40 minutes.

Signoff-4
---------

Every check but one passed. The ring flops are stitched along the
placement curve, and with the new placement chain 15 ended on the ring
reset synchronizer's output instead of a ``ring_out`` flip-flop, so the one
crossing from ``ring_clk`` to ``scan_out[15]`` no longer matched its entry::

   FAIL  crossings    5 of 8 items passed, 192 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reset_control.u_ring_sync.data_out (ring_clk) to scan_out[15] (clk). ...
           fail other/u_ring_node.ring_out*: u_ring_node.ring_out*, scan_out*: matches no crossing that an earlier entry has not taken; ...
   SIGNOFF FAIL triangle_setup (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

The stitch now ends chain 15 on the ``ring_out`` flip-flop nearest the
end of the curve (commit 5dcfa65), so the crossing keeps its name from one
placement to the next. The layout was made again from global placement.

Signoff-5
---------

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    8 of 8 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS triangle_setup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks in the same ``make signoff`` passed: the floorplan check,
the clock report, the scan shift through all 16 chains of the routed
netlist (7 chains of 650 flip-flops and 9 of 649), the four-state reset
check on the synthesized and the routed netlist, and the cloning trial
(``runs/clone-trial.rst``). ``make equivalence-clones`` ran after it on
the trial's netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (RTL d9c1dda)
     - signoff-5 (RTL f39c2ad)
   * - setup slack at SS, TT, FF (ps)
     - +23.9, +104.5, +149.3
     - +28.2, +114.9, +157.0
   * - worst hold slack (ps)
     - +4.6 (shift, FF)
     - +1.0 (``ring_in[14]`` to ``ring_word[14]``, FF, both modes)
   * - clock skew, port skew, clock slew (ps)
     - 31.6, 26.4, 28.5
     - 44.7, 35.2, 37.4
   * - IR drop (%)
     - 1.64
     - 1.61 (11.2 mV)
   * - power (mW)
     - 67.5
     - 67.3
   * - cells synthesized
     - 44,602
     - 44,750
   * - cell area without macros (um2)
     - 8,257
     - 8,231
   * - coverage of lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30 (93.3%), 20 of 20
   * - bench
     - 5 cycles per triangle, latency 56
     - 5 cycles per triangle, latency 56

The worst hold path is now a ring input port at FF with 1.0 ps to spare,
against the 8 ps of uncertainty already taken off. It meets the limit,
but an integrator whose ring wiring is faster than the port's zero
minimum input delay has little room. The mutant survivors are the same
two as in function-1 (``runs/function-1.rst``).
