# =====================================================================
# bsd_slice_common.toml : the sign-off settings that both speed grades
# share (macros, ports, scan and crossings)
# =====================================================================
# signoff/bsd_slice.toml (800 MHz) and signoff/bsd_slice_1g.toml (1 GHz)
# each include this file beside their locked limits, and the faults of
# the own checks from bsd_slice_faults.toml. Their files, modes and goals
# stand in each configuration.

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- ports

# The stream handshakes run against the other stream's direction, so the
# locked prefixes give them no budget; these follow the interface
# specification's port table.
[[timing.port]]
name      = "s_axis_tready"
output_ns = [0.0, 0.625]

[[timing.port]]
name     = "m_axis_tready"
input_ns = [0.0, 0.5]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The stream and ring budgets hold in shift as well.
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.625]

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the layout"

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.full_q", "u_sequencer.core_idle_q", "u_sequencer.ready_q", "u_ring_node.reset_seen_q",
          "u_ring_node.queue_full_seen_q", "u_ring_node.request_q", "u_ring_node.acknowledge_q"]
reason = "status levels and the transfer's request and acknowledge, each through bsd_sync_2ff"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.reset_sync_first_q"]
modes  = ["func"]
reason = "the core reset pin enters only its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.reset_sync_first_q"]
modes  = ["func"]
reason = "the ring reset pin enters only its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.transfer_data_q", "u_ring_node.transfer_write_q", "u_ring_node.transfer_events_q",
          "u_ring_node.transfer_timesteps_q"]
to     = ["u_ring_node.depth_q", "u_ring_node.reset_seen_q", "u_ring_node.queue_full_seen_q",
          "u_ring_node.core_read_data_q", "u_ring_node.timesteps_q"]
reason = "held by the ring until the acknowledge, read by the core only on the synchronized request"

# The core loads the read data and its performed flag only when it
# raises the acknowledge, and raises none before core_ready, which a core
# reset holds low for the reset and the 128-cycle sweep after it. An
# acknowledge that the ring caught before the reset is captured within
# three ring cycles, so the registers hold still until the capture.
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_read_data_q", "u_ring_node.core_read_done_q"]
to     = ["u_ring_node.readback_q", "u_ring_node.readback_valid_q"]
reason = "held by the core from the acknowledge until the ring's capture, across a core reset too, read by the ring only on the synchronized acknowledge"
