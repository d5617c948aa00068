# written by make clone-record (scripts/clone_record.py) from the cloning stage and sign-off's slow-corner parasitics
register,fanout,spread_um,clones,slack_placed_before_ps,slack_placed_after_ps,slack_signoff_ps
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[11]$_DFF_P_,17,20.5,0,25.6,25.6,77.8
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[10]$_DFF_P_,17,20.1,0,25.7,25.7,73.6
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[7]$_DFF_P_,21,20.8,0,28.0,28.0,85.5
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[17]$_DFF_P_,21,27.1,0,30.8,30.8,60.1
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[8]$_DFF_P_,21,20.5,0,31.5,31.5,72.1
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[12]$_DFF_P_,20,21.1,0,32.5,32.5,87.9
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[19]$_DFF_P_,23,21.2,0,32.7,32.7,79.0
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[15]$_DFF_P_,22,20.2,0,33.1,33.1,55.4
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[20]$_DFF_P_,28,20.5,0,33.4,33.4,75.2
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[20]$_DFF_P_,24,22.2,0,33.5,33.5,49.8
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[16]$_DFF_P_,23,20.4,0,33.9,33.9,67.2
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[22]$_DFF_P_,19,24.7,0,33.9,33.9,58.3
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[18]$_DFF_P_,22,20.2,0,35.0,35.0,79.0
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[15]$_DFF_P_,21,20.4,0,35.8,35.8,79.0
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[14]$_DFF_P_,21,20.4,0,35.9,35.9,61.0
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[20]$_DFF_P_,25,25.2,0,36.8,36.8,37.5
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[18]$_DFF_P_,23,21.0,0,36.9,36.9,65.3
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[11]$_DFF_P_,19,20.8,0,37.0,37.0,78.4
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[9]$_DFF_P_,22,20.5,0,37.2,37.2,81.5
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[17]$_DFF_P_,23,21.8,0,38.5,38.5,60.7
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[8]$_DFF_P_,21,20.9,0,39.0,39.0,116.1
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[21]$_DFF_P_,22,20.4,0,39.3,39.3,97.9
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[2]$_DFF_P_,20,20.5,0,40.0,40.0,54.0
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[10]$_DFF_P_,18,20.7,0,40.6,40.6,79.5
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[6]$_DFF_P_,21,20.0,0,42.4,42.4,143.6
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[14]$_DFF_P_,21,20.3,0,42.6,42.6,72.3
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[2]$_DFF_P_,20,21.3,0,46.0,46.0,56.2
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[7]$_DFF_P_,20,21.1,0,55.0,55.0,88.3
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[6]$_DFF_P_,22,21.0,0,55.8,55.8,91.3
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[5]$_DFF_P_,17,20.8,0,64.9,64.9,92.1
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[22]$_DFF_P_,19,21.6,0,71.5,71.5,97.4
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[1].used.select[0]$_DFF_P_,12,26.9,0,525.3,525.3,462.1
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.select[2]$_DFF_P_,11,34.2,0,587.9,587.9,515.5
