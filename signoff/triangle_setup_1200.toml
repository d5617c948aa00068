include = ["signoff/triangle_setup_1200.limits.toml", "signoff/triangle_setup.common.toml"]
name = "triangle_setup_1200"

# the speed grade at 833 ps, built from rtl/ by the flow's defaults; another
# layout build is judged with -D layout=FOLDER -D synth=FOLDER
design = "design.json"

[vars]
layout = "build/flow"
synth = "build/synth"

[files]
synth = "$synth/triangle_setup.v"
def = "$layout/results/asap7/triangle_setup/base/6_final.def"
gds = "$layout/results/asap7/triangle_setup/base/6_final.gds"

# one constraint file serves both modes through SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/triangle_setup_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/triangle_setup_1200.sdc"]
