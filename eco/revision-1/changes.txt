# Metal revision 0x00 to 0x01. Bit 0 of REVISION moves from its low tie
# cell to the high tie cell beside it. The high tie's own net, which has
# no load, is left empty and removed.
disconnect u_ring_node.u_revision.g_bit[0].u_high/H
disconnect u_ring_node.u_revision.g_bit[0].u_low/L
connect u_ring_node.u_revision.g_bit[0].u_high/H @u_ring_node.u_revision.g_bit[0].u_low/L
