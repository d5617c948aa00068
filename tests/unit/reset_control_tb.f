--top-module reset_control_tb
rtl/synchronizer.sv
rtl/reset_control.sv
tests/unit/reset_control_tb.sv
