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

    python3 scripts/spare_report.py --def build/flow/results/asap7/triangle_setup/base/6_final.def \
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
as the change file, since the stage proves the two equal. Every patch must
raise ``METAL`` in ``rtl/revision.sv`` and the bench's ``REVISION_VALUE``
to match.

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

    make eco ECO=NAME

starts from the layout in ``build/flow`` (``ECO_BASE`` names another) and
works in ``build/eco/NAME``:

1. It copies the released ``6_final`` database, DEF and GDS to ``base/``.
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
   to it.
6. The base-layer check compares the changed GDS with the released one:
   every placed cell with its master, place and orientation, and every
   shape on every layer below M1, must be the same. Only metal and via
   layers may differ.
7. The spare report lists the spares that the change took.
8. Sign-off runs on the change with ``signoff/triangle_setup_eco.toml``,
   which holds the released DEF as the start of its frozen check (ports,
   clock tree, placement, base layers, pins and outline), in its own
   folder.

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
configuration must list it under ``except`` with its reason.

Spares left
-----------

The trial change ``eco/revision-1`` moves bit 0 of REVISION to the high
tie cell of its own pair and takes no spare cell, so all 48 groups stay
free for the first real fix: 96 flip-flops, 48 clock gates and 672 other
cells, besides the groups' tie-off cells. A fix raises the metal revision
in the same way, with the pairs of the bits that change.
