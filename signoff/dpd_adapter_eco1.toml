include = "signoff/dpd_adapter.limits.toml"
design = "eco/eco1/design.json"
patience = 3

# The resynthesized patched RTL is the reference of equivalence.
[files]
synth = "build/eco1/synth/dpd_adapter.v"
def = "build/eco1/flow/final/dpd_adapter.def"
gds = "build/eco1/flow/final/dpd_adapter.gds"

# ECO
# The start is 1.0's final layout, after its own timing ECO and fill, as
# make rebuilds it. Cells, nets and the allowance behind the bounds are
# derived in the ECO's run record.
[frozen]
start = "build/flow/final/dpd_adapter.def"
keep = ["pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]                       # 386 delta cells and 129 repair buffers
figure = "cells_added"
max = 515

[[goal]]                       # 460 nets of the delta and two for each repair buffer
figure = "nets_rerouted"
max = 718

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
