include = ["signoff/triangle_setup.limits.toml", "signoff/triangle_setup.common.toml"]
design = "design.json"

# another layout build is judged with -D layout=FOLDER
[vars]
layout = "build/flow"

[files]
synth = "build/synth/triangle_setup.v"
def = "$layout/results/asap7/triangle_setup/base/6_final.def"
gds = "$layout/results/asap7/triangle_setup/base/6_final.gds"
