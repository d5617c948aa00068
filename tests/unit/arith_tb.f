rtl/fp_multiply.sv
rtl/fp_add.sv
rtl/reciprocal.sv
tests/unit/arith_tb.sv
