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

The picture is the routed design that run signoff-3 signed off (layout
route-4), drawn by `make doc-picture` from the final DEF.

## Targets and results

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C), 28 ps setup uncertainty, 5% OCV | 943 ps | setup slack +23.9 ps at SS, +104.5 at TT, +149.3 at FF (func) | signoff-3 |
| Hold, 8 ps uncertainty, at SS and FF | met | hold slack +4.6 ps worst (shift at FF), +7.2 ps in func at FF | signoff-3 |
| Throughput | at most 42 multiplier slots per triangle | 5 cycles x 8 multipliers = 40 | bench run `test=workload`, signoff-3 |
| Latency, command to first beat, uncontended | at most 68 cycles | 56, on every uncontended triangle | bench run `test=workload`, signoff-3 |
| Size | about 50,000 cells | 44,602 cells synthesized; 54,412 standard cells routed (without taps and fill) | signoff-3, route-4 |
| Outline | 1.6:1, 52% starting utilization | die 218.21 x 137.16 um (29,930 um2), core 216.05 x 135.00 um (29,167 um2) | signoff-3 |
| Static IR drop, 3 mW per memory, bumps 50 um apart | at most 3% per rail | 1.64% on VDD (11.5 mV); an estimate, since the memories' power is the stated 3 mW | signoff-3 |
| Vt mix | SLVT at most 35% of cells | 8.8% SLVT, 17.9% LVT, 73.3% RVT | `scripts/netlist_summary.py` on route-3 |
| Scan | 16 chains balanced within one flip-flop | 6 chains of 650 and 10 of 649, shifted clean | `make scan-shift`, signoff-3 |
| Layers | signals on M1 to M7 | no signal above M7 | signoff-3, routing |
| Coverage | 90% of lines and branches | 100% and 100% | function-1 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 20 of 20 | function-1 |


## Status

Run signoff-3 (`make signoff` after `make clean`, on the sources of commit
0f889e4, whose RTL is that of commit d9c1dda) ended in **SIGNOFF PASS**: 28
checks passed, and frozen, antenna (ASAP7 has no antenna rules), rebuilt,
levels, faults and record had nothing to judge. The project's own checks in
the same run passed too: the floorplan check, the clock report (sign-off's figures:
clock skew 31.6 ps, port skew 26.4 ps), the scan shift
through all 16 chains of the routed netlist, and the four-state reset check
on the synthesized and the routed netlist. The excerpts and the runs before
it are in `runs/signoff-1.rst` and `runs/runs.csv`.

The RTL is frozen (`runs/rtl_freeze.rst`). Figures on memory paths, power
and IR drop rest on the memories' typical-only timing views and the stated
3 mW per memory, and are estimates.

Open items:

- No register was cloned at 943 ps, because placement met timing; the
  cloning stage and its record (`runs/clone_registers.csv`, empty) were
  shown to work only at a trial clock of 760 ps (run place-760), and
  equivalence was proved on a netlist without clones.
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
| `make ci` | the test command: model and unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, equivalence of the placed netlist, `signoff run --early` on it and the floorplan check |
| `make synth` | netlist in `build/synth/` |
| `make place`, `make final` | layout through placement, or to the GDS, in `build/flow/` |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views/` |
| `make signoff` | everything from the RTL to the GDS, then the whole sign-off run and the project's own checks |
| `make scan-shift`, `make reset-xcheck` | shift through every scan chain, and the four-state reset check, on a netlist |

`build/` holds every generated result and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): arithmetic, classification, plane layout, schedule, latency, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, handshakes, the register ring and the order of colliding requests
- [doc/design_review.rst](doc/design_review.rst): findings of the design review and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for the raster-engine integrator
- [runs/](runs/): the table of runs (`runs/runs.csv`) and a record of each run that decided something
