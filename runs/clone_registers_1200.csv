# written by make clone-record (scripts/clone_record.py) from the cloning stage and sign-off's slow-corner parasitics
register,fanout,spread_um,clones,slack_placed_before_ps,slack_placed_after_ps,slack_signoff_ps
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[3]$_DFF_P_,20,22.7,0,25.2,25.2,97.4
u_multiply_add_array.u_reciprocal.stage2_fraction[8]$_DFF_P_,23,21.1,0,28.4,28.4,95.4
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[0]$_DFF_P_,18,22.1,0,30.8,30.8,79.9
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[8]$_DFF_P_,19,21.4,0,31.3,31.3,95.5
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[5]$_DFF_P_,20,24.4,0,31.8,31.8,87.2
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[21]$_DFF_P_,20,24.2,0,31.9,31.9,106.9
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[17]$_DFF_P_,19,20.5,0,36.2,36.2,99.1
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[6]$_DFF_P_,17,24.4,0,36.5,36.5,105.1
u_multiply_add_array.u_reciprocal.stage2_fraction[13]$_DFF_P_,17,20.5,0,37.0,37.0,91.8
u_multiply_add_array.u_operand_crossbar.unit_port[2].side_port[0].used.value[2]$_DFF_P_,24,23.5,0,37.3,37.3,75.2
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[20]$_DFF_P_,19,22.1,0,38.7,38.7,58.0
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[1].used.value[12]$_DFF_P_,22,22.9,0,39.0,39.0,87.7
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[15]$_DFF_P_,21,20.2,0,39.3,39.3,97.7
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[18]$_DFF_P_,19,21.5,0,39.6,39.6,81.2
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[0]$_DFF_P_,18,27.6,0,39.8,39.8,71.6
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[18]$_DFF_P_,21,20.1,0,41.7,41.7,53.5
u_multiply_add_array.u_reciprocal.stage2_fraction[9]$_DFF_P_,16,21.3,0,41.7,41.7,67.1
u_multiply_add_array.u_reciprocal.stage2_fraction[14]$_DFF_P_,17,20.0,0,42.0,42.0,74.9
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[9]$_DFF_P_,18,21.1,0,42.2,42.2,75.5
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[19]$_DFF_P_,19,21.1,0,42.6,42.6,89.3
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[14]$_DFF_P_,18,21.2,0,43.6,43.6,105.9
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[13]$_DFF_P_,17,21.2,0,44.0,44.0,89.3
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[22]$_DFF_P_,18,26.0,0,45.2,45.2,97.0
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[19]$_DFF_P_,19,22.8,0,45.7,45.7,114.8
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[21]$_DFF_P_,16,22.5,0,46.0,46.0,98.5
u_multiply_add_array.u_reciprocal.stage2_fraction[6]$_DFF_P_,25,21.3,0,46.1,46.1,77.8
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[20]$_DFF_P_,18,23.5,0,46.2,46.2,72.8
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[11]$_DFF_P_,20,21.7,0,46.5,46.5,113.5
u_multiply_add_array.u_reciprocal.stage2_fraction[16]$_DFF_P_,16,20.1,0,46.7,46.7,81.2
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[20]$_DFF_P_,16,22.5,0,46.8,46.8,82.7
u_multiply_add_array.u_reciprocal.stage2_fraction[7]$_DFF_P_,19,22.8,0,46.8,46.8,56.3
u_multiply_add_array.u_operand_crossbar.unit_port[2].side_port[0].used.value[7]$_DFF_P_,19,20.9,0,47.2,47.2,116.9
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[21]$_DFF_P_,17,22.1,0,47.3,47.3,57.8
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[17]$_DFF_P_,17,20.1,0,47.8,47.8,90.7
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[2]$_DFF_P_,19,24.9,0,48.0,48.0,79.9
u_multiply_add_array.u_operand_crossbar.unit_port[2].side_port[0].used.value[8]$_DFF_P_,22,21.2,0,49.1,49.1,75.2
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[16]$_DFF_P_,20,20.5,0,49.7,49.7,75.0
u_multiply_add_array.u_operand_crossbar.unit_port[2].side_port[0].used.value[1]$_DFF_P_,21,21.3,0,50.0,50.0,77.3
u_multiply_add_array.u_operand_crossbar.unit_port[2].side_port[0].used.value[0]$_DFF_P_,17,23.3,0,50.1,50.1,81.7
u_multiply_add_array.u_operand_crossbar.unit_port[2].side_port[0].used.value[3]$_DFF_P_,19,23.5,0,50.2,50.2,83.4
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[20]$_DFF_P_,18,20.0,0,50.2,50.2,63.6
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[3]$_DFF_P_,18,27.1,0,50.7,50.7,53.9
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[16]$_DFF_P_,20,20.6,0,51.8,51.8,80.7
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[22]$_DFF_P_,17,22.8,0,52.1,52.1,88.0
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[2]$_DFF_P_,20,27.5,0,52.6,52.6,86.1
u_multiply_add_array.u_reciprocal.stage2_fraction[11]$_DFF_P_,18,20.5,0,54.1,54.1,80.5
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[12]$_DFF_P_,19,21.8,0,55.4,55.4,96.9
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[4]$_DFF_P_,18,21.2,0,55.7,55.7,68.0
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[7]$_DFF_P_,20,24.2,0,55.9,55.9,100.1
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[4]$_DFF_P_,18,23.2,0,56.4,56.4,111.6
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[18]$_DFF_P_,21,22.9,0,56.7,56.7,74.3
u_multiply_add_array.u_operand_crossbar.unit_port[2].side_port[0].used.value[4]$_DFF_P_,20,26.3,0,58.7,58.7,51.1
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[19]$_DFF_P_,16,21.9,0,59.1,59.1,85.1
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[1]$_DFF_P_,21,21.8,0,61.5,61.5,69.9
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[5]$_DFF_P_,19,21.4,0,65.1,65.1,55.5
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[5]$_DFF_P_,19,20.0,0,65.8,65.8,66.8
u_multiply_add_array.u_operand_crossbar.unit_port[2].side_port[0].used.value[5]$_DFF_P_,17,23.5,0,66.8,66.8,49.8
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[17]$_DFF_P_,18,21.2,0,69.9,69.9,95.9
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[10]$_DFF_P_,20,22.2,0,71.0,71.0,95.3
u_multiply_add_array.adder[1].u_add.sum[11]$_DFF_P_,10,55.6,0,141.4,141.4,118.7
u_multiply_add_array.u_operand_crossbar.unit_port[3].side_port[1].used.select[4]$_DFF_P_,26,54.0,0,300.4,300.4,287.1
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[1].used.select[1]$_DFF_P_,11,22.0,0,398.8,398.8,331.3
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[1].used.select[0]$_DFF_P_,17,21.9,0,422.4,422.4,337.7
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[1].used.select[2]$_DFF_P_,16,20.6,0,428.0,428.0,314.1
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.select[4]$_DFF_P_,32,21.8,0,434.3,434.3,450.8
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.select[2]$_DFF_P_,12,27.8,0,436.2,436.2,352.5
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[1].used.select[4]$_DFF_P_,23,31.5,0,455.2,455.2,359.0
