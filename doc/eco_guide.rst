Triangle setup engine ECO guide
===============================

The base layers of the triangle setup engine carry spare cells and a
metal-programmable REVISION register, so that a small functional fix can be
made in metal and via layers alone. A fix is written as a change file that
connects spare or tie cells to nets of the released layout. The ``eco``
stage of the flow applies it to the released routed database, reroutes the
nets that it touches and nothing else, and checks the result against the
changed RTL, the sign-off and the base layers.

Spare cells
-----------

The spare cell groups, their mix and their placement are given in the
specification (section Spare cells). Each group ``g`` holds cells named
``spare_gNN_KIND`` with an index, where KIND is one of ``dff``, ``gate``,
``nand``, ``nor``, ``inv``, ``aoi``, ``oai``, ``xor``, ``mux``, ``buf``,
``high`` and ``low``. Every input of a spare is tied to the group's own low
tie cell ``spare_gNN_tie_off`` through the net ``spare_gNN_tied``, and
every output is open. The cells are
fixed and marked dont-touch, so no stage of the flow sizes, buffers or
moves them.

The unused spares nearest to an instance are listed by::

    python3 scripts/spare_report.py --def build/base/flow/results/asap7/triangle_setup/base/6_final.def \
        --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
        --nearest INSTANCE --kind nand

with the distance from the instance's centre to each spare. A spare counts
as used once any of its inputs is off its group's tie net or any output is
connected, so the same command on an ECO's DEF lists only what is left.

REVISION
--------

Each bit of REVISION (interface manual, section Registers) is driven by one
of a pair of tie cells, ``u_ring_node.u_revision.g_bit[i].u_high`` and
``u_ring_node.u_revision.g_bit[i].u_low``, which stand side by side. The
unused one has its output open. A metal revision is raised by moving the
nets of the bits that change to the other cell of their pair, which needs
no spare cell. Every ECO raises the metal revision, so that software can
tell the fixed die from the base.

Change file
-----------

A change lives in ``eco/NAME/``: ``changes.txt`` for the layout, and a
patch for ``patch -p1`` of each RTL or bench file that the fix changes
(``rtl.patch``, ``tb.patch``). The RTL patch must describe the same logic
as the change file, since the stage proves the two equal. Every change
must raise ``METAL`` in ``rtl/revision.sv``. The change's design
description passes the value of its own RTL to the bench as the define
``REVISION_VALUE``, in place of a value of its own, and ``RELEASE_REVISION``
in ``base.mk`` gives the last released change's value to the 943 ps part's
sources. The
base's bench is release 1.2's, with 0x1200 in its text, so the released
changes' ``tb.patch`` files carry every check added to the bench since.

``changes.txt`` holds one edit a line, applied in order:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``disconnect INSTANCE/PIN``
     - the pin leaves its net
   * - ``connect INSTANCE/PIN NET``
     - the pin joins an existing net, and must be unconnected
   * - ``connect INSTANCE/PIN @INSTANCE/PIN``
     - the pin joins the net that the other pin is on in the released
       layout
   * - ``connect INSTANCE/PIN new:NET``
     - the pin joins a new net, for the output of a spare

Lines that start with ``#`` are comments. Names are those of the routed
database, with ``.`` between levels, and brackets may be written with or
without a backslash. A line that does not parse, an unknown name, a pin
that is already connected, a net left without a driver or with several,
an input left open and a supply net all stop the stage. A net that is left
with no pin is removed. ``eco/revision-1/changes.txt`` is the example: it
raises the metal revision from 0 to 1 by swapping the nets of bit 0's two
tie cells, so that both stay connected as in the base. A cell left with no
connection at all counts as removed in sign-off's frozen figures, although
it stays in place (run eco-2).

To use a spare, disconnect each input that the fix needs from the tie net,
connect it to its net, and connect the output with ``new:``. An input of
the spare that the fix does not need stays tied.

A spare flip-flop takes its clock from the nearest leaf net of the clock
tree of its domain, that is the output net of the clock buffer nearest to
it among those that drive flip-flops of the same clock (or of the same
clock gate, where the new register shares an enable). Its scan input and
scan enable stay tied, so an ECO flip-flop is not on a scan chain.

Running the stage
-----------------

::

    make 943-eco ECO=NAME

starts from the 943 ps part's base layout in ``build/base/flow``, builds
with that part's sources and constraints, and works in ``build/eco/NAME``.
A change can also be made on the routed layout of an earlier change, set as
``ECO_ON_NAME = EARLIER`` in ``base.mk``. It then starts from
``build/eco/EARLIER``, its sources are the base's with EARLIER's patches
and then its own applied, and the equivalence proof reads the register maps
of both. ``ECO_BASE`` names any other starting layout.

1. It copies the starting ``6_final`` database, DEF and GDS to ``base/``.
2. It applies the change file in the router's database. Every other
   routed net is held as fixed wiring while the detailed router routes the
   touched nets on M2 to M7, and its own wiring is restored afterwards. No
   instance is added, removed, moved, resized or swapped, and the router
   must leave no violation.
3. The flow's final stage writes the DEF, netlist, SPEF and GDS from the
   changed database, and the wiring of every net in the DEF is compared
   with the base. Any net outside the change that differs fails the stage.
4. The hand-off views are written and checked as for a release.
5. The patched RTL is synthesized, and the changed netlist is proved equal
   to it, through a copy in which the spare flip-flops that the
   ``registers.txt`` maps of the change and of the one that it is made on
   list carry the names of the RTL registers that they implement.
6. The base-layer check compares the changed GDS with release 1.2's base:
   every placed cell with its master, place and orientation, and every
   shape on every layer below M1, must be the same. Only metal and via
   layers may differ.
7. The spare report lists the spares taken, by the change and by any
   change that it is made on.
8. Sign-off runs on the change with ``signoff/triangle_setup_eco.toml``,
   which holds release 1.2's final DEF as the start of its frozen check
   (ports, clock tree, placement, base layers, pins and outline), in its
   own folder. A change made on another is therefore judged with that one
   included.

Released changes
----------------

The 943 ps part keeps release 1.2's base layers, and its metal changes are
released in a chain:

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Made on
     - REVISION
   * - 1.2.1
     - ``status-busy``
     - release 1.2's base
     - 0x1201
   * - 1.2.2
     - ``vertex-ready``
     - release 1.2.1's layout (``ECO_ON_vertex-ready = status-busy``)
     - 0x1202

``RELEASED_ECOS`` in ``base.mk`` lists the changes in order, and
``RELEASED_ECO`` is the last. The 943 ps part's sources are release
1.2.2's, which come back from ``rtl/`` by reversing ``grade/rtl.patch``.
The base's sources come back from those by reversing the changes' patches,
last change first, and the last change's sources must equal the part's.

``make signoff-1.2.2`` rebuilds release 1.2's base and checks its final
DEF byte for byte against the released one (``make base-check``). It then
applies the changes in order (``make release-ecos``), runs the views,
equivalence, base-layer and spare checks on the last, signs it off with
``signoff run signoff/triangle_setup_eco.toml --release`` and runs the
project's own checks. ``make eco-paths`` reads the last change's
``paths.txt``, and ``make leaf-latency`` runs only where its change file
connects a clock pin. ``make record-1.2.2`` rewrites the figures that
sign-off compares with.

Timing and hold
---------------

The stage adds no buffer, so it repairs neither setup nor hold. Sign-off's
slack check is the judge of a change, and a spare buffer or inverter pair
from the change file is the remedy where a new path misses hold. A spare
flip-flop hung on a leaf net joins that leaf's skew group as any sink
does, with one more load. The clock report (``make clock-report``) reads
the tree of the base layout and does not show it, so the clock figures of
a change are those of its sign-off run (checks ``clocks`` and
``frozen``). Where a change hangs a spare flip-flop on the tree, the
frozen check's clock tree item fails on the added sink, and the ECO's
configuration must list it under ``except`` with its reason. An exception
must match a change, and since every change is judged from release 1.2's
base, status-busy's two flip-flops stay listed for the changes made on it.

Worked example: STATUS bit 1
----------------------------

Release 1.2.1 (``eco/status-busy``) adds STATUS bit 1, BUSY (interface
manual, section Engine busy), and raises the metal revision to 1. Its
patches give the RTL (specification, section Release 1.2.1 change), and
its change file builds the same logic from 21 spare cells in six groups.
Every input is a register output or a net of release 1.2's netlist whose
function was read off the netlist by simulating its cells against the
register values (``accepted``, ``queue_empty``, the FIFO count test, the
STATUS address decode and the served-read select).

.. list-table::
   :header-rows: 1

   * - Group
     - Cells taken
     - Function
   * - 44
     - NAND2, NOR2, BUF
     - no beat arriving, in the port register or in the FIFO (arriving,
       pln_valid and the FIFO count test), and its drive west
   * - 20
     - BUF
     - the same signal halfway across the core
   * - 0
     - two NAND2, NOR2
     - no command in the input register, the queue memory, its read or the
       head register
   * - 9
     - OAI21 (as NAND2), NOR2, INV
     - the engine is busy: a command, a beat or a plane buffer credit out
   * - 6
     - two SDFH, two BUF, two NAND2, two NOR2, INV
     - the core's copy on a leaf of the counter hold gate's clock, two
       buffers for the crossing's hold, the ring node's copy with its ring
       reset gate on a leaf of the snapshot gate's clock, and the STATUS
       read select
   * - 7
     - INV, OAI21
     - bit 1 of the ring output register's next value

The two flip-flops keep their place names (``spare_g06_dff0`` and
``spare_g06_dff1``). ``eco/status-busy/registers.txt`` maps them to the
RTL's ``busy_hold`` and ``snapshot_busy``, and the equivalence proof reads
a copy of the netlist that carries those names. The frozen check lists
both under ``except``, since they join the clock tree as sinks, and a
``[[crossing]]`` entry of the metal-only configuration names the core's
copy as a held word of the handshake, like the counter words.

A tap joins an existing net, whose wiring the stage then routes again as a
whole, so the change rerouted the 24 nets that it tapped besides its 20
new nets. Each spare flip-flop's clock joins the nearest leaf of its gated
clock: ``clknet_leaf_0__11457_`` (the counter hold registers, 32 sinks) and
``clknet_leaf_3__11455_`` (the counter snapshot, 12 sinks). ``make
leaf-latency`` reports the change of clock arrival at the other sinks of
each leaf, and ``make eco-paths`` the slack of every new path in both modes
at SS and FF, from the change's sign-off run. The records of run
release-1.2.1 give the figures.

A spare flip-flop has no reset. The ring node's copy is cleared through its
data input while the ring reset holds the snapshot gate open, and the
core's copy is loaded at every capture of the handshake, before the ring
node can load it, so BUSY never reads an unknown value.

Worked example: vtx_ready out of reset
--------------------------------------

Release 1.2.2 (``eco/vertex-ready``) makes ``vtx_ready`` load 1 at an edge
at which the core reset is asserted (specification, section Release 1.2.2
change), and raises the metal revision to 2. It is made on release
1.2.1's layout and takes no spare cell. The next value of ``vtx_ready``
comes from one OA331 (``_77128_``), which combines the room of the two
banks with the complement of ``ready_rst``. In release 1.2's netlist the
third input of each OR group repeats the second, so those two pins are
free to take the core reset. The branch ``net3603`` of the core reset ends
at a vertex store gate beside the OA331.

.. list-table::
   :header-rows: 1

   * - Pin
     - Release 1.2.1
     - Release 1.2.2
   * - ``_77128_/A3``
     - ``_45595_``, as A2
     - ``net3603`` (core reset)
   * - ``_77128_/B3``
     - ``_45597_``, as B2
     - ``net3603`` (core reset)
   * - REVISION bit 0
     - high tie cell
     - low tie cell
   * - REVISION bit 1
     - low tie cell
     - high tie cell

In the working-tree build of release 1.2.2 the change touched 7 nets and
rerouted 5 of them (the two REVISION nets, the two nets that A3 and B3
left and ``net3603``) with no router violation, and no other net's wiring
changed. The two nets that the unused tie cells now drive carry no load
and no wiring. The changed netlist is equal to release 1.2.2's RTL, and
the views, base-layer and spare checks pass. The spare report still lists
the 21 cells that ``status-busy`` took. The change file connects no clock
pin, so ``make leaf-latency`` does not run for it. ``make eco-paths``
reports the slack of the new path from the core reset flip-flop to
``vtx_ready`` from the change's sign-off run.

Spares left
-----------

After release 1.2.1, 843 spare cells are left, and release 1.2.2 takes
none. Groups 0, 6, 7, 9, 20 and 44 gave up cells, and the other 42 groups
are whole (17 cells each besides the tie-off cell: 2 SDFH, ICG, 2 NAND2,
2 NOR2, 2 INV, AOI21, OAI21, XOR2, AO22, 2 BUF, TIEHI and TIELO).

.. list-table::
   :header-rows: 1

   * - Group
     - Place (um)
     - Left
   * - 0
     - 5.1, 52.1
     - 14: 2 SDFH, ICG, NOR2, 2 INV, AOI21, OAI21, XOR2, AO22, 2 BUF, TIEHI,
       TIELO
   * - 6
     - 22.1, 27.3
     - 8: ICG, INV, AOI21, OAI21, XOR2, AO22, TIEHI, TIELO
   * - 7
     - 22.7, 4.6
     - 15: 2 SDFH, ICG, 2 NAND2, 2 NOR2, INV, AOI21, XOR2, AO22, 2 BUF,
       TIEHI, TIELO
   * - 9
     - 31.1, 49.1
     - 14: 2 SDFH, ICG, 2 NAND2, NOR2, INV, AOI21, XOR2, AO22, 2 BUF, TIEHI,
       TIELO
   * - 20
     - 89.1, 52.1
     - 16: every kind, one BUF
   * - 44
     - 178.1, 52.1
     - 14: 2 SDFH, ICG, NAND2, NOR2, 2 INV, AOI21, OAI21, XOR2, AO22, BUF,
       TIEHI, TIELO

``make eco-spares`` writes the same per group for any change
(``spares_left.csv`` in its folder). A TIEHI or TIELO that a change takes
must have had a connection in the base: sign-off's frozen figures count a
cell with no connection at all as absent, so taking an unconnected spare
tie counts as an added cell (run release-1.2.1). The trial change
``eco/revision-1`` took no spare.

Spares of release 2.1
---------------------

Release 2.1, the 833 ps part, is a new base layout with all 48 spare
groups whole: 864 cells, 17 in each group besides its tie-off cell. The
spares are placed before global placement on the same floorplan as release
1.2's, so each group stands at the same place as in release 1.2.

.. list-table:: Spare groups of release 2.1, from ``scripts/spare_report.py --left`` on the working-tree build of release 2.1's layout
   :header-rows: 1

   * - Groups
     - Places (um)
   * - 0 to 3
     - 5.1, 52.1; 5.1, 103.1; 13.7, 108.8; 15.7, 98.8
   * - 4 to 7
     - 16.1, 78.0; 16.1, 129.1; 22.1, 27.3; 22.7, 4.6
   * - 8 to 11
     - 31.1, 5.1; 31.1, 49.1; 45.1, 27.3; 60.1, 5.1
   * - 12 to 15
     - 60.1, 49.1; 62.6, 48.6; 75.1, 27.3; 75.1, 78.0
   * - 16 to 19
     - 75.1, 129.1; 76.7, 100.7; 76.7, 106.7; 89.1, 5.1
   * - 20 to 23
     - 89.1, 52.1; 89.2, 103.1; 104.1, 27.3; 104.1, 78.0
   * - 24 to 27
     - 104.1, 129.1; 117.7, 72.6; 117.7, 88.8; 118.1, 52.1
   * - 28 to 31
     - 119.1, 5.1; 119.1, 103.1; 134.3, 27.3; 134.1, 129.1
   * - 32 to 35
     - 139.6, 39.7; 148.1, 5.1; 148.1, 103.1; 163.0, 27.3
   * - 36 to 39
     - 163.1, 129.1; 166.6, 96.7; 168.8, 78.0; 168.6, 4.6
   * - 40 to 43
     - 168.6, 32.7; 169.7, 127.7; 170.6, 14.8; 171.7, 105.8
   * - 44 to 47
     - 178.1, 52.1; 191.9, 78.0; 205.7, 77.8; 207.1, 52.1

REVISION reads 0x2100 from the same tie pairs, so a first metal fix
of the part raises it to 0x2101.

The change stage builds its sources from the 943 ps part's base, so a fix
of release 2.1 needs a base description of its own: a design description
and sign-off configuration that take ``rtl/`` and ``tb/`` as the base and
``build/flow`` as ``ECO_BASE``, and a frozen check started from release
2.1's final DEF. That has not been written, since no change to release 2.1
has been asked for.

