# written by make clone-record (scripts/clone_record.py) from the cloning stage and sign-off's slow-corner parasitics
register,fanout,spread_um,clones,slack_placed_before_ps,slack_placed_after_ps,slack_signoff_ps
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[15]$_DFF_P_,22,31.1,0,30.5,30.5,53.6
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[1].used.value[1]$_DFF_P_,27,23.9,0,31.0,31.0,52.9
u_multiply_add_array.u_operand_crossbar.unit_port[2].side_port[0].used.value[15]$_DFF_P_,23,25.2,0,40.0,40.0,54.9
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[0].used.value[3]$_DFF_P_,21,20.8,0,44.4,44.4,54.5
u_multiply_add_array.u_reciprocal.stage2_fraction[10]$_DFF_P_,14,22.5,0,45.8,45.8,65.9
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[4]$_DFF_P_,24,26.6,0,46.9,46.9,60.1
u_multiply_add_array.u_operand_crossbar.unit_port[2].side_port[0].used.value[12]$_DFF_P_,19,20.7,0,47.2,47.2,82.0
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[21]$_DFF_P_,21,23.1,0,49.2,49.2,83.6
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[18]$_DFF_P_,22,20.8,0,52.0,52.0,78.1
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[1]$_DFF_P_,19,23.7,0,53.6,53.6,41.7
u_multiply_add_array.u_operand_crossbar.unit_port[3].side_port[0].used.value[20]$_DFF_P_,28,21.1,0,55.2,55.2,94.6
u_multiply_add_array.u_operand_crossbar.unit_port[3].side_port[0].used.value[19]$_DFF_P_,25,21.1,0,65.9,65.9,78.8
u_multiply_add_array.u_operand_crossbar.unit_port[12].side_port[0].used.select[3]$_DFF_P_,15,22.8,0,431.3,431.3,396.6
u_multiply_add_array.u_operand_crossbar.unit_port[2].side_port[0].used.select[2]$_DFF_P_,10,21.1,0,466.9,466.9,379.0
u_multiply_add_array.u_operand_crossbar.unit_port[2].side_port[0].used.select[1]$_DFF_P_,10,20.8,0,470.1,470.1,400.4
u_multiply_add_array.u_operand_crossbar.unit_port[2].side_port[0].used.select[0]$_DFF_P_,10,20.5,0,474.4,474.4,405.4
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[1].used.select[4]$_DFF_P_,24,28.4,0,503.8,503.8,509.2
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[1].used.select[0]$_DFF_P_,10,21.1,0,504.0,504.0,439.5
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[1].used.select[2]$_DFF_P_,10,21.4,0,507.2,507.2,449.1
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[1].used.select[3]$_DFF_P_,25,28.4,0,512.4,512.4,518.7
u_multiply_add_array.u_operand_crossbar.unit_port[3].side_port[0].used.select[0]$_DFF_P_,10,22.8,0,513.8,513.8,454.3
u_multiply_add_array.u_operand_crossbar.unit_port[3].side_port[0].used.select[2]$_DFF_P_,10,23.0,0,520.7,520.7,481.5
u_multiply_add_array.u_operand_crossbar.unit_port[3].side_port[0].used.select[3]$_DFF_P_,10,23.3,0,520.9,520.9,469.4
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.select[1]$_DFF_P_,12,20.7,0,539.9,539.9,511.7
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.select[1]$_DFF_P_,12,23.4,0,543.8,543.8,492.6
u_multiply_add_array.u_operand_crossbar.unit_port[3].side_port[0].used.select[1]$_DFF_P_,19,20.9,0,550.3,550.3,479.2
u_multiply_add_array.u_operand_crossbar.unit_port[3].side_port[0].used.select[4]$_DFF_P_,10,24.1,0,559.9,559.9,512.6
u_multiply_add_array.u_reciprocal.quotient[30]$_DFF_P_,8,37.6,0,600.4,600.4,562.8
u_multiply_add_array.u_reciprocal.quotient[28]$_DFF_P_,8,36.9,0,603.6,603.6,572.1
u_multiply_add_array.u_reciprocal.quotient[25]$_DFF_P_,8,34.6,0,606.0,606.0,565.5
u_multiply_add_array.u_reciprocal.quotient[23]$_DFF_P_,8,35.6,0,606.1,606.1,556.3
u_multiply_add_array.u_reciprocal.quotient[27]$_DFF_P_,8,36.3,0,606.4,606.4,567.9
u_multiply_add_array.u_reciprocal.quotient[24]$_DFF_P_,8,35.6,0,607.2,607.2,562.6
u_multiply_add_array.u_reciprocal.quotient[29]$_DFF_P_,8,35.5,0,608.9,608.9,569.9
u_multiply_add_array.u_reciprocal.quotient[26]$_DFF_P_,8,36.2,0,611.9,611.9,561.1
