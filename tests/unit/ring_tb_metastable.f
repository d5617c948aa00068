--top-module ring_tb
tests/unit/synchronizer_metastable.sv
rtl/reset_control.sv
rtl/ring_node.sv
tests/unit/ring_tb.sv
