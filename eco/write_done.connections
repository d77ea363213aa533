# =====================================================================
# write_done.connections : spare-cell wiring of STATUS.write_done
# =====================================================================
# Instance, pin and the net that the pin joins. Nets named _N_ and netN
# are those of release 1.4's final netlist, and the others are new.

# ---------------------------------------------------------------- register

# write_done_q = ~ring_reset & (write_done_q | request_q & acknowledge_seen
# & transfer_write_q), held in spare_ring_b_flop1. QN carries the stored
# bit inverted, as on every scan flop of the kit.
spare_ring_b_nor21      A    _008140_              # request_q, inverted
spare_ring_b_nor21      B    _008139_              # acknowledge_seen, inverted
spare_ring_b_nor21      Y    write_done_handshake
spare_ring_b_nand21     A    write_done_handshake
spare_ring_b_nand21     B    _014161_              # transfer_write_q
spare_ring_b_nand21     Y    write_done_set_n
spare_ring_b_aoi211     A1   write_done_n
spare_ring_b_aoi211     A2   write_done_set_n
spare_ring_b_aoi211     B    _014170_              # ring reset, test bypass included
spare_ring_b_aoi211     Y    write_done_next
spare_ring_b_flop1      D    write_done_next
spare_ring_b_flop1      QN   write_done_n

# ---------------------------------------------------------------- scan

# Chain 7, between readback_q[2] and readback_q[6], which share the
# flop's clock leaf.
spare_ring_b_flop1                      SI   _000027_
spare_ring_b_flop1                      SE   net1081
u_ring_node.readback_q[6]$_DFFE_PP_     SI   write_done_n

# ---------------------------------------------------------------- status bit 6

# read_value_q[6] takes write_done_q at byte 1 where STATUS is selected.
# _014112_ is low when STATUS is selected out of reset, _014113_ is high
# at byte 1 or in reset, and _014134_ is the old next value inverted.
# The AOI21 serves as a NAND2, its B input left on the island's zero tie.
spare_ring_a_nor21      A    _014112_
spare_ring_a_nor21      B    write_done_n
spare_ring_a_nor21      Y    status_write_done
spare_ring_a_nand21     A    _014113_
spare_ring_a_nand21     B    status_write_done
spare_ring_a_nand21     Y    status_write_done_n
spare_ring_a_aoi211     A1   _014134_
spare_ring_a_aoi211     A2   status_write_done_n
spare_ring_a_aoi211     Y    read_value_6_next
u_ring_node.read_value_q[6]$_DFFE_PP_   D    read_value_6_next

# ---------------------------------------------------------------- timing

# fill_set of the merge drives 16 pins from one INVx2 on the worst setup
# path at 1 GHz. The nine pins with over 300 ps of setup slack move
# behind the LVT buffer of island g10, which takes their load off it.
spare_g10_buf1          A    _010165_
spare_g10_buf1          Y    fill_set_buffered
_072666_                A1   fill_set_buffered
_072661_                B2   fill_set_buffered
_072656_                B2   fill_set_buffered
_072651_                B2   fill_set_buffered
_072646_                B2   fill_set_buffered
_072642_                A1   fill_set_buffered
_072637_                B2   fill_set_buffered
_072635_                B2   fill_set_buffered
_071410_                A    fill_set_buffered
