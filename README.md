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

| Part | Sign-off level | Core clock at SS (0.63 V, 100 C) | Current release | REVISION |
| --- | --- | --- | --- | --- |
| 1.20 GHz speed grade | `triangle_setup_1200` | 833 ps | 2.1, its own base layers | 0x2100 |
| 1.06 GHz part | `triangle_setup` | 943 ps | 1.2.2, metal changes on release 1.2's base layers | 0x1202 |

`rtl/`, `tb/` and the flow's defaults build the speed grade. The 943 ps
part's sources come back from committed patches: `grade/rtl.patch` reversed
gives release 1.2.2's RTL, and the released metal changes' patches
reversed after it, last first, give release 1.2's base (`make
base-source`).

![Routed layout of release 2.1](doc/layout.png)

The picture is the routed design of release 2.1, drawn by `make
doc-picture` from the final DEF, with a white box around each of the 48
spare cell groups. The plane port's registers stand in a strip along the
east edge, beside the `pln_` pins.

## Targets and results

Release 2.1's figures come from run release-2.1, `make signoff` in a clean
clone of commit 3f01b2f, and release 1.2.2's from run release-1.2.2b,
`make signoff-1.2.2` in a clean clone of commit 1992683 (`runs/release-2.1.rst`,
`runs/release-1.2.2.rst`). Both ended in **SIGNOFF PASS** with the release
bars, and every own check of the two targets passed. The commits after
3f01b2f change only the 943 ps part's metal change steps, documents and
run records, and the CI command passed on a clean clone of 475604d
(3,989 s beside both release runs).

| Target | Specification | Release 2.1, 833 ps | Release 1.2.2, 943 ps |
| --- | --- | --- | --- |
| Core clock at SS, 28 ps setup uncertainty, 5% OCV | 833 ps (943 ps) | setup +11.7 ps at SS (`pln_ready`), +64.7 at TT, +89.7 at FF | +24.1 ps at SS |
| Hold, 8 ps uncertainty, at SS and FF, func and shift | met | +8.2 ps at FF, +20.3 at SS, both on `pln_ready`; between the clocks in shift at FF +38.5 and +47.5 ps | +9.9 ps (FF); the new paths +63.8 at worst |
| Port budgets | vertex 425 ps, command 377 ps, plane 613 ps, ring 2 ns | met: `pln_ready` +11.7 ps, plane outputs +17.5 ps, vertex inputs +123.0 ps at SS (integration notes) | met |
| Throughput | at most 42 multiplier slots per triangle | 5 cycles x 8 multipliers = 40 | 40 |
| Latency, command to first beat, uncontended | at most 68 cycles | 56, on every uncontended triangle | 56 |
| `vtx_ready` out of a core reset | 1 in the first cycle out of reset | 1, whatever the write buffers held (`vertex_ready_tb`) | the same: the changed netlist is proved equal to release 1.2.2's RTL |
| REVISION | 0x2100 (0x1202) | 0x2100, from the RTL (bench) | 0x1202 (bench) |
| Power, TT, the bench's workload | at most 62.2 mW (57.0 mW) | 53.87 mW; an estimate, since the memories have typical views and a fixed 3 mW each | 49.48 mW |
| Standard-cell area without spares | at most 8,300 um2 (7,850 um2) | 7,982.3 um2 (`make cell-report`) | 7,672.9 um2, unchanged since release 1.2 |
| Hold cells in the routed netlist | at most 3,000 | 1,830 | 2,562 |
| Vt mix | SLVT at most 35% of cells | 14.0% SLVT, 24.9% LVT, 61.1% RVT | 8.4% SLVT |
| Spare cells | 1.0 to 1.5% of the other cells' area, every cell within 20 um of a group | 48 groups, 864 cells, 107.8 um2 (1.35%); farthest cell 15.9 um from a group | 843 left, none taken by release 1.2.2 |
| Static IR drop, 3 mW per memory, bumps 50 um apart | at most 3% per rail | 1.21% (8.5 mV, VSS), 1.16% (VDD); an estimate, as power | 1.11% |
| Outline | die 218.214 x 137.160 um, 1.6:1, 52% starting utilization, the six macros in place, the same pin sides and order | as the 943 ps part; starts at 52.9% of the core (`make check-floorplan`, which allows one point either way) | 51.6%, fixed at release 1.0 |
| Design for test | 16 balanced chains with every new flip-flop, clock gates, shift simulated | 7 chains of 669 and 9 of 668 (10,695 flip-flops, the clone among them), shifted clean (`make scan-shift`); the 96 spare flip-flops on none | 16 chains of 649 and 650 |
| Coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% of 619 lines and 239 branches; 27 of 30 and 20 of 20 | 100/100; 28 of 30 and 20 of 20 |
| Register cloning | a record, and equivalence after cloning | 1 of 100 considered registers cloned (`runs/clone_registers_1200.csv`); equivalence of the cloned netlist passed | none cloned |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | built and compared by `make check-views` | the same, of the changed layout |

## Release 2.1

Release 2.1 is the 833 ps part laid out anew from the mended RTL, with the
ports, outline, pins by group, power grid and cycle behaviour of release
2.0. What changed:

- `vtx_ready` loads 1 at the edge that ends the core reset, because that
  edge empties the write buffers. After a reset pulse that spanned one
  edge of `clk` while two vertices waited in a write buffer, release 2.0
  kept `vtx_ready` at 0 in the first cycle out of reset and raised it a
  cycle late. `tests/unit/vertex_ready_tb` drives that case and runs in
  CI; it fails on the old RTL.
- REVISION is 0x2100: new base layers, base revision 0x21.
- The routed timing repair keeps its setup margin of 5 ps when it
  repairs hold (`runs/release-2.1.rst`).
- The cloning stage copies one register of this layout (the reciprocal's
  `stage2_fraction[5]`). The revision flip proof folds clones back into
  their originals, and the grade's sign-off configuration lists the
  register under `[[retimed]]`, because sign-off's rtl check pairs no copy
  with the RTL; its equiv check proves the final netlist.
- The floorplan check holds both parts to 52% starting utilization with
  one point either way.

Run release-2.1 (`make signoff` in a clean clone of 3f01b2f with an empty
build folder, 5,757 s beside the 943 ps part's release run and a CI
rehearsal) built the layout byte for byte as the working checkout's runs
before it, wrote and checked the views, and ran `signoff run
signoff/triangle_setup_1200.toml --release`: **SIGNOFF PASS**, 28 checks
passed, among them rtl, equiv, crossings (8 of 8), bench (12 runs at
0.833 ns), gatesim (24 of 24), coverage, mutants, power and the record (20
of 20, against run record-2.1); lock, frozen, antenna, rebuilt, levels and
faults had nothing to judge. The project's own checks in the same run
passed: the floorplan check, the clock report, the cloning trial and its
equivalence, the spare report, the scan shift through all 16 chains, the
four-state reset check on the synthesized and routed netlists, the cloning
record, the revision flip proof, the cell report, the power budget, and the
plane port's lockstep against the 943 ps part's port (3 x 2,000,000
cycles, 0 mismatches), planted faults (6 of 6) and k-induction proof.

Open items:

- Sign-off's mutation check counts mutants 2, 5 and 14 as survivors (27 of
  30, above the bar of 26). The gating testbench catches 2 and 14, as in
  release 2.0. Mutant 5 inverts the sign of an infinite sum in adder 5;
  `arith_tb` catches the same inversion in the adder (200 mismatches on
  infinite operands), and no test shows whether it can change an output
  of the engine. These stand in no pending list, because the check passes.
- The setup margin, +11.7 ps at SS, is set by `pln_ready` through three
  hold buffers to the select registers, and hold on the same input is
  +8.2 ps at FF: the 8 ps uncertainty is met, the flow's own 10 ps margin
  is not. The speed grade's plan asks for +10 ps before the last ECO; the
  routed timing repair is the last change and leaves +11.7 ps.
- The clock tree gives the port registers no branch of their own (trial
  flow-5, not kept); they hang on the stock tree, within 26.8 ps of the
  mean clock arrival at FF (clock report).
- The locked top-level testbench has no one-edge core reset with a full
  write buffer; the unit testbench covers it. The testbench's other known
  weaknesses stay: it catches mutant 9 only through where the vertex
  bank's reads fall, and the BUSY sweep places only part of its offsets at
  periods whose handshake rounds lock to the frame.
- Power and IR drop are estimates: the memories have a typical view only
  and the limits' 3 mW each, and the activity has no glitches. DRC ran on
  62 of the die's 308 windows, and ASAP7 has no antenna rules and no LVS
  deck that extracts devices.
- lock is not applicable in a clean clone, which has no locked folder
  beside it; `signoff lock` in the working checkout passed.

Release 2.0 (REVISION 0x2000, commit fec02e2, `runs/release-2.0.rst`) is
superseded by release 2.1.

## Release 1.2.2

Release 1.2.2 brings the same `vtx_ready` fix to the 943 ps part in metal
alone (`eco/vertex-ready`), on release 1.2.1's layout and thus on release
1.2's base layers. The next value of `vtx_ready` comes from one OA331
cell, whose third input in each OR group repeated the second; those two
pins move to the core reset's nearest branch, and REVISION bits 0 and 1
swap tie cells (0x1202). No spare cell is taken and no cell is added,
removed, moved or resized. The change touches 7 nets and reroutes 5, and
no other net's wiring changes (ECO guide, section Worked example: vtx_ready
out of reset).

`make signoff-1.2.2` rebuilds release 1.2's base from its own RTL and
checks its final DEF byte for byte (`make base-check`), applies
`status-busy` (release 1.2.1) and `vertex-ready` in turn (`make
release-ecos`), proves the last netlist equal to release 1.2.2's RTL,
checks its views, base layers and spares, signs it off with `signoff run
signoff/triangle_setup_eco.toml --release`, and runs the project's own
checks. Its frozen check starts from release 1.2's final DEF, so it holds
both changes to the base layers.

Run release-1.2.2b (`make signoff-1.2.2` in a clean clone of 1992683 with
an empty build folder, 6,757 s beside release-2.1 and a CI rehearsal)
found the base's final DEF byte for byte release 1.2's, applied both
changes (the last: 7 nets touched, 5 rerouted, 0 router violations, no
other net changed), proved the changed netlist equal to release 1.2.2's
RTL (exit 0), and ended sign-off with **SIGNOFF PASS** and the release
bars: 29 checks passed, among them frozen (8 of 8 from release 1.2's final
DEF), the goals (no cell added, removed, resized or moved), bench (12 runs
at 0.943 ns), gatesim on the changed netlist, coverage (100% of 598 lines
and 232 branches), mutants (28 of 30 and 20 of 20) and the record (20 of
20). Every own check passed, the new paths among them. The run before it,
release-1.2.2a on a561deb, failed the frozen check alone, because it
started from release 1.2.1's layout, where status-busy's exception for its
two clock-leaf flip-flops matched no change (`runs/release-1.2.2.rst`).

| Figure | Release 1.2.1 | Release 1.2.2 | Target |
| --- | --- | --- | --- |
| REVISION | 0x1201 | 0x1202 (bench) | 0x1202 |
| Cells added, removed, resized, moved since release 1.2 | 0, 0, 0, 0 | 0, 0, 0, 0 (frozen check) | 0 |
| Base-layer differences from release 1.2 | 0 | 0 cells and 0 shapes below M1 | 0 |
| Setup at SS, func (ps) | +24.1 | +24.1; the new paths +119.8 at worst (`make eco-paths`) | met |
| Hold at FF, func (ps) | +9.9 | +9.9; the new paths +63.8 at worst (FF) | met |
| Power, TT, workload (mW) | 49.48 | 49.48 | at most 57.0 |
| Spare cells | 21 taken, 843 left | none taken, 843 left | reported |

Open items:

- The release rests on release 1.2's layout, so release 1.2's open items
  stand: its margins rest on one layout, DRC is sampled, ASAP7 has no
  antenna rules or device LVS, and memory figures are estimates.
- Scan cannot control or observe the busy logic of release 1.2.1 before
  its two spare flip-flops, nor the flip-flops themselves, which are on no
  chain; a production test must read STATUS busy and idle.
- The rerouted nets of vertex-ready cross 10 of sign-off's DRC windows,
  and 3 of them were checked, by the release run's draw and seeds 2 and
  4 (`make eco-drc-draws`, stopped after seed 4 for time), all passing.
  The router's check of the rerouted nets, 0 violations, stands in for
  the other 7 windows.

## Earlier releases

| Release | Part | REVISION | Commit | Record |
| --- | --- | --- | --- | --- |
| 2.0 | 833 ps, new base | 0x2000 | fec02e2 | `runs/release-2.0.rst` |
| 1.2.1 | 943 ps, metal change `status-busy` (STATUS bit 1, BUSY) | 0x1201 | 13e0a9e | `runs/release-1.2.1.rst` |
| 1.2 | 943 ps, spare cells and REVISION | 0x1200 | d011d7c | `runs/release-1.2.rst` |
| 1.1 | 943 ps, clock gating | none | d375ece | `runs/release-1.1.rst` |
| 1.0 | 943 ps | none | a340248 | `runs/release-1.0.rst` |

Each commit builds its release as it was. Release 1.2.1's layout is also
the start of release 1.2.2 and is rebuilt by `make signoff-1.2.2`.

## Building

The project needs the installed sign-off command `signoff`, which is the
project's sign-off and judges every result, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
together with OpenROAD-flow-scripts, OpenROAD, Yosys, SymbiYosys with Yices,
Verilator, KLayout and Python 3.

| Command | Result |
| --- | --- |
| `make ci` | the test command: model tests, the unit and gating testbenches, the plane port's lockstep, planted faults and proof, `signoff run --only lock,design,bench,coverage,mutants` on the grade, its flow through placement with the floorplan check, the cloning trial, equivalence, the revision flip proof and `signoff run --early`; then release 1.2.2's function checks and its base through placement with the same checks |
| `make synth`, `make place`, `make final` | the grade's netlist in `build/synth/`, its layout through placement or to the GDS in `build/flow/` |
| `make views` | the grade's GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views/`, then `make check-views` |
| `make signoff` | release 2.1 from a clean checkout: the grade to the views, `signoff run signoff/triangle_setup_1200.toml --release` (compared with `runs/signoff.csv`) and the project's own checks |
| `make record` | the same build and a sign-off run that rewrites the grade's rows of `runs/signoff.csv` |
| `make signoff-1.2.2`, `make record-1.2.2` | release 1.2.2: the 943 ps part's base from release 1.2's RTL, `make base-check`, the metal changes `eco/status-busy` and `eco/vertex-ready` in turn (`make release-ecos`), the last one's sign-off with the release bars and the own checks |
| `make 943-TARGET` | any target with the 943 ps part's sources, constraints, settings and folders (`build/base/`), such as `make 943-views` |
| `make base-source`, `make release-source` | release 1.2's and release 1.2.2's RTL and bench in `build/base/source/` and `build/release/source/` |
| `make base-check` | the 943 ps part's base rebuilt and its final DEF compared with release 1.2's, byte for byte |
| `make port-lockstep`, `make port-faults`, `make port-mutants`, `make port-proof` | the grade's plane buffer against the 943 ps part's: cycle by cycle, with planted faults, with mutants of the new logic, and by k-induction |
| `make cell-report`, `make power-budget`, `make spare-report` | cell area without spares, hold cells and Vt mix of the final netlist; the power that sign-off measured against the budget; the spare groups |
| `make clone-record`, `make clone-trial`, `make equivalence-clones` | the cloning record after a sign-off run; the cloning stage with a 60 ps guard band; equivalence of its netlist |
| `make scan-shift`, `make reset-xcheck`, `make revision-flip` | shift through every scan chain; the four-state reset check; the proof that metal can flip every REVISION bit |
| `make power-breakdown`, `make idle-power` | power of a sign-off run by unit, kind and clock; an estimate of the idle power |
| `make gating-bench`, `make bench-multipliers` | the clock gating testbench; the testbench's alignment and workload runs at six multipliers |
| `make drc-draws` | sign-off's DRC alone on other draws of the die's windows (`DRC_SEEDS`) |
| `make 943-eco ECO=NAME`, `make eco-drc-draws`, `make eco-paths`, `make leaf-latency`, `make eco-picture` | a metal-only change on the 943 ps part's base or on the change before it (ECO guide), and its reports |
| `make trial-cts TRIAL=NAME`, `make trial-final`, `make trial-signoff`, `make trial-report`, `make trial-picture` | a trial of the current RTL and `TRIAL_PATCHES` at `TRIAL_PERIOD_PS` in `build/trial/NAME/` (`runs/trial-833.rst`) |

`build/` holds every generated result and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): arithmetic, classification, plane layout, schedule, latency, the plane port of each part, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, handshakes, the register ring and the order of colliding requests
- [doc/design_review.rst](doc/design_review.rst): findings of the design reviews and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for the raster-engine integrator, for both parts
- [doc/eco_guide.rst](doc/eco_guide.rst): how a metal-only fix is written, run and checked
- [runs/](runs/): the table of runs (`runs/runs.csv`) and a record of each run that decided something
