Runs place-1 and place-2: first placement at 943 ps
===================================================

Both runs took the synthesized netlist of 36,724 cells (8,489 flip-flops,
MULTIPLIERS = 6) through ``make place``: the floorplan, the scan flip-flops,
global placement with the scan chains stitched, detailed placement, register
cloning and repair. Place-2's netlist is the one that ``make synth`` gives
for the RTL of commit 884848f. Timing is that of the slow corner (SS, 0.63 V, 100 C)
with the fast corner loaded, the SDC of the func mode with its 5% on-chip
variation, ideal clocks and wires estimated from the placement. The flow ran
on 8 threads and took about two minutes from the netlist to the placed
database.

Place-1 met the clock with 34.7 ps to spare. Its repair after placement,
however, had put 5,970 cells of the xp sizes into the design, which the
platform and synthesis both bar. The post-placement repair step of the
stock flow sets no dont-use list, unlike its other steps. The cloning hook,
which runs at the start of that step, now sets ``DONT_USE_CELLS`` first.
Place-2 is the same run with that fix, and it misses the clock by 19.8 ps,
within the 47 ps (5% of the period) aimed at for placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - Worst setup slack (ps)
     - +34.7
     - -19.8
   * - Total negative slack (ps)
     - 0
     - -169.3
   * - Worst hold slack (ps), ideal clocks
     - +1.3
     - +1.4
   * - Standard cells, without taps
     - 40,572
     - 40,786
   * - Standard cell area (um2)
     - 6,253
     - 6,360
   * - Cells of the barred xp sizes
     - 5,970
     - 0
   * - SLVT, LVT and RVT share of the cells
     - 11.5%, 35.0%, 53.5%
     - 9.9%, 35.9%, 54.2%
   * - Utilization, cells and memories over the core
     - 52.8%
     - 53.2%
   * - Trial global route: overflow
     - 0
     - 0
   * - Trial global route: tracks over 75% of the capacity
     - 598 on 557 edges
     - 583 on 548 edges

Die and core are 208.66 x 131.22 um and 206.50 x 129.06 um in both runs,
with a starting utilization of 52.0%. The trial global route, which keeps a
quarter of every layer's tracks in reserve, overflowed nowhere but used part
of that reserve on about 550 edges. These lie in the channel between plane
buffer bank 2 and the pin faces of banks 0 and 1 and in the west half of
the output stage, where the three banks' read data meet the output FIFO::

   [INFO GRT-9010] 548 gcell edges exceed the adjusted capacity by 583 tracks; all have free tracks.
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The ten worst paths of place-2 lie in two pipeline stages of 19 to 23
cells each: the first stage of a multiplier, which forms and compresses the
partial products, and the stage of the reciprocal after ``stage4_error``.
Both are at the limit of about 20 cells a stage that the RTL aims at.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Cells
     - Slack (ps)
   * - ``u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[1].used.value[4]``
     - ``u_multiply_add_array.multiplier[0].u_multiply.stage1_partial_low[35]`` (fp_multiply, stage 1)
     - 19
     - -19.8
   * - the same
     - ``multiplier[0].u_multiply.stage1_partial_low[33]``
     - 23
     - -19.5
   * - ``u_multiply_add_array.u_reciprocal.stage4_error[2]``
     - ``u_multiply_add_array.u_reciprocal.stage5_correction[5]`` (reciprocal, stage 4 to 5)
     - 21
     - -14.5

The path from ``pln_ready`` to the port clock gate's enable meets with
160.1 ps, and the ``pln_data`` outputs with 97.4 ps. Before the repair the
worst of nine failing endpoints was that enable, at -82.9 ps in the
repair's own estimate.

No register was cloned in either run: after detailed placement no register
with eight or more loads spread over 20 um missed timing, and
``runs/clone_registers.csv`` holds only its header. The floorplan check
passed on place-2::

   16 chains of 530 to 531 flops, 8489 scan flops with their copies
   lockup latch in chain 15
   258 pln_ port registers in the output stage
   check_floorplan: PASS

The same check fails on a copy of the placed DEF in which vertex bank 0 is
turned by 90 degrees, and on a DEF that does not exist::

   FAIL: vertex bank 0 is turned to R270
   FAIL: vertex banks are not flush with the north edge
   FAIL: plane buffer bank 2: channel of 7.64 um to the vertex bank 0, 20 um needed
   FAIL: 3230 cells in macro keep-outs in all
   check_floorplan: 10 failures

   FAIL: cannot check: cannot read build/flow/bad/missing.def

The timing setup reports two unconstrained endpoints, the data pins of the
first stages of the two reset synchronizers
(``u_reset_control.u_core_sync.first_stage`` and ``u_ring_sync.first_stage``),
because ``rst_n`` and ``ring_rst_n`` carry a ``set_max_delay`` but no input
delay.

Not run: the clock tree, routing, extraction and sign-off. Hold is that of
ideal clocks, and the trial global route was not followed by a detailed
route. The memories have a typical view only, which the SDC derates by 10%,
so figures on memory paths are estimates.
