# Release 1.2.1: STATUS bit 1 (BUSY) from spare cells, and metal revision 1.
# Spare inputs leave their group's tie net before they are connected.

# REVISION 0x1201: bit 0 moves to the high tie beside it, and the low tie
# takes the high tie's unloaded net
disconnect u_ring_node.u_revision.g_bit[0].u_high/H
disconnect u_ring_node.u_revision.g_bit[0].u_low/L
connect u_ring_node.u_revision.g_bit[0].u_high/H @u_ring_node.u_revision.g_bit[0].u_low/L
connect u_ring_node.u_revision.g_bit[0].u_low/L @u_ring_node.u_revision.g_bit[0].u_high/H

# group 44: a beat arriving from the memory or held in the port register
disconnect spare_g44_nand0/A
disconnect spare_g44_nand0/B
connect spare_g44_nand0/A @u_plane_buffer.arriving$_DFF_P_/QN
connect spare_g44_nand0/B @u_plane_buffer.pln_valid$_DFF_P_/QN
connect spare_g44_nand0/Y new:eco_beats_held

# group 44: no beat anywhere, the fifo count (remap6089 drives fifo_count != 0)
# being 0 as well
disconnect spare_g44_nor0/A
disconnect spare_g44_nor0/B
connect spare_g44_nor0/A eco_beats_held
connect spare_g44_nor0/B @remap6089/Y
connect spare_g44_nor0/Y new:eco_beats_idle

# groups 44 and 20: two buffers carry it west along the core's middle
disconnect spare_g44_buf0/A
connect spare_g44_buf0/A eco_beats_idle
connect spare_g44_buf0/Y new:eco_beats_idle_east
disconnect spare_g20_buf0/A
connect spare_g20_buf0/A eco_beats_idle_east
connect spare_g20_buf0/Y new:eco_beats_idle_west

# group 0: a command accepted or stored (_47065_ drives queue_empty, _47059_
# the complement of accepted)
disconnect spare_g00_nand0/A
disconnect spare_g00_nand0/B
connect spare_g00_nand0/A @_47059_/Y
connect spare_g00_nand0/B @_47065_/Y
connect spare_g00_nand0/Y new:eco_commands_queued

# group 0: a command read from the queue or in the head register
disconnect spare_g00_nand1/A
disconnect spare_g00_nand1/B
connect spare_g00_nand1/A @u_command_queue.read_pending$_DFF_P_/QN
connect spare_g00_nand1/B @u_command_queue.head_full$_DFFE_PP_/QN
connect spare_g00_nand1/Y new:eco_commands_head

# group 0: no command before issue
disconnect spare_g00_nor0/A
disconnect spare_g00_nor0/B
connect spare_g00_nor0/A eco_commands_queued
connect spare_g00_nor0/B eco_commands_head
connect spare_g00_nor0/Y new:eco_commands_idle

# group 9: neither commands nor beats (the OAI21's A2 stays on the tie, so it
# acts as a NAND2)
disconnect spare_g09_oai0/A1
disconnect spare_g09_oai0/B
connect spare_g09_oai0/A1 eco_commands_idle
connect spare_g09_oai0/B eco_beats_idle_west
connect spare_g09_oai0/Y new:eco_engine_work

# group 9: idle when every plane buffer credit is home too (credits bit 6),
# and busy as its complement, for the core's copy
disconnect spare_g09_nor0/A
disconnect spare_g09_nor0/B
connect spare_g09_nor0/A @u_scheduler.credits[6]$_DFF_P_/QN
connect spare_g09_nor0/B eco_engine_work
connect spare_g09_nor0/Y new:eco_engine_idle
disconnect spare_g09_inv0/A
connect spare_g09_inv0/A eco_engine_idle
connect spare_g09_inv0/Y new:eco_engine_busy

# group 6: the core's copy, taken with the counters on a leaf of their gated
# clock
disconnect spare_g06_dff0/CLK
disconnect spare_g06_dff0/D
connect spare_g06_dff0/CLK clknet_leaf_0__11457_
connect spare_g06_dff0/D eco_engine_busy
connect spare_g06_dff0/QN new:eco_busy_hold_n

# group 6: two buffers delay the crossing against the ring clock's hold
disconnect spare_g06_buf0/A
connect spare_g06_buf0/A eco_busy_hold_n
connect spare_g06_buf0/Y new:eco_busy_hold_n_delayed
disconnect spare_g06_buf1/A
connect spare_g06_buf1/A eco_busy_hold_n_delayed
connect spare_g06_buf1/Y new:eco_busy_hold_n_late

# group 6: the ring node's copy, cleared by the ring reset (_48504_ drives
# it) like the counter snapshot, on a leaf of the snapshot's gated clock
disconnect spare_g06_nor1/A
disconnect spare_g06_nor1/B
connect spare_g06_nor1/A eco_busy_hold_n_late
connect spare_g06_nor1/B @_48504_/Y
connect spare_g06_nor1/Y new:eco_snapshot_busy_next
disconnect spare_g06_dff1/CLK
disconnect spare_g06_dff1/D
connect spare_g06_dff1/CLK clknet_leaf_3__11455_
connect spare_g06_dff1/D eco_snapshot_busy_next
connect spare_g06_dff1/QN new:eco_snapshot_busy_n

# group 6: a read of STATUS (address 0x02) being served; _48511_ decodes
# address bits 7:4 at 0, _48510_ bits 3:2 at 0, _49401_ bit 1 set and bit 0
# clear, and _49437_ a read served out of reset
disconnect spare_g06_nand0/A
disconnect spare_g06_nand0/B
connect spare_g06_nand0/A @_48511_/Y
connect spare_g06_nand0/B @_48510_/Y
connect spare_g06_nand0/Y new:eco_status_high
disconnect spare_g06_nand1/A
disconnect spare_g06_nand1/B
connect spare_g06_nand1/A @_49401_/Y
connect spare_g06_nand1/B @_49437_/Y
connect spare_g06_nand1/Y new:eco_status_low
disconnect spare_g06_nor0/A
disconnect spare_g06_nor0/B
connect spare_g06_nor0/A eco_status_high
connect spare_g06_nor0/B eco_status_low
connect spare_g06_nor0/Y new:eco_status_read
disconnect spare_g06_inv0/A
connect spare_g06_inv0/A eco_status_read
connect spare_g06_inv0/Y new:eco_status_read_n

# group 7: bit 1 of the ring output register takes its old next value, or 1
# in a STATUS read while the snapshot's busy bit is set (OAI21 of the
# complements)
disconnect u_ring_node.ring_out[1]$_DFF_P_/D
disconnect spare_g07_inv0/A
connect spare_g07_inv0/A @u_ring_node.ring_out[1]$_DFF_P_/D
connect spare_g07_inv0/Y new:eco_ring_out_1_old_n
disconnect spare_g07_oai0/A1
disconnect spare_g07_oai0/A2
disconnect spare_g07_oai0/B
connect spare_g07_oai0/A1 eco_snapshot_busy_n
connect spare_g07_oai0/A2 eco_status_read_n
connect spare_g07_oai0/B eco_ring_out_1_old_n
connect spare_g07_oai0/Y new:eco_ring_out_1
connect u_ring_node.ring_out[1]$_DFF_P_/D eco_ring_out_1
