# Metal revision 0x00 to 0x01. Bit 0 of REVISION moves from its low tie
# cell to the high tie cell beside it, and the low tie takes the high
# tie's unloaded net, so that both cells stay connected as before.
disconnect u_ring_node.u_revision.g_bit[0].u_high/H
disconnect u_ring_node.u_revision.g_bit[0].u_low/L
connect u_ring_node.u_revision.g_bit[0].u_high/H @u_ring_node.u_revision.g_bit[0].u_low/L
connect u_ring_node.u_revision.g_bit[0].u_low/L @u_ring_node.u_revision.g_bit[0].u_high/H
