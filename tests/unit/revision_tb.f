--top-module revision_tb
rtl/synchronizer.sv
rtl/reset_control.sv
rtl/clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/TIEHIx1_ASAP7_75t_R.sv
tb/models/TIELOx1_ASAP7_75t_R.sv
rtl/revision.sv
rtl/ring_node.sv
tests/unit/revision_tb.sv
