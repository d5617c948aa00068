include = ["signoff/triangle_setup.limits.toml", "signoff/triangle_setup.common.toml"]
name = "triangle_setup"

# A metal-only change to the released layout, judged with the RTL and bench
# as its patches leave them. make eco writes the folder named by eco.
design = "$eco/design.json"

[vars]
eco = "build/eco/revision-1"

[files]
synth = "$eco/synth/triangle_setup.v"
def = "$eco/results/asap7/triangle_setup/base/6_final.def"
gds = "$eco/results/asap7/triangle_setup/base/6_final.gds"

[frozen]
start = "$eco/base/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a change in metal alone: every cell, the clock tree, the pins and the outline stay as released"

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
