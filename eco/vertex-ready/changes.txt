# Release 1.2.2: vtx_ready opens at the edge that ends the core reset, and
# metal revision 2. Made on release 1.2.1's layout. No spare cell is taken.

# REVISION 0x1202: bit 0 goes back to its low tie and bit 1 moves to its
# high tie, and in each pair the other cell takes the unloaded net
disconnect u_ring_node.u_revision.g_bit[0].u_high/H
disconnect u_ring_node.u_revision.g_bit[0].u_low/L
connect u_ring_node.u_revision.g_bit[0].u_high/H @u_ring_node.u_revision.g_bit[0].u_low/L
connect u_ring_node.u_revision.g_bit[0].u_low/L @u_ring_node.u_revision.g_bit[0].u_high/H
disconnect u_ring_node.u_revision.g_bit[1].u_high/H
disconnect u_ring_node.u_revision.g_bit[1].u_low/L
connect u_ring_node.u_revision.g_bit[1].u_high/H @u_ring_node.u_revision.g_bit[1].u_low/L
connect u_ring_node.u_revision.g_bit[1].u_low/L @u_ring_node.u_revision.g_bit[1].u_high/H

# vtx_ready's next value comes from one OA331 (_77128_), the room of the two
# banks and the complement of ready_rst, in which the third input of each OR
# group repeats the second. Those two inputs move to rst, whose branch net3603
# ends at a vertex store gate beside the OA331, so both groups read 1 at the
# edge at which rst empties the write buffers.
disconnect _77128_/A3
disconnect _77128_/B3
connect _77128_/A3 net3603
connect _77128_/B3 net3603
