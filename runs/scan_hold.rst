Runs scan-hold: hold cells at their cause
=========================================

Release 1.0 carries 6,172 hold cells (cells named ``hold*``) in its routed
netlist, 11% of its standard cells. This record measures where they sit
and why, and gives the flow changes that remove most of them. The trials
ran the sources of release 1.0 (commit 0de4e8b) with the changed steps, on
the synthesized netlist of release 1.0, each in its own folder under
``build/scan-hold/`` (``make cts FLOW_WORK=build/scan-hold/NAME
FLOW_CORES=4``, then ``make final``). They start from the same placement,
which gives the clock tree stage of release 1.0 exactly (2,467 endpoints
to repair, 4,044 hold cells inserted). Sign-off figures come from
``signoff run signoff/triangle_setup.toml -D layout=build/scan-hold/NAME
--only slack,electrical -j 4``.

Where the hold cells are
------------------------

The repair inserted 958 hold cells after placement, under ideal clocks,
4,044 after the clock tree and 1,170 after global routing. Each cell of
the routed netlist was followed through buffers and inverters to the pins
that it feeds:

.. list-table:: Hold cells of release 1.0 by the pins they feed
   :header-rows: 1

   * - Pins fed
     - Cells
     - Share
   * - memory data and address inputs (``wd_in``, ``addr_in``)
     - 3,162
     - 51%
   * - scan inputs (``SI``) of the next flip-flop of a chain
     - 2,229
     - 36%
   * - flip-flop ``D`` pins
     - 720
     - 12%
   * - other logic
     - 61
     - 1%

The scan hops take about a third of the cells. Half of the cells stand
in front of the memories, whose timing views give every data and address pin a hold time
of 50 ps at every corner.

Causes measured
---------------

The scan hops were timed at the clock tree stage, before hold repair,
with the flow's placement estimate. For each of the 10,374 hops from one
flip-flop to the next, the early launch clock, the late capture clock and
the required time were read. Below, M is the required time less the
uncertainty and the launch clock arrival, that is the capture clock after
reconvergence less the launch clock, plus the library hold time.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Measurement
     - Verdict
   * - SI hold time against clock to output at FF
     - The SI hold time of the SDFH cells is 0.7 to 8.1 ps at FF (0.0 to
       9.7 at SS), and their clock to QN 25 to 52 ps at FF (42 to 110 at
       SS), at 15 to 20 ps slews and 2 fF. On hops whose two flip-flops
       share a leaf net, M is 6.7 ps (median) and the slack 26.5 ps at FF.
       Only 35 of 6,090 such hops fell under 10 ps, all with fast SLVT
       launchers, since an SDFHx4 SLVT (25 ps) into an SDFHx2 SLVT SI
       (8.1 ps) keeps only about 7.6 ps after the 5% derate and 8 ps
       uncertainty.
     - Not a cause on its own.
   * - Skew between neighbours on different clock leaves or gates
     - The chains were stitched along a curve before the tree existed, so
       4,284 hops (41%) joined flip-flops on two leaf nets. Their M is
       20.2 ps (median, 27.4 at the 90th percentile) against 6.7 ps on one
       leaf, since the late and early derates act on the whole clock path
       below the common point. 1,481 of them fell under 10 ps at FF and
       137 under 0.
     - The cause. 98% of the scan hops under the margin were between
       leaves.
   * - The flow's 10 ps margin against sign-off's parasitics
     - See the next section. Sign-off read up to 8.6 ps less hold at FF
       than the estimate of the last repair. At the clock tree stage a
       7 ps margin (run order1m7) saved 25 of 2,536 cells.
     - The margin is kept at 10 ps. It costs little once the hops share
       their leaf.
   * - The cell used for hold repair
     - The repair used BUFx2 and BUFx4 RVT alone (3,935 and 2,237). An
       HB3xp67 RVT gives 33 to 37 ps at FF for the area of a BUFx3, which
       gives 14 to 15 ps. The memories need about 35 ps more on each data
       bit, which took three buffers a bit.
     - A cause of the count on the memory inputs. The delay cells pass
       routing and DRC (run order1hb).

The memories' own hold is a fifth cause. Their clock pins hang on the
register tree at the level of a leaf, 4 to 26 ps after the registers'
mean clock arrival at SS, while the data come from flip-flops on other
leaves. Clocking the memories one level of the tree higher (55 to 66 ps
before the mean at SS) cut the memory hold cells from 3,492 to 890 (run
order1mem). That trial changed the memory clock code of the clock tree
stage in a scratch copy and is not part of this change.

Margin and sign-off parasitics
------------------------------

The routed netlist of release 1.0 was timed at FF three times with the
flow's own parasitics (placement estimate, global-route estimate, and the
flow's extraction) and once with sign-off's ``parasitics/FF.spef``. The
last reproduced sign-off's hold slack within 0.15 ps on every endpoint
under 15 ps, so the differences below come from the parasitics alone.

.. list-table:: Sign-off hold slack less the flow's, at FF, by the flow's slack (ps)
   :header-rows: 1

   * - Parasitics of the flow
     - Read by
     - Flow slack 10 to 15 ps: mean, worst
     - Flow slack 10 to 20 ps: mean, worst
   * - placement estimate
     - the repair after the clock tree
     - +0.4, -3.5 (304 endpoints)
     - -0.2, -5.1 (1,655)
   * - global-route estimate
     - the repair after global routing, the last one
     - -0.1, -3.6 (279)
     - +0.1, -8.6 (1,716)
   * - extraction
     - the final report
     - -0.2, -1.7 (336)
     - -0.4, -2.6 (1,596)

At SS the 32 endpoints that the global-route estimate put under 30 ps
lost up to 6.8 ps at sign-off. The last repair therefore needs at least
8.6 ps in hand, and ``HOLD_SLACK_MARGIN`` stays at 10 ps in
``flow/config.mk``.

The fix
-------

``flow/scan_order.tcl`` runs in the clock tree stage, after the
constraints are read with the tree in place and before the repair. It
traces the 16 chains from their scan inputs, groups the flip-flops by the
net that clocks them (a leaf of the tree, or the output of a clock gate),
orders the groups along the curve by their centre and the flip-flops of a
group along the curve, and relinks the chains. Where two neighbouring
groups can trade places for less than 10 um of wire, the later clocked
group is put first, so that the hop between them launches after it
captures. The chains are cut by the rules of the first stitch: 16 chains
within one flip-flop, no chain ending on the first stage of a
synchronizer, and chain 15 ending on the ring flip-flops behind its lockup
latch, whose two neighbours and the last ring flip-flop stay in place.
Repeaters left without loads are removed, and the relinked chains are
traced again, so the stage stops on a broken, forked or unbalanced chain.

The same file then repairs hold alone with the kit's delay cells
``HB1xp67`` to ``HB4xp67`` (RVT), and puts the platform's bar on them
back before the repair of setup and hold that follows. In run order1hb,
where the delay cells were free in the whole repair, 214 port, repeater
and scan output buffers also became delay cells, most of them sized down
by the setup repair. Hold is repaired first so that only hold cells and
the 13 port buffers that the hold repair resized take them.

Results
-------

.. list-table:: Scan hops at the clock tree stage, before repair, at FF
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Ordered by leaf (order1)
   * - hops on one clock net
     - 6,090 of 10,374
     - 9,954 of 10,374
   * - hops under 10 ps, between two clock nets
     - 1,481
     - 36
   * - hops under 10 ps, on one clock net
     - 35
     - 52
   * - hops under 0 ps
     - 137
     - 4
   * - hold cells on SI pins after the clock tree repair
     - 1,574
     - 83

.. list-table:: Trials on the netlist and placement of release 1.0
   :header-rows: 1

   * - Run
     - Change
     - Hold cells after the clock tree
     - Routed hold cells: all, SI, memory, D
     - Setup slack at SS (ps)
     - Hold slack at SS, FF (ps)
     - Cell area (um2)
   * - release-1.0
     - none
     - 5,002
     - 6,172, 2,229, 3,162, 720
     - +21.2
     - +18.5, +8.5
     - 8,258.2
   * - order1
     - chains ordered by leaf
     - 3,494
     - 4,493, 190, 3,492, 741
     - +25.7
     - +21.2, +10.2
     - 8,120.5
   * - order1hb
     - order1, delay cells free in the whole repair
     - 2,247
     - 2,886, 239, 2,092, 517
     - +21.6
     - +21.3, +9.2
     - 7,961.9
   * - order2hb
     - order1, hold repaired first with delay cells (this change)
     - 2,354
     - 2,920, 266, 2,076, 540
     - +25.6
     - +23.1, +9.5
     - 7,958.9
   * - order1mem
     - order1, memories clocked one tree level higher
     - 1,549
     - 2,032, 239, 890, 869
     - +21.5
     - +23.8, +8.7
     - 7,907.1

Run order2hb is the flow of this change (``build/scan-hold/final1`` gave
the same netlist from the final files). Its worst hold path at FF is
still a scan hop between two operand crossbar registers, at +9.5 ps. Run
order1hb also passed sign-off's routing and DRC checks with 1,517 delay
cells placed:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 556 s
   PASS  drc          3 of 3 items passed, 1079 s
           note: the deck ran on 62 of the die's 308 windows; --seed draws others

The gated netlist of the new RTL (67 clock gates, copied from
``build/rtl-gating/synth``) went through the current flow with this
change (``build/scan-hold/gated``): 470 clock groups, 9,744 of 10,212
core hops on one clock net, and 2,964 routed hold cells, of which 2,120
feed the memories, 545 flip-flop ``D`` pins and 286 scan inputs. Sign-off
gave +23.0 ps of setup slack at SS and +25.0 and +9.8 ps of hold slack at
SS and FF in ``func``. In ``shift`` the worst hold slack at FF was +6.4 ps,
from ``u_ring_node.counter_hold[85]`` (``clk``) to
``u_ring_node.snapshot[85]`` (``ring_clk``), and +6.8 ps the other way,
from ``u_ring_node.request_config[6]`` to ``u_ring_node.command_limit[3]``,
paths between the two clocks that the flow does not repair.

Checks
------

``make scan-shift`` on the routed netlist of order2hb shifted all 16
chains clean (649 or 650 flip-flops each, the lockup latch after flop 479
of chain 15). ``make clone-trial`` on its placement cloned 29 registers and
traced 16 whole chains of 651 or 652 flip-flops. A scratch copy of the
stage that moved one scan input of chain 3 onto chain 5 after relinking
stopped the clock tree stage with an error, as it should:

.. code-block:: text

   scan: trial link of u_multiply_add_array.multiplier\[0\].u_multiply.stage1_partial_low\[19\]$_DFF_P_ moved onto chain 5
   scan: 0 scan elements follow net _008916_

Open
----

- The target of 3,000 hold cells is met by 80 cells on the release-1.0
  netlist and by 36 on the gated one. The memory inputs hold about 70% of
  what is left. Clocking the memories one tree level higher removed 2,602
  memory hold cells without the delay cells (order1 against order1mem)
  and took 4.2 ps of setup slack at SS. It was not tried with the delay
  cells and is not part of this change.
- The 919 to 958 cells that the repair after placement inserts under ideal
  clocks stand mostly in front of the memories, and the later repairs keep
  them.
- Most cells on ``D`` pins are on input port paths into
  ``u_vertex_store.input_data`` and ``u_command_queue.input_slots``, which
  start at the mean clock arrival with a minimum input delay of 0.
- The repair after global routing still adds 100 to 150 cells on scan
  inputs, where its estimate reads hops worse than the placement estimate.
- The DRC deck checks a sample of the die's windows. The ordering stage
  was not run on a design with clones.
