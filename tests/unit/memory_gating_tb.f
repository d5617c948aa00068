--top-module memory_gating_tb
rtl/schedule_pkg.sv
rtl/sram_256x128.sv
rtl/sram_256x32.sv
rtl/sram_64x256.sv
rtl/clock_gate.sv
rtl/vertex_store.sv
rtl/command_queue.sv
rtl/plane_buffer.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram7_64x256.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tests/gating/memory_clock_check.sv
tests/unit/memory_gating_tb.sv
