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

The picture is the routed design of run release-1.0, drawn by
`make doc-picture` from the final DEF.

## Targets and results

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C), 28 ps setup uncertainty, 5% OCV | 943 ps | setup slack +21.2 ps at SS, +109.9 at TT, +155.1 at FF (func) | release-1.0 |
| Hold, 8 ps uncertainty, at SS and FF | met | hold slack +8.5 ps worst (a scan path in multiplier 1 at FF), +18.5 ps at SS | release-1.0 |
| Throughput | at most 42 multiplier slots per triangle | 5 cycles x 8 multipliers = 40 | bench run `test=workload`, release-1.0 |
| Latency, command to first beat, uncontended | at most 68 cycles | 56, on every uncontended triangle | bench runs `test=workload` and `test=alignment`, release-1.0 |
| Size | about 50,000 cells | 44,750 cells synthesized; 54,569 standard cells routed (without taps and fill) | release-1.0 |
| Outline | 1.6:1, 52% starting utilization; die at most 29,940 um2, width over height 1.58 to 1.62 | fixed: die 218.214 x 137.160 um (29,930 um2, 1.591), core 216.054 x 135.000 um; 52.0% starting utilization | release-1.0, `make check-floorplan` |
| Static IR drop, 3 mW per memory, bumps 50 um apart | at most 3% per rail | 1.61% (11.2 mV); an estimate, since the memories' power is the stated 3 mW | release-1.0 |
| Vt mix | SLVT at most 35% of cells | 8.7% SLVT, 19.1% LVT, 72.2% RVT | `scripts/netlist_summary.py` on the routed netlist of release-1.0 |
| Scan | 16 chains balanced within one flip-flop | 7 chains of 650 and 9 of 649, shifted clean | `make scan-shift`, release-1.0 |
| Register cloning | a record of each cloned register, equivalence after cloning | none cloned: 33 registers considered, none within the 15 ps guard band (`runs/clone_registers.csv`); two cloned layouts signed off worse | release-1.0, clone-1, clone-2 |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | built and compared by `make check-views` | release-1.0 |
| Layers | signals on M1 to M7 | no signal above M7 | release-1.0, routing |
| Coverage | 90% of lines and branches | 100% and 100% | release-1.0 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 20 of 20 | release-1.0 |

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
| `make ci` | the test command: model and unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and the cloning trial, equivalence of the placed netlist and `signoff run --early` on it |
| `make synth` | netlist in `build/synth/` |
| `make place`, `make final` | layout through placement, or to the GDS, in `build/flow/` |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views/`, then `make check-views` |
| `make signoff` | everything from the RTL to the GDS and the views, then the release sign-off run (compared with `runs/signoff.csv`) and the project's own checks |
| `make record` | the same build and a sign-off run that rewrites `runs/signoff.csv`, after a change that moves the figures |
| `make clone-record` | the cloning record `runs/clone_registers.csv`, after a sign-off run |
| `make scan-shift`, `make reset-xcheck` | shift through every scan chain, and the four-state reset check, on a netlist |
| `make clone-trial` | the cloning stage on the placed design with a 60 ps guard band, then a trace of every scan chain of its netlist |
| `make equivalence-clones` | equivalence of the cloning trial's netlist with the RTL, in two jobs |
| `make bench-multipliers` | the testbench's alignment and workload runs at six multipliers (`BENCH_MULTIPLIERS`) |

`build/` holds every generated result and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): arithmetic, classification, plane layout, schedule, latency, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, handshakes, the register ring and the order of colliding requests
- [doc/design_review.rst](doc/design_review.rst): findings of the design review and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for the raster-engine integrator
- [runs/](runs/): the table of runs (`runs/runs.csv`) and a record of each run that decided something
