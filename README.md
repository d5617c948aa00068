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

The picture is the routed design that run signoff-7 signed off, drawn by
`make doc-picture` from the final DEF.

## Targets and results

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C), 28 ps setup uncertainty, 5% OCV | 943 ps | setup slack +28.5 ps at SS, +113.7 at TT, +155.8 at FF (func) | signoff-7 |
| Hold, 8 ps uncertainty, at SS and FF | met | hold slack +4.1 ps worst (`scan_in[13]` at FF), +19.3 ps at SS | signoff-7 |
| Throughput | at most 42 multiplier slots per triangle | 5 cycles x 8 multipliers = 40 | bench run `test=workload`, signoff-7 |
| Latency, command to first beat, uncontended | at most 68 cycles | 56, on every uncontended triangle | bench runs `test=workload` and `test=alignment`, signoff-7 |
| Size | about 50,000 cells | 44,750 cells synthesized; 54,650 standard cells routed (without taps and fill) | signoff-7 |
| Outline | 1.6:1, 52% starting utilization | die 218.21 x 137.16 um (29,930 um2), core 216.05 x 135.00 um (29,167 um2) | signoff-3, unchanged in signoff-7 |
| Static IR drop, 3 mW per memory, bumps 50 um apart | at most 3% per rail | 1.61% (11.2 mV); an estimate, since the memories' power is the stated 3 mW | signoff-7 |
| Vt mix | SLVT at most 35% of cells | 9.2% SLVT, 19.0% LVT, 71.8% RVT | `scripts/netlist_summary.py` on the routed netlist of signoff-7 |
| Scan | 16 chains balanced within one flip-flop | 7 chains of 650 and 9 of 649, shifted clean | `make scan-shift`, signoff-7 |
| Register cloning | a record of each cloned register | none cloned at 943 ps; the cloning trial clones 24 and keeps every clone on a chain | signoff-7, `runs/clone-trial.rst` |
| Layers | signals on M1 to M7 | no signal above M7 | signoff-7, routing |
| Coverage | 90% of lines and branches | 100% and 100% | signoff-7 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 20 of 20 | signoff-7 |


## Status

Run signoff-7 (`make signoff` on the sources of commit c7e6f11, whose
RTL is that of commit f39c2ad) ended in **SIGNOFF PASS**: 28 checks passed,
and frozen, antenna (ASAP7 has no antenna rules), rebuilt, levels, faults
and record had nothing to judge. Synthesis and the floorplan were made
from empty build folders for run signoff-4, and the layout again from
global placement (signoff-5) and from the clock tree (signoff-6 and
signoff-7) as the runs before called for. The project's own checks in the
same run passed too: the floorplan check, the clock report (sign-off's
figures: clock skew 44.5 ps, port skew 35.1 ps, clock slew 37.2 ps), the
scan shift through all 16 chains of the routed netlist, the four-state
reset check on the synthesized and the routed netlist, the cloning trial
and the two-job equivalence of the trial's cloned netlist. The excerpts
are in `runs/signoff-5.rst`, and the runs before them in
`runs/signoff-1.rst` and `runs/runs.csv`.

The RTL is frozen (`runs/rtl_freeze.rst`); the freeze was lifted once for
the edge plane sign found in the second reading of the plan
(`doc/design_review.rst`). Figures on memory paths, power and IR drop rest
on the memories' typical-only timing views and the stated 3 mW per memory,
and are estimates.

Open items:

- No register is cloned at 943 ps, because placement meets timing, so the
  record (`runs/clone_registers.csv`) is empty. The cloning stage, its
  restitch of the scan chains and the equivalence of a cloned netlist are
  shown by the cloning trial with a 60 ps slack margin
  (`runs/clone-trial.rst`). That equivalence holds when each clone powers
  up like its original, which it does from the first clock edge.
- The worst hold slack is +4.1 ps, at `scan_in[13]` at FF. In the shift
  mode, where both clocks come in phase, paths from `clk` to `ring_clk`
  flops keep +9.1 ps and the other way +29.8 ps, so the two clocks must
  reach the block's pins in phase within those figures during shift.
- Two mutants survive (27, 30); neither changes any behaviour at the ports
  at eight multipliers (`runs/function-1.rst`).
- A triangle whose three new vertex slots all fall in one bank takes six
  cycles of that bank, one more than the interval (interface manual).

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
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views/` |
| `make signoff` | everything from the RTL to the GDS, then the whole sign-off run and the project's own checks |
| `make scan-shift`, `make reset-xcheck` | shift through every scan chain, and the four-state reset check, on a netlist |
| `make clone-trial` | the cloning stage on the placed design with a 60 ps slack margin, then a trace of every scan chain of its netlist |
| `make equivalence-clones` | equivalence of the cloning trial's netlist with the RTL, in two jobs |
| `make bench-multipliers` | the testbench's alignment and workload runs at six multipliers (`BENCH_MULTIPLIERS`) |

`build/` holds every generated result and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): arithmetic, classification, plane layout, schedule, latency, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, handshakes, the register ring and the order of colliding requests
- [doc/design_review.rst](doc/design_review.rst): findings of the design review and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for the raster-engine integrator
- [runs/](runs/): the table of runs (`runs/runs.csv`) and a record of each run that decided something
