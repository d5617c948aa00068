Synthesis size against the multiplier count
===========================================

The full RTL was synthesized at every accepted multiplier count to find the
cell count that sets the size of the engine. The default MULTIPLIERS = 6
stayed in the RTL, and the other counts were given to synthesis alone:

.. code-block:: text

   make synth
   make synth MULTIPLIERS=4 SYNTH_DIR=build/synth-m4   (and 5, 7, 8)
   make equivalence

All five runs read a working copy of ``rtl/`` that differs from commit
884848f in comments only. ``make synth`` from that commit gave the same M = 6
netlist byte for byte, and the equivalence check ran on it. Each run mapped
to the slow corner with the ``func`` constraints. Flops were held to LVT
cells that have a scan twin, and the logic was free to use LVT, RVT and
SLVT. The figures come from ``scripts/netlist_summary.py`` on each netlist,
and the slack from the synthesis reports.

Results
-------

.. list-table::
   :header-rows: 1

   * - M
     - Issue interval
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - With macros (um2)
     - SLVT
     - Slack, estimate (ps)
     - Slack, ideal clocks (ps)
   * - 4
     - 10
     - 30,842
     - 7,210
     - 10
     - 4,541
     - 12,189
     - 7.2%
     - +2
     - -85
   * - 5
     - 8
     - 34,849
     - 8,167
     - 9
     - 5,135
     - 12,783
     - 7.2%
     - +3
     - -106
   * - 6
     - 7
     - 36,724
     - 8,489
     - 8
     - 5,414
     - 13,062
     - 7.9%
     - +2
     - -80
   * - 7
     - 6
     - 40,850
     - 9,444
     - 7
     - 6,011
     - 13,659
     - 7.7%
     - +3
     - -237
   * - 8
     - 5
     - 44,715
     - 10,390
     - 6
     - 6,583
     - 14,231
     - 8.4%
     - +1
     - -122

Every flop is a DFFHQN cell, which the layout flow swaps for its scan twin
SDFH, and every clock gate of the RTL is kept (one for each frame phase in
the array and one at the plane port). The six macros add 7,648 um2 at every
count. Inverters are about 27% of the cells, because the scan-ready flops
have only an inverted output and synthesis keeps each register's polarity.

The estimated slack includes the synthesis estimate of wires, clock tree and
port buffers, and is the figure that synthesis works to. The slack by ideal
clocks leaves high-fanout nets unbuffered for the layout flow (the reset
tree, the operand selects), so it only bounds what repair has to do. The
latest paths of the estimate run from the operand selects through the first
stage of a multiplier at every count.

Lines of ``build/synth/summary.txt`` (M = 6):

.. code-block:: text

   cells              36724
   flops              8489
   clock_gates        8
   inverters          10122
   macros             6
   standard_area_um2  5413.5
   slvt_percent       7.9
   lvt_percent        39.8
   rvt_percent        52.3

Choice of M
-----------

Placement, the clock tree, hold repair and timing repair add 10 to 25% to
the synthesized cells. The placed counts that follow are then:

.. list-table::
   :header-rows: 1

   * - M
     - Placed cells, +10%
     - Placed cells, +25%
   * - 6
     - 40,400
     - 45,900
   * - 7
     - 44,900
     - 51,100
   * - 8
     - 49,200
     - 55,900

The first placement of the M = 6 netlist (place-2 in ``runs.csv``) held
40,786 cells, 11% more, before the clock tree and hold repair.

M = 7 comes nearest 50,000 placed cells (48,000 at the middle of the range),
with M = 8 next (52,500). M = 6, the planned count, gives about 43,000.
With M = 7 a triangle issues every 6 cycles, and 7 x 6 = 42 multiplier slots
per triangle stays within the specification's bound. The choice is left to
the plan, and the layout runs will replace the estimate by a real count.

Equivalence
-----------

The M = 6 netlist was proved equal to the RTL (``make equivalence``, exit 0)
with both clocks, ``scan_en`` held at 0 and the scan outputs removed. The
proof treats as free the values that the RTL leaves undefined. These come
from ``rtl/plane_buffer.sv``, where three-entry arrays (``bank_data``,
``fifo_first``, ``fifo_external``, ``fifo_data``) are read with a two-bit
index that can reach 3. A later working copy of ``plane_buffer.sv`` gives
index 3 a defined value. Its netlist (36,716 cells, in ``build/synth-eq``)
passed both that check and the strict form, in which the netlist must agree
with the RTL whatever value an undefined one takes.

Not run
-------

The other counts were not checked for equivalence, and no layout was run on
their netlists. Hold is not timed in synthesis, and the threshold mix will
change in repair.
