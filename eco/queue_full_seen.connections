# =====================================================================
# queue_full_seen.connections : spare-cell wiring of EVENTS bit 1
# =====================================================================
# Instance, pin and the net that the pin joins. Nets named _N_ and netN
# are those of release 1.4's final netlist, and the others are new. The
# spare flops keep the stored bit on D and give it inverted on QN.

# ---------------------------------------------------------------- flag

# queue_full_seen = ~core_reset & (queue_full | flag & ~clear), with
# clear = perform & transfer_write_q & transfer_events_q & data[1].
# _014258_ is perform & transfer_write_q, _014217_ transfer_events_q,
# _000088_ transfer_data_q[1] inverted, _008235_ the ingress's full flag
# inverted and _010879_ the ring node's core reset.
spare_ring_b_nand21     A    _014258_
spare_ring_b_nand21     B    _014217_
spare_ring_b_nand21     Y    events_write_n
spare_g01_inv1          A    queue_full_seen_n
spare_g01_inv1          Y    queue_full_seen
spare_g01_oai211        A1   events_write_n
spare_g01_oai211        A2   _000088_
spare_g01_oai211        B    queue_full_seen
spare_g01_oai211        Y    queue_full_seen_keep_n
spare_g01_aoi211        A1   _008235_
spare_g01_aoi211        A2   queue_full_seen_keep_n
spare_g01_aoi211        B    _010879_
spare_g01_aoi211        Y    queue_full_seen_next
spare_g01_flop1         D    queue_full_seen_next
spare_g01_flop1         QN   queue_full_seen_n

# ---------------------------------------------------------------- EVENTS read data

# Bit 1 of the core read data takes the flag where EVENTS is read:
# transfer_events_q, not transfer_timesteps_q, not stale. _014222_ is the
# old next value, _014257_ stale_q, _014212_ transfer_timesteps_q and
# _008150_ transfer_events_q inverted.
spare_g01_nor21         A    queue_full_seen_n
spare_g01_nor21         B    _008150_
spare_g01_nor21         Y    queue_full_seen_events
spare_ring_b_nor21      A    _014257_
spare_ring_b_nor21      B    _014212_
spare_ring_b_nor21      Y    read_not_timesteps
spare_ring_b_aoi211     A1   queue_full_seen_events
spare_ring_b_aoi211     A2   read_not_timesteps
spare_ring_b_aoi211     B    _014222_
spare_ring_b_aoi211     Y    core_read_data_1_next_n
spare_ring_b_inv1       A    core_read_data_1_next_n
spare_ring_b_inv1       Y    core_read_data_1_next
u_ring_node.core_read_data_q[1]$_DFF_P_  D  core_read_data_1_next

# ---------------------------------------------------------------- synchronizer

# Two ring_clk flops side by side in island ring_a, cleared by the ring
# reset (net10632, as in the queue_full synchronizer). The OAI21 serves
# as a NOR2, its B input on the island's one tie.
spare_ring_a_nor21      A    net10632
spare_ring_a_nor21      B    queue_full_seen_n
spare_ring_a_nor21      Y    queue_full_seen_first_next
spare_ring_a_flop2      D    queue_full_seen_first_next
spare_ring_a_flop2      QN   queue_full_seen_first_n
spare_ring_a_oai211     A1   net10632
spare_ring_a_oai211     A2   queue_full_seen_first_n
spare_ring_a_oai211     B    spare_ring_a_one
spare_ring_a_oai211     Y    queue_full_seen_second_next
spare_ring_a_flop3      D    queue_full_seen_second_next
spare_ring_a_flop3      QN   queue_full_seen_sync_n

# ---------------------------------------------------------------- STATUS bit 6

# read_value_q[6] takes the synchronized flag at byte 1 where STATUS is
# selected. _014112_ is low when STATUS is selected out of reset,
# _014113_ is high at byte 1 or in reset, and _014134_ is the old next
# value inverted. The AOI21 serves as a NOR2 with both A inputs joined.
# The inverter that gave the old next value is left in place, open.
spare_ring_a_aoi211     A1   _014112_
spare_ring_a_aoi211     A2   _014112_
spare_ring_a_aoi211     B    queue_full_seen_sync_n
spare_ring_a_aoi211     Y    status_queue_full_seen
spare_ring_a_nand21     A    _014113_
spare_ring_a_nand21     B    status_queue_full_seen
spare_ring_a_nand21     Y    status_queue_full_seen_n
spare_g01_nand21        A    _014134_
spare_g01_nand21        B    status_queue_full_seen_n
spare_g01_nand21        Y    read_value_6_next
u_ring_node.read_value_q[6]$_DFFE_PP_  D  read_value_6_next

# ---------------------------------------------------------------- scan

# The flag flop joins clk chain 0 between acknowledge_q and the
# request synchronizer, on the same leaf as acknowledge_q. The
# synchronizer joins chain 7 between start_pending_q and send_data_q on
# their ring_clk leaf, the first stage directly ahead of the second.
spare_g01_flop1                                   SI   _008153_
spare_g01_flop1                                   SE   net1080
u_ring_node.u_request_sync.sync_first_q$_DFF_P_   SI   queue_full_seen_n
spare_ring_a_flop2                                SI   _008147_
spare_ring_a_flop2                                SE   net1081
spare_ring_a_flop3                                SI   queue_full_seen_first_n
spare_ring_a_flop3                                SE   net1081
u_ring_node.send_data_q$_DFFE_PP_                 SI   queue_full_seen_sync_n
