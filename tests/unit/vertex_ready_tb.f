--top-module vertex_ready_tb
rtl/synchronizer.sv
rtl/reset_control.sv
rtl/sram_256x128.sv
rtl/clock_gate.sv
rtl/vertex_store.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tests/unit/vertex_ready_tb.sv
