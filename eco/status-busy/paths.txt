# the new logic's paths: name, start pin, end pin
taps_to_core u_command_queue.read_pending$_DFF_P_/CLK spare_g06_dff0/D
beats_to_core u_plane_buffer.pln_valid$_DFF_P_/CLK spare_g06_dff0/D
credits_to_core u_scheduler.credits[6]$_DFF_P_/CLK spare_g06_dff0/D
any_to_core - spare_g06_dff0/D
crossing spare_g06_dff0/CLK spare_g06_dff1/D
reset_to_ring u_reset_control.u_ring_sync.data_out$_DFF_P_/CLK spare_g06_dff1/D
read_path spare_g06_dff1/CLK u_ring_node.ring_out[1]$_DFF_P_/D
any_to_ring_out_1 - u_ring_node.ring_out[1]$_DFF_P_/D
ring_out_1_port u_ring_node.ring_out[1]$_DFF_P_/CLK -
