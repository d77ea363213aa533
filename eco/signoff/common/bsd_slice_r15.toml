# =====================================================================
# bsd_slice_r15.toml : release 1.5's frozen layers, crossings and goals
# =====================================================================
# Shared by both grades of release 1.5. The base layers, pins and outline
# are those of release 1.4's final layout, which make metal-eco copies
# before the change.

# Only the wires and vias of M2 to M7 may differ from release 1.4. M1 is
# left out of the layers, because the check counts a via against both
# its layers, and every pin that the change joins needs its own M1 to M2
# via. The cells, and with them their M1, are held by base_layers.
[frozen]
start  = "build/metal_eco/r15/release.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "Pad"]

# ---------------------------------------------------------------- crossings

# The flag's register keeps the name of the spare flop that holds it.
# Its synchronizer on ring_clk is spare_ring_a_flop2 and _flop3.
[[crossing]]
scheme = "synchroniser"
from   = ["spare_g01_flop1"]
reason = "EVENTS.queue_full_seen into STATUS bit 6, through two ring_clk flops of island ring_a"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.transfer_data_q", "u_ring_node.transfer_write_q", "u_ring_node.transfer_events_q"]
to     = ["spare_g01_flop1"]
reason = "the clearing write's address and data, held by the ring until the acknowledge, read by the core only on the synchronized request"

# ---------------------------------------------------------------- goals

# A metal-only change adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
