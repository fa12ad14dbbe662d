include = "signoff/dpd_adapter.limits.toml"
design = "eco/eco1/design.json"
patience = 3

# The build folder of the spare stages; the two-group trial gives its own
# with -D spare_dir=build/spare_trial.
[vars]
spare_dir = "build/spare"

# Release 1.2 has release 1.1's function: the resynthesized patched RTL is
# the reference of equivalence.
[files]
synth = "build/eco1/synth/dpd_adapter.v"
def = "$spare_dir/flow/final/dpd_adapter.def"
gds = "$spare_dir/flow/final/dpd_adapter.gds"

# SPARE CELLS
# The start is release 1.1's final layout, as make rebuilds it. The spare
# groups (cells spare_g*) are the only cells added; every 1.1 cell keeps its
# master, place and orientation. Each group's gate takes its clock from a
# leaf net of the tree, so the clock tree is not kept; the leaf nets are
# listed in the run record. Fillers and decaps are left out of the figures.
[frozen]
start = "build/eco1/flow/final/dpd_adapter.def"
keep = ["netlist", "pins", "pin_order", "outline", "placement"]
except = ["spare_g*"]
reason = "the spare groups are cells that release 1.1 does not have; their ties, gate outputs and clock pins are their only connections"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]                       # 72 groups of 15 cells
figure = "cells_added"
min = 1080
max = 1080

[[goal]]                       # 216 tie and gate nets, 72 leaf nets, three a group for the router's reach to the new pins
figure = "nets_rerouted"
max = 504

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
