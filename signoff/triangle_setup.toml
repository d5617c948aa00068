include = ["signoff/triangle_setup.limits.toml", "signoff/triangle_setup.common.toml"]

# release 1.2's base layout, judged with its own RTL and bench (make
# base-source writes them); another layout build is judged with -D layout=FOLDER
design = "$base/design.json"

[vars]
layout = "build/base/flow"
base = "build/base/source"

[files]
synth = "build/base/synth/triangle_setup.v"
def = "$layout/results/asap7/triangle_setup/base/6_final.def"
gds = "$layout/results/asap7/triangle_setup/base/6_final.gds"

# one constraint file serves both modes through SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/triangle_setup.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/triangle_setup.sdc"]
