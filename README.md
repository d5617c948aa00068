# Triangle setup engine

`triangle_setup` is the homogeneous triangle setup engine of a desktop GPU's
raster pipeline. It takes post-transform vertices and triangle commands from
primitive assembly and sends eight plane equations per triangle (three edge
planes, three barycentric planes, the 1/w and the z/w plane) to the coarse
rasterizer, following Olano and Greer, "Triangle Scan Conversion Using 2D
Homogeneous Coordinates", sections 3 and 4. There is no clipping and no
per-vertex divide. Triangles that cross the eye plane are sent with a flag,
and degenerate, back-facing, non-finite and wholly hidden triangles are
culled.

The block is one flat level on ASAP7 with six SRAM macros. Eight binary32
multipliers and six adders behind an operand crossbar run a fixed modulo
schedule, so a triangle issues every five cycles and the arithmetic never
stalls. It is built in two parts of the same function, ports and outline:

| Part | Sign-off level | Core clock at SS (0.63 V, 100 C) | Releases | REVISION |
| --- | --- | --- | --- | --- |
| 1.20 GHz speed grade | `triangle_setup_1200` | 833 ps | 2.0 | 0x2000 |
| 1.06 GHz part | `triangle_setup` | 943 ps | 1.0 to 1.2.1 | 0x1201 |

`rtl/`, `tb/` and the flow's defaults build the speed grade. The 943 ps
part's sources come back from committed patches: `grade/rtl.patch` reversed
gives release 1.2.1's RTL, and the released metal change's patches reversed
after it give release 1.2's base (`make base-source`).

![Routed layout of release 2.0](doc/layout.png)

The picture is the routed design of release 2.0, drawn by `make doc-picture`
from the final DEF, with a white box around each of the 48 spare cell
groups. The plane port's registers stand in a strip along the east edge,
beside the `pln_` pins.

## Targets and results

Release 2.0's figures come from run release-2.0, `make signoff` in a clean
clone of commit fec02e2, whose sign-off run matched the record of run
signoff-14 (section Release 2.0, `runs/release-2.0.rst`). The 943 ps
part's figures are release 1.2's and release 1.2.1's, whose sections below
give their runs.

| Target | Specification | Release 2.0, 833 ps | 943 ps part (release 1.2 / 1.2.1) |
| --- | --- | --- | --- |
| Core clock at SS, 28 ps setup uncertainty, 5% OCV | 833 ps (943 ps for the 943 ps part) | setup +18.7 ps at SS, +66.3 at TT, +95.1 at FF (func); +17.8 ps before the routed timing repair | +24.1 ps at SS |
| Hold, 8 ps uncertainty, at SS and FF, func and shift | met | +6.5 ps worst (TT), +6.6 at FF (`pln_ready`), +7.4 at SS; between the clocks in shift at FF +34.8 and +51.0 ps | +9.9 ps (FF), +25.1 (SS); +37.9 and +48.6 |
| Port budgets | vertex 425 ps, command 377 ps, plane 613 ps, ring 2 ns | met: plane outputs +18.7 ps, `pln_ready` +22.9 ps at SS (sign-off's `sdc` and `slack`) | met |
| Throughput | at most 42 multiplier slots per triangle | 5 cycles x 8 multipliers = 40 | 40 |
| Latency, command to first beat, uncontended | at most 68 cycles | 56, on every uncontended triangle | 56 |
| REVISION | 0x2000 (0x1201) | 0x2000, from the RTL (bench) | 0x1201 |
| Power, TT, the bench's workload | at most 62.2 mW (57.0 mW) | 55.01 mW (memories 25.46 mW of it, the plane port's registers, gates and multiplexer 0.94 mW); an estimate, as for the 943 ps part | 49.48 mW |
| Standard-cell area without spares | at most 8,300 um2 (7,850 um2) | 8,127.6 um2 (`make cell-report`) | 7,672.9 um2 |
| Hold cells in the routed netlist | at most 3,000 | 2,633 | 2,562 |
| Vt mix | SLVT at most 35% of cells | 17.9% SLVT, 19.7% LVT, 62.3% RVT | 8.4% SLVT |
| Spare cells | 1.0 to 1.5% of the other cells' area, every cell within 20 um of a group | 48 groups, 864 cells, 107.8 um2 (1.33%); farthest cell 15.8 um from a group | 1.40%, 15.8 um; 843 left after release 1.2.1 |
| Static IR drop, 3 mW per memory, bumps 50 um apart | at most 3% per rail | 1.20% (8.4 mV, VSS), 1.15% (VDD); an estimate, as power | 1.11% |
| Outline | die 218.214 x 137.160 um, the six macros in place, the same pin sides and order, the same power grid | as the 943 ps part (`make check-floorplan`, `make check-views`) | fixed at release 1.0 |
| Design for test | 16 balanced chains with every new flip-flop, clock gates, shift simulated | 6 chains of 669 and 10 of 668 (10,694 flip-flops, the new port's among them), shifted clean (`make scan-shift`); the 96 spare flip-flops on none | 16 chains of 649 and 650 |
| Coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% of 619 lines and 239 branches; 28 of 30 and 20 of 20, survivors 2 and 14 caught by the gating testbench (as in release 1.2.1); measured at 833 ps | 100/100; 28 of 30 and 20 of 20 |
| The new plane port against release 1.2.1's | equal at the pins | lockstep 3 x 2,000,000 cycles, 0 mismatches; 6 of 6 planted faults and 30 of 38 mutants caught, the 8 others proved equal at the pins; k-induction proof PASS (`runs/port-check.rst`) | - |
| Register cloning | a record, and equivalence after cloning | none cloned: 67 registers considered, none within the guard band (`runs/clone_registers_1200.csv`); the cloning trial's 53 clones proved equal to the RTL | none cloned |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | built and compared by `make check-views` | as release 1.2.1 |

## Release 2.0

Release 2.0 is the engine at 1.20 GHz (833 ps at SS), a new base layout in
release 1.2's outline with the same ports, pins by group, power grid and
cycle behaviour. What changed:

- The plane port. At 833 ps the port clock gate's enable could not take
  `pln_ready` after its 613 ps input delay (trial period-833, -82.9 ps).
  The port now shows one of two registers, the next beat or the beat shown
  in the cycle before, behind a multiplexer. 17 select registers take
  `pln_ready` alone and 17 the rest of the enable, so `pln_ready` reaches
  D inputs only. The next-beat and held data load through two clock gates
  whose enables come from registers; the valid and external bits and the
  registers that record a load stay on the free clock (specification,
  section Plane port; design review rows 19 to 27).
- Synthesis counts the constraints' derate on its estimate (0.10), which
  closes the datapath without moving a stage: latency 56 and interval 5
  stay (specification, section Timing of the 833 ps part).
- The flow times the output budgets as sign-off does. The router counted
  an output delay's reference register as a capturing register, which read
  the plane outputs 33.5 ps worse than sign-off and stopped its repair of
  the datapath (`runs/flow-port.rst`). The port registers stand in a strip
  at the east edge beside the pins, and a routed timing repair on
  extracted wires ends the route stage (`runs/route-eco.rst`).
- REVISION is 0x2000, set through the revision unit's parameters.

The runs are recorded in `runs/release-2.0.rst`, with the trials in
`runs/trial-833.rst`, `runs/flow-port.rst`, `runs/route-eco.rst` and
`runs/port-check.rst`.

Release 2.0 is commit fec02e2, on which run release-2.0 was made: `make
signoff` in a clean clone with an empty build folder, in 4,514 s (75 minutes, the first 45 beside the 943 ps part's release run). It
synthesized the grade, laid it out to GDS, wrote and checked the views
(`make check-views` PASS) and ran `signoff run
signoff/triangle_setup_1200.toml --release`, which ended in
**SIGNOFF PASS** with the release bars: 28 checks passed, among them crossings (8 of 8), bench (16 of 16 at 0.833 ns), gatesim (24 of 24), coverage, mutants, power and the record (20 of 20); lock, frozen, antenna, rebuilt, levels and faults had nothing to judge. The project's own checks in the same run passed:
the floorplan check, the clock report, the cloning trial and its
equivalence, the spare report, the scan shift through all 16 chains, the
four-state reset check on the synthesized and routed netlists, the cloning
record, the revision flip proof, the cell report, the power budget, and the
plane port's lockstep (3 x 2,000,000 cycles, 0 mismatches), planted faults
(6 of 6) and k-induction proof (PASS). The run before it, release-2.0a on
commit 86eda47, built the same layout and failed sign-off's crossings check
alone: the grade's configuration did not list STATUS bit 1's crossing
(`busy_hold` to `snapshot_busy`), which release 1.2.1's change lists. Commit
fec02e2 lists it, and the design did not change. In a clean clone of
86eda47, `make signoff-1.2.1` (run release-1.2.1c, 5,963 s) rebuilt release
1.2's final DEF byte for byte, applied the released change and signed it off
again as release 1.2.1 with SIGNOFF PASS and the release bars, with its own
checks passing. The CI command passed on clean clones of 86eda47 (2,706 s,
beside both release runs) and db93fbf (2,733 s); the commits after db93fbf
change documents and run records only.

Open items:

- The clock tree gives the port registers no branch of their own. A
  step that moved their branches up the tree before the repair (trial
  flow-5) read the outputs 4.6 ps and `pln_ready` 8.5 ps worse in the
  flow's own timing, and was not kept; the port registers hang on the
  stock tree, within 12.5 ps of the mean clock arrival at SS (sign-off's
  port skew).
- The setup margin, +18.7 ps at SS (+17.8 ps before the routed timing
  repair), is set by the plane outputs from the select registers; the
  worst one carries a hold buffer of 35.4 ps on its select net.
- Hold: +6.5 ps worst (TT) and +6.6 ps at FF, on `pln_ready` through a hold
  buffer and its input buffer. The 8 ps uncertainty is met; the flow's own
  10 ps margin is not.
- Sign-off's mutation check counts mutants 2 and 14 as survivors (28 of 30,
  above the bar of 26), as in release 1.2.1. Both change only clock edges
  that the gates let through, and the gating testbench (`make
  gating-bench`, in CI) catches both on the grade's RTL
  (`runs/release-2.0.rst`), outside sign-off's count. They stand
  in no pending list: the check passes, and sign-off wants no row under
  which nothing fails.
- The testbench's known weaknesses stay: it catches mutant 9 only through
  where the vertex bank's reads fall (caught at 833 ps by run
  `test=hazard,seed=6`), and the BUSY sweep places only part of its offsets
  at periods whose handshake rounds lock to the frame. `revision_tb`, a
  unit testbench, keeps its own 943 ps period.
- The plane port's share of the power was summed by hand from sign-off's
  instance table (`runs/release-2.0.rst`), not by a committed script.
- Power and IR drop are estimates: the memories have a typical view only
  and the limits' 3 mW each, and the activity has no glitches. DRC ran on
  62 of the die's 308 windows.
- The pins keep each group's edge, layers, order and span, but their
  places inside a span differ from the 943 ps part's; each part's LEF
  gives them. In the `shift` mode the two clock pins must be within 34 ps
  of each other, against 37 ps for the 943 ps part (integration notes).
- lock is not applicable in a clean clone, which has no locked folder
  beside it; `signoff lock` in the working checkout passed.

## Release 1.2.1

Release 1.2.1 answers a change request on the register map, made in metal
alone on release 1.2's base layers. Software must learn from the ring when
an engine has drained, for instance before it changes the cull mode
between draws or stops the core clock, without reading six counters and
comparing them with what it sent. STATUS bit 1 (BUSY) is 1 when, at the
core's counter snapshot, some command that `cmd_ready` accepted had not yet
been culled or sent in full. It travels in the snapshot with the counters,
so it is as old as they are (at most 11 ring clock cycles before a read's
data word), and reads as they do after either reset. REVISION reads
0x1201 (interface manual, sections Registers and Engine busy).

Release 1.2.1's RTL and bench are `rtl/` and `tb/` with
`grade/rtl.patch` taken back out (`make release-source`). The base layout
is release 1.2's, built from the RTL and bench of the base, which `make
base-source` writes to `build/base/source` by taking the grade's patch and
then `eco/status-busy/rtl.patch` and `tb.patch` back out of `rtl/` and
`tb/` (`runs/rtl_freeze.rst`). `make signoff-1.2.1` (`make signoff` before
release 2.0) synthesizes and lays out that base to GDS and views, checks that its final
DEF is byte for byte run release-1.2's (`make base-check`), applies
`eco/status-busy/changes.txt` to the routed database (`make eco`), proves
and checks the change, signs it off with `signoff run
signoff/triangle_setup_eco.toml --release`, and runs the project's own
checks on the changed layout. Release 1.2's commit (d011d7c) still builds
release 1.2 as it was.

The change takes 21 spare cells from six groups and touches 45 nets, 44 of
them routed anew; no instance is added, removed, moved, resized or
swapped, and no other net's wiring changed. The picture shows the southern
part of the die (y up to 62 um) with the macros pale blue, the spare
groups grey and orange where a spare was taken, the taken spares red, and
the touched nets' wiring by layer (M2 blue, M3 green, M4 red, M5 purple,
M6 brown, M7 pink), drawn by `make eco-picture`:

![Release 1.2.1 change](doc/eco_status_busy.png)

Release 1.2.1 is commit 13e0a9e, on which run release-1.2.1 was made.
Later commits readied the bench for its lock and added the 833 ps grade;
release 1.2.1 was signed off again from them in runs release-1.2.1b (on
4eccae3) and release-1.2.1c (`make signoff-1.2.1` on 86eda47, section
Release 2.0). Run
release-1.2.1 (`make signoff` in a clean clone with an empty build folder)
rebuilt the base, found its final DEF byte for byte release-1.2's, applied
the change (45 nets touched, 44 rerouted, no router violation, no other net
changed), proved the changed netlist equal to the RTL (exit 0), passed the
base-layer check (128,634 cells and 18 layers below M1 unchanged), and ran
`signoff run signoff/triangle_setup_eco.toml --release` against the record
of run signoff-13 (`runs/signoff.csv`). It ended in **SIGNOFF PASS**: 29 checks passed, among them frozen (8 of
8, the two spare flip-flops under its `except`), crossings (the new
crossing listed as the counter words' is), gatesim on the changed netlist
and goals (cells added, removed, resized and moved 0), and the record 20
of 20; lock (no locked folder beside the clone), antenna, rebuilt, levels
and faults had nothing to judge. The project's own checks in the same run
passed: the views check of the changed layout, the floorplan check, the
clock report, the cloning trial and its equivalence, the base-layer
self-test, the scan shift through all 16 chains of the changed netlist,
the four-state reset check on the changed synthesized and routed
netlists, the cloning record, the revision flip proof on the changed
netlist, the spare report, and the new paths (`make eco-paths`), with the
clock arrival at the leaves' other sinks (`make leaf-latency`). The same steps
in run release-1.2.1a, on commit 237c51d, gave SIGNOFF PASS too, but its
revision flip proof met the spare flip-flops under their place names and
ended undecided (exit 2); the fix gives that proof the change's register
map.

| Figure | Release 1.2 (release-1.2) | Release 1.2.1 | Target |
| --- | --- | --- | --- |
| REVISION | 0x1200 | 0x1201 (bench, release-1.2.1) | 0x1201 |
| Cells added, removed, resized, moved | - | 0, 0, 0, 0 (frozen check, release-1.2.1) | 0 |
| Base-layer differences | - | 0 cells and 0 shapes below M1 (`make eco-base-layers`, release-1.2.1) | 0 |
| Setup at SS, func, new paths included (ps) | +24.1 | +24.1 (signoff-13); the new paths +222.3 at worst (`make eco-paths`) | at least +15 |
| Hold at SS / FF, func and shift (ps) | +25.1 / +9.9 | +25.1 / +9.9 (signoff-13); the new paths +33.2 at worst (FF) | met |
| Hold between the clocks, shift, FF (ps) | +38.2 / +48.7 | +37.9 / +48.6 (signoff-13, `scripts/port_slack.py`); the new crossing +39.1; the integration notes now ask for the clock pins within 37 ps in the shift mode | at least +15 each way |
| Power, TT, workload (mW) | 49.48 | 49.48 (signoff-13) | at most 57.0 |
| IR drop | 1.11% | 1.11% (signoff-13) | at most 3% |
| Hold cells, cell area without spares | 2,562; 7,672.9 um2 | unchanged, no instance changes (release-1.2.1) | unchanged |
| Spare cells | 864 in 48 groups | 21 taken, 843 left, 42 groups whole (`make eco-spares`, release-1.2.1) | reported |
| Throughput, latency | 5 cycles, 56 | 5 cycles, 56 (bench, release-1.2.1) | unchanged |
| Coverage, mutants | 100/100, 28/30 and 19/20 | 100/100, 28/30 and 20/20 (signoff-13); mutant 104 is now caught | 90, 26/30 and 14/20 |
| Port budgets, outline, layers, SLVT, scan chains, views | met | unchanged, since no cell or pin moves: sdc 23 of 23, placement, routing (M7 and below), 16 chains shifted clean with the spare flip-flops on none, views check PASS (release-1.2.1) | met |

Spares taken (group: cells): 44: NAND2, NOR2, BUF (beats idle, and its
drive west); 20: BUF; 0: two NAND2, NOR2 (no command before issue); 9:
OAI21, NOR2, INV (engine busy); 6: two SDFH on leaves of the counter gates'
clocks, two BUF on the crossing, two NAND2, two NOR2, INV (the two copies,
the ring reset gate and the STATUS read select); 7: INV, OAI21 (ring output
bit 1). The ECO guide (sections Worked example and Spares left) gives the
cells, nets and the spares left group by group, and `runs/release-1.2.1.rst`
the runs, the new paths' timing, the clock arrival at the leaves' other
sinks and the DRC windows.

Open items:

- Sign-off's DRC has checked 32 of the 35 windows that the change's new
  wiring crosses: the sign-off run's own draw and seeds 2, 4, 8, 11, 25,
  42 and 44 (`make eco-drc-draws`), all passing. Windows (3, 5), (14, 5)
  and (15, 5) lie over memories, and none of about 90 probed seeds drew
  them. The router's DRC check of the whole changed layout found no
  violation and stands in for them.
- A BUSY that lacked its command term (a command accepted and not yet
  issued) passed every testbench of the release. The testbench has since
  gained a check that fails on it (section Toward a faster speed grade).
- Scan cannot control or observe the busy logic before the two spare
  flip-flops, nor the flip-flops themselves, which are on no chain
  (specification, section Scan). The testbench's BUSY checks on the
  routed netlist in sign-off's gate-level simulation cover them, and a
  production test must read STATUS busy and idle.
- Mutants 2 and 14 still survive sign-off's draw; the gating testbench
  catches both. Mutant 104 no longer survives.
- The release rests on release 1.2's layout, so release 1.2's open items
  below stand: its margins rest on one layout, DRC is sampled, ASAP7 has
  no antenna rules or device LVS, and memory figures are estimates.

## Release 1.2

Release 1.2 gives the block the means to be fixed later in metal alone,
with the function, ports, outline, clock and schedule of release 1.1. The
RTL gained the read-only REVISION register at ring address 0x0A (0x1200:
base revision 0x12, metal revision 0), each of whose bits comes from one
of a pair of tie cells that stand side by side (interface manual, section
Registers). The flow places 48 groups of spare cells in the base layers
before global placement, and a metal-only ECO stage (`make eco ECO=NAME`,
ECO guide) applies a committed change file to the released routed
database, reroutes only the nets that it touches, and checks the result.
The flow also clocks the memories one buffer earlier, uses the SLVT clock
gate at the plane port, and repairs hold between the two clocks for the
shift mode.

Release 1.2 is commit d011d7c, which brought this section in. Its design,
flow and sign-off configuration are those of commit d43bc8c, on which run
release-1.2 was made. The commits after d43bc8c change documents and run records, the
ECO stage and its trial change (run eco-3), the cloning record that the
release run wrote, and add the revision flip proof to CI; none of them
changes the release's layout or its sign-off. Run release-1.2 (`make
signoff` in a clean clone of d43bc8c, with an empty build folder) built
synthesis, the layout to GDS and the views,
and ran `signoff run signoff/triangle_setup.toml --release` against the
record of run signoff-12 (`runs/signoff.csv`). It ended in **SIGNOFF
PASS**: 28 checks passed, the record 20 of 20, and lock (no locked folder
beside the clone; it passed in run signoff-12), frozen, antenna, rebuilt,
levels and faults had nothing to judge. The project's own checks in the
same run passed: the views check, the floorplan check, the clock report,
the scan shift through all 16 chains, the four-state reset check on the
synthesized and the routed netlist, the cloning record (23 registers
considered, none cloned), the cloning trial (2 clones, both on a chain)
and the two-job equivalence of its netlist, the spare report, the proof
that metal can flip every REVISION bit (`make revision-flip`), and the
base-layer check's self-test (10 cases). Its final DEF is byte for byte
that of run signoff-12.

| Figure | Release 1.1 | Release 1.2 | Target |
| --- | --- | --- | --- |
| Power, TT, workload (mW) | 49.76 (release-1.1) | 49.48 (release-1.2) | at most 57.0 |
| Hold cells (`hold*`) in the routed netlist | 2,964 (release-1.1) | 2,562 (release-1.2, routed DEF) | at most 3,000 |
| Cell area without spares (um2) | 7,721.9 (release-1.1) | 7,672.9 (release-1.2: 7,780.7 less 107.8 of spares) | at most 7,850 |
| Spare cells' area | none | 107.8 um2, 1.40% of the other cells' 7,673.0 um2 (`make spare-report`, release-1.2) | 1.0 to 1.5% |
| Setup at SS, func (ps) | +23.0 (release-1.1) | +24.1 (release-1.2) | at least +15 |
| Hold at SS / FF, func (ps) | +25.0 / +9.8 (release-1.1) | +25.1 / +9.9 (release-1.2) | met |
| Hold between the clocks, shift, FF (ps) | +6.4 / +6.8 (release-1.1) | +38.2 / +48.7 (release-1.2, `scripts/port_slack.py`) | at least +15 each way |
| Distance from any standard cell to a spare group | none | 15.8 um at most (`make spare-report`, release-1.2) | at most 20 um |
| IR drop | 1.13% (release-1.1) | 1.11% (release-1.2) | at most 3% |
| SLVT | 8.8% (release-1.1) | 8.4% (release-1.2, routed netlist) | at most 35% |
| Cells synthesized / placed | 41,974 / 48,413 (release-1.1) | 42,026 / 48,655 with 864 spares (release-1.2) | |
| Throughput, latency | 5 cycles, 56 (release-1.1) | 5 cycles, 56 (release-1.2) | unchanged |
| Coverage, mutants | 100/100, 28/30 and 19/20 (release-1.1) | 100/100, 28/30 and 19/20 (release-1.2) | 90, 26/30 and 14/20 |

The hold cell count is of cells named `hold*`. Besides them the routed
netlist holds 96 delay cells before the counter snapshot bits and 32
buffers at the `ring_in` and `scan_in` ports, against 96 and 32 buffers
in release 1.1.

Spare cells (specification, section Spare cells): 48 groups of 18 cells,
864 cells and 107.8 um2 in all. Each group has 2 SDFHx1 flip-flops, an
ICGx1 clock gate, 2 NAND2x1, 2 NOR2x1, 2 INVx1, an AOI21x1, an OAI21x1, an
XOR2x1, an AO22x1 that serves as a multiplexer with an inverter on its
select (the kit has no multiplexer cell), 2 BUFx2, a TIEHI and a TIELO for
a fix, and the TIELO that ties the others' inputs, all RVT. The sites
reach every free point of the core within 17 um, kept off the macros and
the memories' pin channels, and the farthest standard cell of release-1.2
lies 15.8 um from a group. The spare flip-flops are not on the scan
chains. The picture above marks each group with a white box.

Trial change (run eco-2, `runs/release-1.2.rst`): `eco/revision-1` raises
the metal revision to 1 on the released layout by moving bit 0 of
REVISION to its high tie cell and the low tie to the high tie's unloaded
net. Run eco-3 (`make eco ECO=revision-1` on the release layout) touched 2
nets and rerouted 1 with no router violation, and no other net's wiring
changed. The changed netlist was proved equal to the patched RTL (exit
0), the base-layer check passed (128,634 cells and 18 layers below M1
unchanged), and sign-off of the change in its own folder gave **SIGNOFF
PASS** with 30 checks, the frozen check and the goals of no added,
removed, resized or moved cell among them. Its new wiring lies in one of
sign-off's DRC windows, which the draw with seed 5 checked and passed
(`make eco-drc-draws`). The change took no spare cell.

The runs are recorded in `runs/release-1.2.rst`, and the RTL change and
its freeze in `runs/rtl_freeze.rst`.

Open items:

- The layout's figures scatter widely between runs that differ only in
  details: the same flow gave 2,833 to 3,099 hold cells and +1.5 to
  +9.1 ps of setup in the flow before the memory and port gate changes
  (runs spare-1 to spare-3). Release 1.2's margins (438 hold cells under
  the target, +9.1 ps of setup over it) rest on those changes and on one
  layout.
- Three mutants survive sign-off's draw (2, 14 and 104), as in release
  1.1. The gating testbench catches 2 and 14 and the ring snapshot unit
  testbench catches 104, but sign-off's mutation check counts only the
  top-level testbench.
- A spare flip-flop that a fix uses is not scanned, and the ECO stage
  repairs no timing: a change's hold and setup rest on its sign-off, and
  spare buffers are the remedy (ECO guide).
- DRC ran on a sample of the die's windows in each draw; ASAP7 has no
  antenna rules and no LVS deck that extracts devices.
- A triangle whose three new vertex slots all fall in one bank takes six
  cycles of that bank, one more than the interval (interface manual).
- Figures on memory paths, power and IR drop rest on the memories'
  typical-only views and the stated 3 mW per memory, and are estimates.

## Release 1.1

Release 1.1 has the function, ports, outline, clock and schedule of
release 1.0 at less power and cell area. Every memory is clocked only in
the cycles that read or write it, register groups of 8 bits or more load
through clock gates instead of multiplexers, and the arithmetic is clocked
only while a triangle is in flight: 67 clock gates, with 9,806 of the
10,398 flip-flops behind one (specification, section Clock gating). The
layout orders the scan chains by clock leaf after the tree and repairs
hold with the kit's delay cells (`runs/scan_hold.rst`).

Release 1.1 is commit d375ece, which brought this section in; its sources are
those of commit 0d18f5a, and the commits after that change only documents
and run records. Run release-1.1 (`make signoff` in a clean clone of
0d18f5a, with an empty build folder) built synthesis, the layout to GDS and
the views, and ran `signoff run signoff/triangle_setup.toml --release`,
which compared its figures with the record of run signoff-11
(`runs/signoff.csv`). It ended in **SIGNOFF PASS**: 28 checks passed, the
record 20 of 20, and lock (no locked folder beside the clone; it passed in
run signoff-11), frozen, antenna, rebuilt, levels and faults had nothing
to judge. The project's own checks in the same run passed: the views
check, the floorplan check, the clock report, the scan shift through all
16 chains, the four-state reset check on the synthesized and the routed
netlist, the cloning record (equal to the committed one), the cloning
trial (11 clones, every one on a chain) and the two-job equivalence of the
trial's netlist. Sign-off's DRC also passed on two other draws of windows
(`make drc-draws`, seeds 2 and 3).

| Figure | Release 1.0 | Release 1.1 | Target |
| --- | --- | --- | --- |
| Power, TT, workload (mW) | 67.25 (release-1.0) | 49.76 (release-1.1) | at most 57.0 |
| Idle power, estimate (mW) | 30.7 to 40.0 (release-1.0, `make idle-power`) | 3.7 to 4.4 (release-1.1 layout, `make idle-power`) | |
| Hold cells (`hold*`) in the routed netlist, besides 128 port and snapshot buffers | 6,172 (release-1.0) | 2,964 (release-1.1) | at most 3,000 |
| Cell area (um2) | 8,258.2 (release-1.0) | 7,721.9 (release-1.1) | at most 7,850 |
| Setup at SS, func (ps) | +21.2 (release-1.0) | +23.0 (release-1.1) | at least +15 |
| Hold at SS / FF (ps) | +18.5 / +8.5 (release-1.0) | +25.0 / +6.4 (release-1.1) | met |
| IR drop | 1.61% (release-1.0) | 1.13% (release-1.1) | at most 3% |
| Cells synthesized / routed | 44,750 / 54,569 (release-1.0) | 41,974 / 48,413 (release-1.1) | |
| Throughput, latency | 5 cycles, 56 (release-1.0) | 5 cycles, 56 (release-1.1) | unchanged |

Power by kind, from `make power-breakdown` on each sign-off run
(`runs/power.rst` has the tables by unit and by clock against data):

| Kind (mW) | Release 1.0 | Release 1.1 |
| --- | --- | --- |
| memories, the fixed 3 mW each | 18.00 | 18.00 |
| memories, clock pins | 17.11 | 5.73 |
| memories, other pins and leakage | 1.15 | 1.13 |
| flip-flops | 13.45 | 10.15 |
| clock gates | 0.02 | 0.12 |
| clock tree | 4.50 | 3.62 |
| hold cells | 0.88 | 0.47 |
| other logic | 12.13 | 10.55 |
| total | 67.25 | 49.76 |

The runs are recorded in `runs/release-1.1.rst`, `runs/power.rst`,
`runs/scan_hold.rst` and `runs/function-2.rst`; the RTL change and its
freeze in `runs/rtl_freeze.rst`.

Open items:

- In the shift mode the two clocks must reach the block's pins in phase,
  within the hold margins between them, which are thinner than in release
  1.0: +6.4 ps from `clk` to `ring_clk` and +6.8 ps the other way at FF
  (integration notes, Scan). The flow repairs no hold between the clocks.
- Three mutants survive sign-off's draw (2, 14 and 104). Mutants 2 and 14
  add clock edges only, and 104 leaves the counter snapshot uncleared
  after a ring reset alone. The gating testbench catches 2 and 14 and the
  ring snapshot unit testbench catches 104, but sign-off's mutation check
  counts only the top-level testbench, which is locked.
- Hold cells are 36 under the target of 3,000. 2,120 of them stand in
  front of the memories, whose views ask 50 ps of hold at every pin. On
  release 1.0's netlist a trial that clocked the memories one tree level
  earlier cut the memory hold cells from 3,492 to 890 for 4.2 ps of setup,
  but it moves the memories' clock arrivals, which this release keeps
  (`runs/scan_hold.rst`).
- DRC ran on a sample of the die's windows in each draw (below); ASAP7 has
  no antenna rules and no LVS deck that extracts devices.
- A triangle whose three new vertex slots all fall in one bank takes six
  cycles of that bank, one more than the interval (interface manual).
- Figures on memory paths, power and IR drop rest on the memories'
  typical-only views and the stated 3 mW per memory, and are estimates.

## Release 1.0

Release 1.0 is commit a340248, which brought this section in; releases are
named by commit.
Run release-1.0 (`make signoff` in a clean clone of commit b0e7b31, with
an empty build folder; the commits after it change only documents and run
records) built synthesis, the layout to GDS and the views, and ran `signoff run
signoff/triangle_setup.toml --release`, which compared its figures with
the record of run signoff-10 (`runs/signoff.csv`). It ended in
**SIGNOFF PASS**: 28 checks passed, and lock (no locked folder beside
the clone; it passed in run signoff-10), frozen, antenna (ASAP7 has no
antenna rules), rebuilt, levels and faults had nothing to judge. The
project's own checks in the same run passed: the views check, the
floorplan check, the clock report, the scan shift through all 16 chains
of the routed netlist, the four-state reset check on the synthesized and
the routed netlist, the cloning record, the cloning trial (29 clones,
every one on a chain) and the two-job equivalence of the trial's cloned
netlist.
The excerpts are in `runs/release-1.0.rst`, the runs before it in
`runs/runs.csv` and the other records in `runs/`.

Closed in this release: the outline is fixed and held by the floorplan
check and the sign-off limits; the cloning rule is derived from the runs
and runs in every flow; sign-off compares with its committed record; the
views are checked as the integrator reads them; `scan_out[15]` is timed
against the clock of its chain's last flip-flops; the flow repairs hold
with 10 ps in hand.

The RTL is frozen (`runs/rtl_freeze.rst`). Figures on memory paths, power
and IR drop rest on the memories' typical-only timing views and the stated
3 mW per memory, and are estimates.

Open items:

- The delivered design carries no register clones, because no register
  comes within the guard band (specification, section Register cloning).
  Cloning, its scan restitch and its equivalence run in every flow as the
  cloning trial (60 ps guard band), and two cloned layouts were signed off
  for comparison; the cloned netlist of clone-2 passed sign-off's
  equivalence and gate-level simulation.
- In the shift mode the two clocks must reach the block's pins in phase,
  within the hold margins between them that the integration notes give
  (+19.9 ps from `clk` to `ring_clk` and +24.6 ps the other way at FF).
- The thinnest hold margins are at the inputs at FF (integration notes,
  Clocks and port budgets), where the block assumes a minimum input delay
  of 0 at the mean clock arrival.
- Two mutants survive (27, 30); neither changes any behaviour at the ports
  at eight multipliers (`runs/function-1.rst`).
- A triangle whose three new vertex slots all fall in one bank takes six
  cycles of that bank, one more than the interval (interface manual).
- ASAP7 has no antenna rules and no LVS deck that extracts devices, and
  the DRC deck ran on a sample of the die's windows (integration notes,
  Sign-off status).

## Building

The project needs the installed sign-off command `signoff`, which is the
project's sign-off and judges every result, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
together with OpenROAD-flow-scripts, OpenROAD, Yosys, SymbiYosys with Yices,
Verilator, KLayout and Python 3.

| Command | Result |
| --- | --- |
| `make ci` | the test command: model tests, the unit and gating testbenches, the plane port's lockstep, planted faults and proof, `signoff run --only lock,design,bench,coverage,mutants` on the grade, its flow through placement with the floorplan check, the cloning trial, equivalence, the revision flip proof and `signoff run --early`; then release 1.2.1's function checks and its base through placement with the same checks |
| `make synth`, `make place`, `make final` | the grade's netlist in `build/synth/`, its layout through placement or to the GDS in `build/flow/` |
| `make views` | the grade's GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views/`, then `make check-views` |
| `make signoff` | release 2.0 from a clean checkout: the grade to the views, `signoff run signoff/triangle_setup_1200.toml --release` (compared with `runs/signoff.csv`) and the project's own checks |
| `make record` | the same build and a sign-off run that rewrites the grade's rows of `runs/signoff.csv` |
| `make signoff-1.2.1`, `make record-1.2.1` | release 1.2.1 as before: the 943 ps part's base from release 1.2's RTL, `make base-check`, the metal change `eco/status-busy`, its sign-off with the release bars and the own checks |
| `make 943-TARGET` | any target with the 943 ps part's sources, constraints, settings and folders (`build/base/`), such as `make 943-views` |
| `make base-source`, `make release-source` | release 1.2's and release 1.2.1's RTL and bench in `build/base/source/` and `build/release/source/` |
| `make base-check` | the 943 ps part's base rebuilt and its final DEF compared with release 1.2's, byte for byte |
| `make port-lockstep`, `make port-faults`, `make port-mutants`, `make port-proof` | the grade's plane buffer against release 1.2.1's: cycle by cycle, with planted faults, with mutants of the new logic, and by k-induction |
| `make cell-report`, `make power-budget`, `make spare-report` | cell area without spares, hold cells and Vt mix of the final netlist; the power that sign-off measured against the budget; the spare groups |
| `make clone-record`, `make clone-trial`, `make equivalence-clones` | the cloning record after a sign-off run; the cloning stage with a 60 ps guard band; equivalence of its netlist |
| `make scan-shift`, `make reset-xcheck`, `make revision-flip` | shift through every scan chain; the four-state reset check; the proof that metal can flip every REVISION bit |
| `make power-breakdown`, `make idle-power` | power of a sign-off run by unit, kind and clock; an estimate of the idle power |
| `make gating-bench`, `make bench-multipliers` | the clock gating testbench; the testbench's alignment and workload runs at six multipliers |
| `make drc-draws` | sign-off's DRC alone on other draws of the die's windows (`DRC_SEEDS`) |
| `make 943-eco ECO=NAME`, `make eco-drc-draws`, `make eco-paths`, `make leaf-latency`, `make eco-picture` | a metal-only change on the 943 ps part's base (ECO guide), and its reports |
| `make trial-cts TRIAL=NAME`, `make trial-final`, `make trial-signoff`, `make trial-report`, `make trial-picture` | a trial of the current RTL and `TRIAL_PATCHES` at `TRIAL_PERIOD_PS` in `build/trial/NAME/` (`runs/trial-833.rst`) |

`build/` holds every generated result and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): arithmetic, classification, plane layout, schedule, latency, the plane port of each part, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, handshakes, the register ring and the order of colliding requests
- [doc/design_review.rst](doc/design_review.rst): findings of the design reviews and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for the raster-engine integrator, for both parts
- [doc/eco_guide.rst](doc/eco_guide.rst): how a metal-only fix is written, run and checked
- [runs/](runs/): the table of runs (`runs/runs.csv`) and a record of each run that decided something
