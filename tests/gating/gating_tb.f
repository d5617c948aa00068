tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram7_64x256.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/TIEHIx1_ASAP7_75t_R.sv
tb/models/TIELOx1_ASAP7_75t_R.sv
tb/setup_reference_pkg.sv
tb/triangle_source_pkg.sv
tests/gating/clock_gate_watch.sv
tests/gating/memory_clock_check.sv
tests/gating/gating_tb.sv
