# written by make clone-record (scripts/clone_record.py) from the cloning stage and sign-off's slow-corner parasitics
register,fanout,spread_um,clones,slack_placed_before_ps,slack_placed_after_ps,slack_signoff_ps
u_multiply_add_array.u_reciprocal.stage2_fraction[5]$_DFF_P_,23,24.2,1,4.0,20.2,53.4
u_multiply_add_array.u_reciprocal.stage2_fraction[3]$_DFF_P_,26,24.3,0,17.9,17.9,51.0
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[13]$_DFF_P_,19,24.0,0,18.4,18.4,29.0
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[0]$_DFF_P_,15,29.5,0,22.4,22.4,35.7
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[5]$_DFF_P_,20,28.9,0,23.5,23.5,25.9
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[15]$_DFF_P_,15,23.9,0,25.2,25.2,63.8
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[8]$_DFF_P_,16,24.9,0,26.2,26.2,58.5
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[0]$_DFF_P_,22,26.8,0,28.0,28.0,30.2
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[0].used.value[10]$_DFF_P_,18,20.7,0,28.4,28.4,51.7
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[5]$_DFF_P_,22,29.4,0,29.3,29.3,44.2
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[2]$_DFF_P_,17,28.7,0,29.8,29.8,38.9
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[22]$_DFF_P_,19,24.2,0,30.7,30.7,73.1
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[12]$_DFF_P_,19,23.7,0,31.2,31.2,46.2
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[9]$_DFF_P_,18,23.1,0,31.6,31.6,60.4
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[3]$_DFF_P_,21,29.0,0,31.8,31.8,45.9
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[0].used.value[9]$_DFF_P_,20,20.5,0,32.1,32.1,48.9
u_multiply_add_array.u_reciprocal.stage2_fraction[1]$_DFF_P_,22,21.3,0,32.1,32.1,46.5
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[18]$_DFF_P_,16,24.2,0,32.9,32.9,49.4
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[4]$_DFF_P_,18,28.4,0,33.2,33.2,39.6
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[17]$_DFF_P_,19,24.5,0,33.3,33.3,49.0
u_multiply_add_array.u_reciprocal.stage2_fraction[8]$_DFF_P_,27,23.7,0,34.5,34.5,82.7
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[0].used.value[20]$_DFF_P_,16,20.3,0,34.9,34.9,78.2
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[0].used.value[16]$_DFF_P_,18,21.4,0,35.2,35.2,40.0
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[0].used.value[11]$_DFF_P_,19,22.1,0,35.3,35.3,64.4
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[0].used.value[13]$_DFF_P_,21,22.0,0,35.9,35.9,58.5
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[6]$_DFF_P_,18,26.3,0,36.1,36.1,48.6
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[0].used.value[21]$_DFF_P_,19,21.3,0,36.4,36.4,51.4
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[0].used.value[14]$_DFF_P_,17,21.7,0,37.4,37.4,48.3
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[16]$_DFF_P_,18,25.2,0,37.4,37.4,45.8
u_multiply_add_array.u_reciprocal.stage2_fraction[10]$_DFF_P_,25,23.2,0,37.4,37.4,45.6
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[0].used.value[8]$_DFF_P_,18,21.5,0,37.7,37.7,30.0
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[2]$_DFF_P_,19,23.5,0,37.9,37.9,54.1
u_multiply_add_array.u_reciprocal.stage2_fraction[7]$_DFF_P_,25,23.2,0,38.6,38.6,77.9
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[1]$_DFF_P_,20,29.7,0,39.0,39.0,66.9
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[10]$_DFF_P_,17,22.2,0,39.2,39.2,52.4
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[16]$_DFF_P_,16,21.9,0,39.2,39.2,79.6
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[6]$_DFF_P_,19,27.9,0,39.7,39.7,49.8
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[0].used.value[19]$_DFF_P_,18,21.6,0,40.4,40.4,62.0
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[20]$_DFF_P_,19,24.4,0,41.3,41.3,43.2
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[11]$_DFF_P_,16,21.6,0,41.6,41.6,45.1
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[14]$_DFF_P_,16,24.1,0,41.7,41.7,61.2
u_multiply_add_array.u_reciprocal.stage2_fraction[6]$_DFF_P_,22,22.8,0,42.0,42.0,80.6
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[0].used.value[17]$_DFF_P_,22,22.1,0,42.3,42.3,68.8
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[7]$_DFF_P_,16,27.7,0,42.6,42.6,55.7
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[19]$_DFF_P_,16,24.2,0,42.6,42.6,52.3
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[21]$_DFF_P_,17,24.6,0,42.8,42.8,58.8
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[7]$_DFF_P_,17,25.2,0,43.5,43.5,64.2
u_multiply_add_array.u_operand_crossbar.unit_port[0].side_port[0].used.value[12]$_DFF_P_,17,21.0,0,43.9,43.9,49.8
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[4]$_DFF_P_,17,21.0,0,44.7,44.7,37.9
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[16]$_DFF_P_,17,22.5,0,44.9,44.9,38.7
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[0].used.value[7]$_DFF_P_,19,20.1,0,45.2,45.2,66.6
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[22]$_DFF_P_,21,25.9,0,45.8,45.8,66.6
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[0].used.value[22]$_DFF_P_,18,21.9,0,46.0,46.0,49.4
u_multiply_add_array.u_operand_crossbar.unit_port[3].side_port[0].used.value[8]$_DFF_P_,19,24.2,0,46.1,46.1,55.3
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[5]$_DFF_P_,18,23.1,0,47.3,47.3,62.7
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[19]$_DFF_P_,19,27.9,0,47.6,47.6,56.6
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[1]$_DFF_P_,22,23.9,0,47.6,47.6,56.8
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[4]$_DFF_P_,18,28.6,0,47.6,47.6,45.4
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[19]$_DFF_P_,17,23.0,0,47.7,47.7,69.9
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[20]$_DFF_P_,15,25.2,0,47.9,47.9,45.1
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[17]$_DFF_P_,17,23.6,0,48.0,48.0,89.1
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[22]$_DFF_P_,14,25.9,0,48.5,48.5,54.3
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[18]$_DFF_P_,20,27.4,0,48.7,48.7,34.4
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[15]$_DFF_P_,16,21.2,0,49.0,49.0,43.4
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[20]$_DFF_P_,15,23.7,0,49.2,49.2,74.5
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[0].used.value[15]$_DFF_P_,18,22.4,0,49.2,49.2,59.3
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[21]$_DFF_P_,20,23.3,0,50.7,50.7,38.3
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[8]$_DFF_P_,18,22.9,0,50.9,50.9,58.4
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[7]$_DFF_P_,19,21.7,0,51.6,51.6,61.1
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[21]$_DFF_P_,17,25.5,0,52.2,52.2,50.3
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[3]$_DFF_P_,21,22.1,0,52.4,52.4,78.7
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[2]$_DFF_P_,19,22.4,0,52.9,52.9,26.9
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[9]$_DFF_P_,19,22.5,0,54.6,54.6,64.6
u_multiply_add_array.u_operand_crossbar.unit_port[5].side_port[0].used.value[17]$_DFF_P_,14,23.9,0,55.0,55.0,28.7
u_multiply_add_array.u_reciprocal.stage2_fraction[9]$_DFF_P_,23,23.4,0,55.3,55.3,86.6
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[0].used.value[12]$_DFF_P_,16,21.8,0,55.6,55.6,73.4
u_multiply_add_array.u_reciprocal.stage2_fraction[0]$_DFF_P_,21,21.4,0,57.0,57.0,43.2
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[3]$_DFF_P_,19,22.5,0,59.3,59.3,63.8
u_multiply_add_array.u_operand_crossbar.unit_port[6].side_port[0].used.value[18]$_DFF_P_,17,21.4,0,61.0,61.0,71.4
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[0]$_DFF_P_,15,22.1,0,61.3,61.3,32.8
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[13]$_DFF_P_,17,22.5,0,63.9,63.9,45.4
u_multiply_add_array.u_operand_crossbar.unit_port[7].side_port[0].used.value[8]$_DFF_P_,20,20.9,0,64.9,64.9,43.0
u_multiply_add_array.u_reciprocal.stage2_fraction[11]$_DFF_P_,21,24.2,0,65.3,65.3,61.2
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[6]$_DFF_P_,20,21.8,0,65.6,65.6,84.4
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[22]$_DFF_P_,17,23.4,0,66.7,66.7,65.2
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[11]$_DFF_P_,20,24.0,0,70.4,70.4,57.7
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[1]$_DFF_P_,21,22.6,0,73.7,73.7,61.7
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[10]$_DFF_P_,19,23.1,0,74.4,74.4,39.0
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[18]$_DFF_P_,16,24.9,0,74.7,74.7,76.0
u_multiply_add_array.u_reciprocal.stage2_fraction[12]$_DFF_P_,22,23.3,0,76.9,76.9,74.8
u_multiply_add_array.u_operand_crossbar.unit_port[1].side_port[0].used.value[21]$_DFF_P_,15,24.1,0,82.7,82.7,59.6
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[12]$_DFF_P_,19,23.1,0,85.2,85.2,30.1
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[20]$_DFF_P_,17,24.0,0,89.2,89.2,47.6
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[15]$_DFF_P_,19,25.1,0,90.5,90.5,57.6
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[14]$_DFF_P_,19,24.7,0,95.9,95.9,39.2
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[19]$_DFF_P_,18,25.7,0,102.3,102.3,69.6
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[17]$_DFF_P_,21,25.1,0,105.0,105.0,57.9
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[18]$_DFF_P_,20,25.1,0,105.3,105.3,39.6
u_multiply_add_array.u_operand_crossbar.unit_port[4].side_port[0].used.value[16]$_DFF_P_,19,24.4,0,113.8,113.8,37.7
u_multiply_add_array.u_operand_crossbar.unit_port[3].side_port[1].used.select[4]$_DFF_P_,22,29.8,0,347.1,347.1,338.8
