Runs place-m7 and place-m8: choice of the multiplier count
==========================================================

The first placement at six multipliers (place-2) held 40,480 standard cells
without taps, which is 11% above the synthesized count and well short of
the planned 50,000. The netlists of seven and eight multipliers from the
synthesis size runs (runs/synthesis_size.rst) were therefore placed with the
same flow and settings, each on 4 threads:

.. code-block:: text

   make place MULTIPLIERS=7 SYNTH_DIR=build/synth-m7 FLOW_WORK=build/flow-m7 FLOW_CORES=4
   make place MULTIPLIERS=8 SYNTH_DIR=build/synth-m8 FLOW_WORK=build/flow-m8 FLOW_CORES=4

The RTL was that of commit 884848f. Cells are counted from the placed DEF,
without the six macros; the slack is that of the placement report at the
slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - M
     - Interval
     - Cells without taps
     - Taps
     - Die (um)
     - Area with macros (um2)
     - WNS (ps)
     - TNS (ps)
   * - place-2
     - 6
     - 7
     - 40,480
     - 3,493
     - 208.7 x 131.2
     - 14,281
     - -19.8
     - -169.3
   * - place-m7
     - 7
     - 6
     - 44,303
     - 3,574
     - 213.6 x 134.2
     - 14,947
     - -15.0
     - -108.2
   * - place-m8
     - 8
     - 5
     - 48,107
     - 3,662
     - 218.2 x 137.2
     - 15,584
     - +62.0
     - 0

Eight multipliers come nearest 50,000 placed cells, with or without the
taps, and the clock tree and hold repair will add a few percent more. The
engine then issues a triangle every 5 cycles, and 8 x 5 = 40 multiplier
slots per triangle stay within the bound of 42.

Eight multipliers also place with positive slack where six and seven do
not. At M = 6 and 7 the worst paths run from the operand crossbar's select
registers through the first stage of a multiplier, and from the
reciprocal's fourth to its fifth stage. At M = 8 the interval is 5, so every
operand multiplexer has at most five inputs against seven at M = 6, and the
first multiplier stage starts earlier.

The RTL default of ``MULTIPLIERS`` moves to 8. The latency of an uncontended
command is then 56 cycles (specification, section Latency).

Not run: clock tree, routing and sign-off on these two placements, and
equivalence of the M = 7 and M = 8 netlists.
