Run function-1: testbench, coverage and mutants
===============================================

The first run of the function checks with mutants
(``signoff run signoff/triangle_setup.toml --only lock,design,bench,mutants``,
RTL of commit 97cf0b0 at eight multipliers) passed the bars, with 26 of 30
mutants caught over all modules and 18 of 20 in control logic. Each of the
six survivors was then worked through to the port behaviour that it
changes, and the testbench gained a check where one exists.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Test added
     - Result
   * - 18
     - ``ring_node``: the pending-write hold takes ``launch`` for ``!launch``
     - ``test=config`` reads STATUS right behind a LIMIT write, at eight
       offsets within the handshake round
     - caught
   * - 102
     - ``ring_node``: ``!request`` stuck at 1 in ``launch``
     - the same reads
     - caught
   * - 28
     - ``fp_add``: the infinity of adder 5 becomes 0x7F000000
     - ``test=special`` triangle 32, whose 1/w coefficient wa overflows in
       adder 5, must be culled as non-finite
     - caught
   * - 98
     - ``classifier``: ``result_valid`` loses its reset
     - ``test=core_reset`` adds four core resets of one cycle, each on a
       triangle's classification cycle
     - caught
   * - 27
     - ``plane_buffer``: ``rst`` stuck at 0 in the port clock gate enable
     - none
     - survives
   * - 30
     - ``classifier``: a held copy of the determinant's sign inverted on its
       hold cycles
     - none
     - survives

Mutant 27 changes no port behaviour. The core reset ``rst`` is high in a
cycle only if ``ready_rst`` was high in the cycle before, which opened the
port gate and cleared ``pln_valid``, so ``!pln_valid`` holds the gate open
in that cycle anyway. Mutant 30 inverts the copy an even number of times
between its shifts at an interval of five, so the sign that the classifier
uses is unchanged at eight multipliers. It would show at an odd interval,
which the bench cannot select because it may not override parameters.

Coverage rose from 99.3% of lines (581 of 585) and 98.8% of branches (239
of 242) to 100% of both, without exclusions. The points that had been
missed were a finite sum that overflows in ``fp_add`` and reads served
from the newer and the older entry of a vertex write buffer.

The run after these changes
(``--only lock,design,bench,coverage,mutants``, commit 5bc1544) gave::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed   (28 of 30; control 20 of 20)

The ten runs simulate for 4.8 s together and report 5 cycles per triangle,
8 multipliers and a latency of 56 cycles. A bench fault was also fixed on
the way: a hand-driven step of ``test=hazard`` left its last vertex on the
port for one more edge.
