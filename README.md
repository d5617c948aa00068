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

The block is one flat level on ASAP7 with six SRAM macros, closed at 943 ps
at the SS corner (0.63 V, 100 C). Eight binary32 multipliers and six adders
behind an operand crossbar run a fixed modulo schedule, so a triangle issues
every five cycles and the arithmetic never stalls.

![Routed layout](doc/layout.png)

The picture is the routed design of run release-1.2, drawn by
`make doc-picture` from the final DEF, with a white box around each of the
48 spare cell groups.

## Targets and results

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C), 28 ps setup uncertainty, 5% OCV | 943 ps | setup slack +24.1 ps at SS, +122.1 at TT, +165.4 at FF (func) | release-1.2 |
| Hold, 8 ps uncertainty, at SS and FF | met | hold slack +9.9 ps worst (FF), +25.1 ps at SS; between the two clocks in the shift mode +38.2 and +48.7 ps at FF | release-1.2 |
| Throughput | at most 42 multiplier slots per triangle | 5 cycles x 8 multipliers = 40 | bench run `test=workload`, release-1.2 |
| Latency, command to first beat, uncontended | at most 68 cycles | 56, on every uncontended triangle | bench runs `test=workload` and `test=alignment`, release-1.2 |
| Power, TT, the bench's workload | at most 57.0 mW | 49.48 mW; an estimate, since the memories' power rests on their typical view and the stated 3 mW | release-1.2 |
| Cell area without spares | at most 7,850 um2 | 7,672.9 um2 (7,780.7 with the 107.8 um2 of spares) | release-1.2 |
| Spare cells | 1.0 to 1.5% of the other cells' area; every standard cell within 20 um of a group | 48 groups, 864 cells, 107.8 um2 (1.40%); farthest cell 15.8 um from a group | `make spare-report`, release-1.2 |
| Hold cells in the routed netlist | at most 3,000 | 2,562 | release-1.2, routed DEF |
| Size | about 50,000 cells | 42,026 cells synthesized; 48,655 standard cells placed (without taps and fill, with 864 spares) | release-1.2 |
| Outline | 1.6:1, 52% starting utilization; die at most 29,940 um2, width over height 1.58 to 1.62 | fixed: die 218.214 x 137.160 um (29,930 um2, 1.591), core 216.054 x 135.000 um | release-1.2, `make check-floorplan` |
| Static IR drop, 3 mW per memory, bumps 50 um apart | at most 3% per rail | 1.11% (7.8 mV); an estimate, as power | release-1.2 |
| Vt mix | SLVT at most 35% of cells | 8.4% SLVT, 21.1% LVT, 70.5% RVT | `scripts/netlist_summary.py` on the routed netlist of release-1.2 |
| Scan | 16 chains balanced within one flip-flop | 14 chains of 650 and 2 of 649, shifted clean; the 96 spare flip-flops on no chain | `make scan-shift`, release-1.2 |
| Register cloning | a record of each cloned register, equivalence after cloning | none cloned: 23 registers considered, none within the 15 ps guard band (`runs/clone_registers.csv`) | release-1.2 |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | built and compared by `make check-views` | release-1.2 |
| Layers | signals on M1 to M7 | no signal above M7 | release-1.2, routing |
| Coverage | 90% of lines and branches | 100% and 100% | release-1.2 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 19 of 20; the three survivors are caught by the gating and ring unit testbenches (`runs/function-2.rst`) | release-1.2 |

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
together with OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout and
Python 3.

| Command | Result |
| --- | --- |
| `make ci` | the test command: model tests, the unit testbenches and the gating testbench, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and the cloning trial, equivalence of the placed netlist, the revision flip proof on it and `signoff run --early` on it |
| `make synth` | netlist in `build/synth/` |
| `make place`, `make final` | layout through placement, or to the GDS, in `build/flow/` |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views/`, then `make check-views` |
| `make signoff` | everything from the RTL to the GDS and the views, then the release sign-off run (compared with `runs/signoff.csv`) and the project's own checks |
| `make record` | the same build and a sign-off run that rewrites `runs/signoff.csv`, after a change that moves the figures |
| `make clone-record` | the cloning record `runs/clone_registers.csv`, after a sign-off run |
| `make scan-shift`, `make reset-xcheck` | shift through every scan chain, and the four-state reset check, on a netlist |
| `make clone-trial` | the cloning stage on the placed design with a 60 ps guard band, then a trace of every scan chain of its netlist |
| `make equivalence-clones` | equivalence of the cloning trial's netlist with the RTL, in two jobs |
| `make power-breakdown`, `make idle-power` | power of a sign-off run by unit, by kind and clock against data; an estimate of the idle power from a simulation of the routed netlist |
| `make gating-bench` | the clock gating testbench: bursts and idle gaps at the top level, with the memory and arithmetic clocks watched |
| `make drc-draws` | sign-off's DRC alone on other draws of the die's windows (`DRC_SEEDS`) |
| `make bench-multipliers` | the testbench's alignment and workload runs at six multipliers (`BENCH_MULTIPLIERS`) |
| `make spare-report`, `make revision-flip` | the spare groups of the final layout (count, mix, area, reach); the proof that metal can flip every REVISION bit |
| `make eco ECO=NAME` | the metal-only change `eco/NAME` on the layout in `build/flow` (`ECO_BASE=`), in `build/eco/NAME`: layout, views, equivalence with the patched RTL, base-layer check, spare report and sign-off (ECO guide) |
| `make eco-drc-draws ECO=NAME` | sign-off's DRC on further draws (`ECO_DRC_SEEDS`), and which of the change's windows each checked |
| `make base-layers-selftest` | the base-layer check against the released GDS and planted faults |

`build/` holds every generated result and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): arithmetic, classification, plane layout, schedule, latency, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, handshakes, the register ring and the order of colliding requests
- [doc/design_review.rst](doc/design_review.rst): findings of the design review and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for the raster-engine integrator
- [doc/eco_guide.rst](doc/eco_guide.rst): how a metal-only fix is written, run and checked
- [runs/](runs/): the table of runs (`runs/runs.csv`) and a record of each run that decided something
