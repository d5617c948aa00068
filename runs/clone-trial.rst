Run clone-trial: scan chains after register cloning
===================================================

A clone made by the cloning stage copied its original's scan input, and
its output drove only its share of the functional loads. It shifted in
parallel with the original and no chain observed it, so a stuck-at fault
at its D pin would pass the tester. The stage now leaves the clone's scan
input open and restitches: it traces the 16 chains from their scan inputs,
puts every clone behind its original, cuts the chains again within one
flip-flop (the last chain's core part shortened by the ring flops behind
its lockup latch, as in the first stitch) and reconnects only the links
that changed. Repeaters that were left without loads are removed.

At 943 ps no register misses timing after placement, so the stage clones
nothing in the design (the record in ``runs/clone_registers.csv`` is
empty). ``make clone-trial`` runs the stage again on the placed design with
``CLONE_SLACK_MARGIN`` at 60 ps, so that registers with less than 60 ps of
output slack count as missing timing, and then traces the chains of the
netlist with ``tests/dft/scan_chains.py``. It fails unless registers were
cloned, the netlist holds as many clones as the record, every chain is
whole, their lengths differ by one at most and no scan flip-flop is off
the chains.

.. list-table::
   :header-rows: 1

   * - Input
     - Stage
     - Cloned
     - Chains
     - Result
   * - placed database of run signoff-3
     - as before (scan input copied)
     - 8 registers
     - chain 3 forks after ``value[6]`` into ``value[14]`` and its clone
     - FAIL, as expected of the old stage
   * - placed database of run signoff-3
     - with the restitch
     - 8 registers
     - 649 to 650 flip-flops, 10,398 in all, none off a chain
     - PASS; scan shift simulation of the netlist passed
   * - placed database of run signoff-4 (RTL of f39c2ad)
     - with the restitch
     - 27 operand crossbar registers, slack 24.7 to 54.7 ps before
     - 651 to 652 flip-flops, 10,418 in all, none off a chain
     - PASS; scan shift simulation of the netlist passed
   * - placed database of run signoff-5 (the signed-off layout)
     - with the restitch
     - 24 operand crossbar registers, slack 24.0 to 54.1 ps before
     - 650 to 651 flip-flops, 10,415 in all, none off a chain
     - PASS; scan shift simulation of the netlist passed

The same trial in the CI rehearsal on commit 0ef073a gave the same 24
clones. In run signoff-5 the restitch changed 93 links and removed 24
repeaters:

.. code-block:: text

   scan: 10245 core and 170 ring flops restitched after cloning, 93 links changed, 24 repeaters removed
   cloning: 24 registers cloned
   clone trial: 24 registers cloned, 24 clones recorded, 24 clone flops in the netlist
   scan chains: 10415 scan flops, lengths 650 to 651, 0 on no chain

The scan chain trace and the shift simulation also run on the routed
netlist in ``make signoff``, so a clone outside the chains fails sign-off's
own checks in any run that clones.

Equivalence with clones
-----------------------

The equivalence checker pairs registers one to one, and on the cloned
netlist of the trial on signoff-4's placement it found no relation (exit
2, no answer) in the mode that ``make equivalence`` uses for layout
netlists, nor in the modes settled, reset and twoway against the folded
netlist below. ``make equivalence-clones`` takes
two jobs instead. ``scripts/merge_clones.py`` folds every clone back into
its original (the clone's loads move to the original's output and the
clone goes), and the folded netlist is proved equal to the RTL as any
layout netlist is. The cloned netlist, as golden, is then proved against the
folded one. That shows that the two agree when each clone powers up like
its original, which holds from the first clock edge, since a clone loads
its original's D.

.. list-table::
   :header-rows: 1

   * - Job
     - Trial netlist of signoff-4
     - Trial netlist of signoff-5
   * - folded netlist against the RTL
     - exit 0 (equivalent)
     - exit 0 (equivalent)
   * - cloned netlist as golden against the folded netlist
     - exit 0 (equivalent)
     - exit 0 (equivalent)
   * - the same, with one clone's D moved to its neighbour's bit
     - exit 1 (not equivalent), as expected of a bad input
     - not run
