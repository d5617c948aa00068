Runs signoff-4 to signoff-7: sign-off after the edge plane sign
===============================================================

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

Signoff-6 and signoff-7
-----------------------

Signoff-5 met hold by 1.0 ps at ``ring_in[14]`` at FF. The ring input
flops are clocked about 20 ps after the mean arrival that the ring ports'
budget counts from, and the flow's own hold repair had ended at +1.5 ps
there. Each ``ring_in`` bit now gets one more buffer after the clock tree
(commit 9dbb499), and run signoff-6 passed with ``ring_in`` at +13.5 ps.
Its worst hold was then +1.1 ps in the ``shift`` mode at FF, on the 96
paths from the counters' holding register (``clk``) to the ring node's
snapshot (``ring_clk``). Both clocks come in phase in that mode, but the
flow times them as asynchronous and repairs no hold between them. Each
snapshot bit now gets a buffer before its D (commit c7e6f11), well inside
the crossing's bound of one core period. Both changes are in the clock
tree stage, and each run made the layout again from there.

.. code-block:: text

   SIGNOFF PASS triangle_setup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst hold slack at FF in the shift mode, by the clocks of the path (ps)
   :header-rows: 1

   * - Path
     - signoff-5
     - signoff-6
     - signoff-7
   * - ``ring_in`` to ring flops
     - +1.0
     - +13.5
     - +13.6
   * - ``clk`` flops to ``ring_clk`` flops
     - not read
     - +1.1
     - +9.1
   * - ``ring_clk`` flops to ``clk`` flops
     - not read
     - +29.3
     - +29.8
   * - ports to ``clk`` flops (``scan_in``)
     - not read
     - +7.5
     - +4.1
   * - ``clk`` flops to ``clk`` flops
     - not read
     - +6.5
     - +6.6

The figures come from sign-off's path table of each run (``sta.tsv``),
sorted by the clocks of start and end. The table of signoff-5 was
overwritten by the next run before it was sorted, so only its worst path
is known.

Run signoff-7 gave setup slack +28.5 ps at SS, +113.7 at TT and +155.8 at
FF, worst hold +4.1 ps (``scan_in[13]`` at FF), clock skew 44.5 ps, port
skew 35.1 ps, clock slew 37.2 ps, IR drop 1.61% (11.2 mV), power 67.3 mW,
54,650 standard cells routed (SLVT 9.2%), coverage 100% of lines and
branches and 28 of 30 mutants. The own checks passed as in signoff-5, and
the cloning trial gave the same 24 clones and chains.
