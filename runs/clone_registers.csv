# written by make clone-record (scripts/clone_record.py) from the cloning stage and sign-off's slow-corner parasitics
register,fanout,spread_um,clones,slack_placed_before_ps,slack_placed_after_ps,slack_signoff_ps
u_multiply_add_array.u_reciprocal.stage2_fraction[21]$_DFF_P_,18,21.5,0,47.7,47.7,68.2
u_multiply_add_array.u_reciprocal.stage2_fraction[20]$_DFF_P_,16,21.7,0,53.1,53.1,72.7
u_multiply_add_array.u_reciprocal.stage2_fraction[22]$_DFF_P_,18,22.2,0,62.0,62.0,72.2
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[20]$_DFF_P_,27,23.5,0,63.6,63.6,52.7
u_multiply_add_array.u_reciprocal.stage4_estimate[13]$_DFF_P_,12,20.1,0,82.3,82.3,110.8
u_multiply_add_array.u_operand_crossbar.unit_port[3].side_port[1].used.select[4]$_DFF_P_,20,26.8,0,447.3,447.3,416.3
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[1].used.select[2]$_DFF_P_,10,23.1,0,464.2,464.2,471.8
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[1].used.select[3]$_DFF_P_,27,23.3,0,475.7,475.7,509.6
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[1].used.select[0]$_DFF_P_,10,22.9,0,487.6,487.6,469.4
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[1].used.select[3]$_DFF_P_,10,21.1,0,506.0,506.0,495.7
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.select[1]$_DFF_P_,10,20.8,0,510.5,510.5,518.4
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[1].used.select[1]$_DFF_P_,10,21.5,0,514.0,514.0,499.4
u_multiply_add_array.u_operand_crossbar.unit_port[3].side_port[1].used.select[3]$_DFF_P_,10,24.1,0,515.7,515.7,515.4
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[1].used.select[4]$_DFF_P_,27,23.6,0,531.2,531.2,509.7
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.select[0]$_DFF_P_,13,22.7,0,536.6,536.6,509.6
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.select[3]$_DFF_P_,12,21.8,0,548.6,548.6,524.4
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.select[1]$_DFF_P_,12,27.4,0,560.6,560.6,485.1
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.select[0]$_DFF_P_,12,27.4,0,561.0,561.0,500.1
u_multiply_add_array.u_reciprocal.quotient[25]$_DFF_P_,8,49.5,0,603.7,603.7,566.7
u_multiply_add_array.u_reciprocal.quotient[30]$_DFF_P_,8,50.8,0,604.2,604.2,560.9
u_multiply_add_array.u_reciprocal.quotient[23]$_DFF_P_,8,49.7,0,605.2,605.2,568.4
u_multiply_add_array.u_reciprocal.quotient[27]$_DFF_P_,8,46.9,0,606.2,606.2,567.5
u_multiply_add_array.u_reciprocal.quotient[29]$_DFF_P_,8,46.9,0,607.6,607.6,561.8
