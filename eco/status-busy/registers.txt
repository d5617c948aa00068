# spare flip-flop, and the register of the RTL that it implements
spare_g06_dff0 u_ring_node.busy_hold$_DFF_P_
spare_g06_dff1 u_ring_node.snapshot_busy$_DFF_P_
