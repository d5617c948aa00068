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

# STATUS bit 1 (BUSY) crosses with the counter words: release 1.2.1 built it
# in metal, and the grade's RTL has it as busy_hold, loaded with counter_hold
# on the same gated core clock under the captured request, and copied into
# snapshot_busy on the snapshot's gated ring clock under the synchronized
# acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.busy_hold"]
reason = "the engine's busy bit, held stable with the counter words while the handshake runs and captured under its synchronized acknowledge"

# The cloning stage after placement copies this register, which drives 23
# sinks in the reciprocal, and the rtl check pairs no copy with the RTL.
# make equivalence-place proves the placed netlist with its clones equal to
# the RTL, and equiv proves the final netlist equal to the synthesized one.
[[retimed]]
registers = ["u_multiply_add_array.u_reciprocal.stage2_fraction[5]"]
reason = "the placement's cloning stage copies this register for its fanout (runs/clone_registers_1200.csv), and the copy has no register of the RTL to pair with"
