include = ["signoff/triangle_setup.limits.toml", "signoff/triangle_setup.common.toml"]
name = "triangle_setup"

# A metal-only change to release 1.2's layout or to the change before it,
# judged with the RTL and bench as the patches leave them. make eco writes
# the folder named by eco. The released changes are status-busy (release
# 1.2.1) and vertex-ready on it (release 1.2.2).
design = "$eco/design.json"

[vars]
eco = "build/eco/vertex-ready"
base = "build/base/flow/results/asap7/triangle_setup/base"

[files]
synth = "$eco/synth/triangle_setup.v"
def = "$eco/results/asap7/triangle_setup/base/6_final.def"
gds = "$eco/results/asap7/triangle_setup/base/6_final.gds"

# one constraint file serves both modes through SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/triangle_setup.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/triangle_setup.sdc"]

# every change is judged against release 1.2's base, so that a change made
# on another is held to the base layers that both keep
[frozen]
start = "$base/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
except = ["spare_g06_dff0", "spare_g06_dff1"]
reason = "changes in metal alone: every cell, the clock tree, the pins and the outline stay as in release 1.2; in status-busy the two spare flip-flops of STATUS bit 1 join leaves of the counter gates' clocks, and no clock cell changes"

# nothing is added, removed, resized or moved, not even a filler
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# STATUS bit 1 crosses with the counter words: the core's copy is loaded with
# them under the captured request, and the ring node's copy under the
# synchronized acknowledge, on a leaf of the snapshot's gated clock
[[crossing]]
scheme = "qualified"
from = ["spare_g06_dff0"]
reason = "the engine's busy bit, held stable with the counter words while the handshake runs and captured under its synchronized acknowledge"
