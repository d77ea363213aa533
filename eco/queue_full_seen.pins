# =====================================================================
# queue_full_seen.pins : pins that release 1.5's record times
# =====================================================================

# New registers, the two read data bits and the scan links
endpoint spare_g01_flop1/D
endpoint spare_g01_flop1/SI
endpoint u_ring_node.core_read_data_q[1]$_DFF_P_/D
endpoint spare_ring_a_flop2/D
endpoint spare_ring_a_flop2/SI
endpoint spare_ring_a_flop3/D
endpoint spare_ring_a_flop3/SI
endpoint u_ring_node.read_value_q[6]$_DFFE_PP_/D
endpoint u_ring_node.u_request_sync.sync_first_q$_DFF_P_/SI
endpoint u_ring_node.send_data_q$_DFFE_PP_/SI

# First stages of the existing STATUS synchronizers, for the crossing
endpoint u_ring_node.u_queue_full_sync.sync_first_q$_DFF_P_/D
endpoint u_ring_node.u_reset_seen_sync.sync_first_q$_DFF_P_/D

# Drivers of the nets that the change lengthened, timed through
endpoint _049213_/Y
endpoint _049172_/Y
endpoint u_ring_node.transfer_data_q[1]$_DFFE_PP_/QN
endpoint u_ingress.full_q$_DFF_P_/QN
endpoint _045812_/Y
endpoint u_ring_node.transfer_events_q$_DFFE_PP_/QN
endpoint _049212_/Y
endpoint _049167_/Y
endpoint _049177_/Y
endpoint rebuffer10632/Y
endpoint _049067_/Y
endpoint _049068_/Y
endpoint _049089_/Y
endpoint u_ring_node.acknowledge_q$_DFFE_PP_/QN
endpoint u_ring_node.start_pending_q$_DFFE_PP_/QN
endpoint rebuffer1080/Y
endpoint rebuffer1081/Y

# New flops and their chain neighbours
clock spare_g01_flop1/CLK
clock u_ring_node.acknowledge_q$_DFFE_PP_/CLK
clock u_ring_node.u_request_sync.sync_first_q$_DFF_P_/CLK
clock spare_ring_a_flop2/CLK
clock spare_ring_a_flop3/CLK
clock u_ring_node.start_pending_q$_DFFE_PP_/CLK
clock u_ring_node.send_data_q$_DFFE_PP_/CLK
