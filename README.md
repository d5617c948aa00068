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

The table gives release 1.2's figures, whose base layers release 1.2.1
keeps. Release 1.2.1's own figures, which differ only where its section
below says, come from run release-1.2.1.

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

## Toward a faster speed grade

The next grade keeps the engine and closes it at a shorter core period.
Two pieces of work prepare it. The top-level testbench is made ready to
be locked as it stands, and placement trials at 833 ps (1.20 GHz at SS)
measure how far the current RTL is from that period. Neither cuts a
release: `make signoff` still builds and signs off release 1.2.1.

### The testbench

The testbench can now be locked as it stands (design review rows 17 and
18, `runs/bench-lock.rst`):

- The expected REVISION value is the bench define `REVISION_VALUE` in
  `design.json` (16'h1201), which the register table of the interface
  manual governs. The top-level testbench and `revision_tb` fail without it, and
  with 16'h1202 every run of the testbench failed on release 1.2.1's RTL.
- The bench takes every time inside a core cycle as a share of
  `+period_ns`, which has no default. All twelve runs passed on the RTL at
  `+period_ns=0.833` and at `0.943`.
- Run `test=backpressure` sweeps one command's transfer across the
  snapshot of a STATUS read, one core cycle at a time, with the engine
  otherwise idle: 58 busy reads of 63 offsets for a command that lived 58
  cycles. A BUSY without its command term, which passed every bench
  before, fails it.
- The checks are added to the bench, and only the source of the REVISION
  value changed. On release 1.2.1's RTL and bench, run release-1.2.1b
  (`make signoff` in a clean clone of 4eccae3) gave SIGNOFF PASS with the
  release bars, 29 checks passed and the record 20 of 20: coverage 100% of
  598 lines and 232 branches, mutants 28 of 30 and 20 of 20 (survivors 2
  and 14, as before), gate-level simulation 24 of 24 on the changed
  netlist, and the base's final DEF equal to release 1.2's.
- The base's bench is release 1.2's. The released change's bench patch
  (`eco/status-busy/tb.patch`) carries the new checks, and `make
  eco-source` still finds the base with the change's patches equal to
  `rtl/` and `tb/`.

### Trials at 833 ps

`make trial-cts`, `make trial-final`, `make trial-signoff` and
`make trial-report` build the current RTL, with a trial's patches, under
the delivered constraints with the core clock at `TRIAL_PERIOD_PS`, in
`build/trial/NAME/` (`runs/trial-833.rst` has the runs, each class's
slack, the port structures and the figures below).

| Trial | Change | Setup at SS after the tree | Routed, sign-off slack |
| --- | --- | --- | --- |
| period-833 | none | -82.9 ps (pln_ready to the port gate; multiplier stage 1 -49.1, 174 endpoints) | not routed |
| derate-833 | synthesis counts the 5% derate | -98.6 ps, the port gate alone; datapath +20.8 ps or more | not routed |
| fix2-833 | synthesis derate 0.10 and a two-register plane port | -1.9 ps | setup +1.6 ps, hold +6.5 ps |
| fix-833, fix3-833 | derate 0.05 and the port's first version; fix2-833 with a repair margin of 15 ps | -3.0 ps; not timed | setup -3.0 ps; -16.3 ps |
| fix-800, fix2-800 | as fix-833 and fix2-833 at 800 ps | -1.6 ps; -53.1 ps | setup -35.8 ps; -55.0 ps |

- 833 ps is met with latency 56 and one triangle every 5 cycles, but
  without margin: one routed trial passed sign-off's slack check by
  1.6 ps, and two with the same fixes missed by 3.0 and 16.3 ps. No
  shorter period was met: at 800 ps the multipliers missed by up to
  35.8 ps and the plane port by 25.1 ps (pln_ready) and 16.2 ps (outputs).
  The port's 613 ps budget is absolute, so more pipeline cycles would not
  help the port; the multipliers would need stage 1 shortened.
- Plane port: the port shows one of two registers, the beat shown in the
  cycle before or the next beat, chosen by registers that take pln_ready,
  so pln_ready reaches 17 D inputs and no clock gate
  (`runs/trial-833/port_two_registers.patch`). `make port-lockstep` found
  no mismatch against the delivered port in 600,000 cycles. It costs 294
  flip-flops, about 141 um2 and 2.3 mW.
- The datapath classes (multiplier stage 1, reciprocal stages 1 to 5,
  adder stage 1) close once synthesis counts the constraints' derate.
  The crossbar, classifier, memory pins, clock-gate enables and the
  vertex and command ports kept 33 ps or more in every trial at 833 ps.
- Cell area after the tree 8,163.1 um2 with spares, SLVT 12.2%, LVT
  23.7%, RVT 64.0%, and power at TT about 70.2 mW by a placement estimate
  scaled to sign-off's 49.48 mW (fix2-833).

Open:

- 833 ps has no margin yet. The router's own estimate read the port
  outputs 20 to 40 ps worse than sign-off, and with a margin asked of it
  its repair stopped early on that estimate and left the datapath
  failing (fix3-833). A flow for the grade should time the ports as
  sign-off does.
- The trials are single layouts, timed by sign-off's slack check alone:
  no DRC, power, IR drop, equivalence or gate-level simulation of a trial.
- The two-register port was checked by simulation only; the equivalence
  checker pairs registers and cannot compare the two ports.
- Power and area grow: about 70 mW at TT against 49.48 mW, by an estimate.
- The testbench catches mutant 9 only because of where the vertex bank's
  reads fall (a copy passes the hazard run at 0.9 ns), the BUSY sweep
  places only part of its offsets at periods whose handshake rounds lock
  to the frame (0.6, 0.8, 0.9, 0.96 and 1.2 ns), and `revision_tb` keeps
  its own 943 ps period. Mutants and coverage were measured at 0.943 ns.

The trial figures come from the runs in `runs/trial-833.rst`, made with
the flow and scripts of commit 23f3f2c. The testbench figures come from
run release-1.2.1b and the CI rehearsal, both of commit 4eccae3.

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

`rtl/`, the testbenches, the specification and the interface manual
describe release 1.2.1. The base layout is release 1.2's, built from the
RTL and bench of the base, which `make base-source` writes to
`build/base/source` by taking `eco/status-busy/rtl.patch` and `tb.patch`
back out of `rtl/` and `tb/` (`runs/rtl_freeze.rst`). `make signoff` now
synthesizes and lays out that base to GDS and views, checks that its final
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

Release 1.2.1 is commit 13e0a9e, on which run release-1.2.1 was made;
the commits after it change documents and run records only. Run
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
together with OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout and
Python 3.

| Command | Result |
| --- | --- |
| `make ci` | the test command: model tests, the unit testbenches and the gating testbench, `signoff run --only lock,design,bench,coverage,mutants` on release 1.2.1's RTL and bench, the flow of the base through placement, the floorplan check and the cloning trial, equivalence of the placed netlist, the revision flip proof on it and `signoff run --early` on it |
| `make base-source` | release 1.2's RTL and bench in `build/base/source/` (the released change's patches taken back out of `rtl/` and `tb/`), from which synthesis and layout start |
| `make synth` | netlist of the base in `build/synth/` |
| `make place`, `make final` | layout through placement, or to the GDS, in `build/flow/` |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views/`, then `make check-views` |
| `make signoff` | release 1.2.1: the base from its RTL to the GDS and the views, `make base-check`, the change `eco/status-busy` with its proofs, the release sign-off run of the changed layout (compared with `runs/signoff.csv`) and the project's own checks |
| `make record` | the same build and change, and a sign-off run that rewrites `runs/signoff.csv`, after a change that moves the figures |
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
| `make trial-cts TRIAL=NAME`, `make trial-final`, `make trial-signoff`, `make trial-report`, `make trial-picture` | a placement trial of the current RTL and `TRIAL_PATCHES` at `TRIAL_PERIOD_PS` in `build/trial/NAME/`, through the clock tree or routing; sign-off's slack check of a routed trial; slack by class, cells, Vt mix and power (`runs/trial-833.rst`) |
| `make port-lockstep` | the delivered plane buffer against a patched copy (`PORT_LOCKSTEP_PATCH`), every output in every cycle |
| `make eco-paths`, `make leaf-latency`, `make eco-picture` | a change's new paths timed from its sign-off run; the change of clock arrival at the other sinks of each clock net that gained one; the picture of its region |

`build/` holds every generated result and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): arithmetic, classification, plane layout, schedule, latency, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, handshakes, the register ring and the order of colliding requests
- [doc/design_review.rst](doc/design_review.rst): findings of the design review and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for the raster-engine integrator
- [doc/eco_guide.rst](doc/eco_guide.rst): how a metal-only fix is written, run and checked
- [runs/](runs/): the table of runs (`runs/runs.csv`) and a record of each run that decided something
