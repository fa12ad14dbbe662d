include = "signoff/dpd_adapter.limits.toml"
design = "eco/eco2/design.json"
patience = 3

# Release 1.3 adds the ceiling history to 1.1's function. The reference of
# equivalence is assembled as the change was made: 1.0's synthesis for the
# modules that no patch changes, the patched RTL's synthesis with 1.0's
# script for the others (make eco2-reference).
[files]
synth = "build/eco2/reference/dpd_adapter.v"
def = "build/eco2/flow/final/dpd_adapter.def"
gds = "build/eco2/flow/final/dpd_adapter.gds"

# METAL-ONLY CHANGE
# The start is release 1.2's final layout, as make rebuilds it. Only
# connections change: the base layers (the same cells in the same places,
# fill included), placement, pins, pin order and outline are 1.2's, and so
# are the supply wires on M8 and M9 and the vias between them.
[frozen]
start = "build/spare/flow/final/dpd_adapter.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]                       # 44 touched nets (42 routed, 2 removed), and one more net a touched net for the router's reach (1.2's stage moved 176 other nets for 288 touched ones)
figure = "nets_rerouted"
max = 88

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "851" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "851" }

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; functional mode holds scan_en low"

# POWER
[power]
workload = "test=workload"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_ctl_channel.dst_toggle", "u_ring.u_ctl_channel.src_toggle", "u_ring.u_stat_channel.dst_toggle", "u_ring.u_stat_channel.src_toggle", "u_ring.u_thr_channel.dst_toggle", "u_ring.u_thr_channel.src_toggle"]
reason = "request and acknowledge toggles of the three handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset_at_core.stage1"]
modes = ["func"]
reason = "the ring reset port is asynchronous and enters a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset_at_ring.stage1"]
modes = ["func"]
reason = "the core reset port is asynchronous and enters a reset synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_ctl_channel.src_hold", "u_ring.u_thr_channel.src_hold", "u_ring.u_stat_channel.src_hold"]
to = ["u_ring.u_ctl_channel.dst_data", "u_ring.u_thr_channel.dst_data", "u_ring.u_stat_channel.dst_data"]
reason = "each word is held in its source register from the request toggle until the acknowledge returns, and the destination loads it only on the synchronized toggle"
