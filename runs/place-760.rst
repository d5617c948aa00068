Run place-760: register cloning at a 760 ps clock
=================================================

At 943 ps no register is cloned (run place-2), so the cloning step was
tried on the same netlist with the core clock of a copy of the SDC set to
760 ps. This is no design target. It shows the step at work and decided its
spread limit. Everything else was as in place-1, including the xp cells
that the repair could still use then.

The step (``flow/clone_registers.tcl``) reads the timing of the detailed
placement. It takes every scan flip-flop whose output has eight or more
functional loads, whose loads spread over a box of at least the spread
limit (width plus height), and whose output slack is negative. It splits
the loads along the longer side of their box into equal shares, one copy
for every spread limit of the box, three copies at most. The register keeps
the share nearest to it, and each copy sits at the centre of its own share.
The operand crossbar and reciprocal registers are taken first.

With a spread limit of 40 um nothing was cloned. After detailed placement
137 registers had eight or more loads, but the widest of those that failed
spread over 28.8 um, since the placer packs each multiplier's operand
registers near their loads. With a limit of 20 um three operand registers
were cloned:

.. list-table::
   :header-rows: 1

   * - Register
     - Fanout
     - Copies
     - Slack before (ps)
     - Slack after (ps)
   * - ``u_operand_crossbar.unit_port[3].side_port[0].used.value[17]``
     - 20
     - 1
     - -78.1
     - -44.5
   * - ``u_operand_crossbar.unit_port[0].side_port[0].used.value[0]``
     - 18
     - 1
     - -77.1
     - -59.2
   * - ``u_operand_crossbar.unit_port[3].side_port[0].used.value[14]``
     - 20
     - 1
     - -55.4
     - -29.7

Slack after is taken before the repair, with the copies at the centres of
their shares and not yet legalized. The repair then ended at -9.1 ps worst
and total slack. The floorplan check passed with the copies in place
(8,492 scan flip-flops, each copy beside its register in the chains). The
limit is now 20 um. Not run: equivalence of the netlist with copies, which
belongs to the flow after placement.
