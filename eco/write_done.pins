# =====================================================================
# write_done.pins : pins that the trial's record times
# =====================================================================

# The new register, the status bit, the joined scan link, the pins that
# the spare buffer took over from fill_set and two that stay on it
endpoint spare_ring_b_flop1/D
endpoint spare_ring_b_flop1/SI
endpoint u_ring_node.read_value_q[6]$_DFFE_PP_/D
endpoint u_ring_node.readback_q[6]$_DFFE_PP_/SI
endpoint _072666_/A1
endpoint _072661_/B2
endpoint _072656_/B2
endpoint _072651_/B2
endpoint _072646_/B2
endpoint _072642_/A1
endpoint _072637_/B2
endpoint _072635_/B2
endpoint _071410_/A
endpoint _045103_/B2
endpoint _045109_/B2

# The joined flop and its chain neighbours, on the same leaf
clock spare_ring_b_flop1/CLK
clock u_ring_node.readback_q[2]$_DFFE_PP_/CLK
clock u_ring_node.readback_q[6]$_DFFE_PP_/CLK
