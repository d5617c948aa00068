--top-module ring_tb
rtl/synchronizer.sv
rtl/reset_control.sv
rtl/ring_node.sv
tests/unit/ring_tb.sv
