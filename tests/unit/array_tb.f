rtl/schedule_pkg.sv
rtl/fp_multiply.sv
rtl/fp_add.sv
rtl/reciprocal.sv
rtl/clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/operand_store.sv
rtl/operand_crossbar.sv
rtl/classifier.sv
rtl/multiply_add_array.sv
tests/unit/array_tb.sv
