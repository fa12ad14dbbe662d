include = "signoff/dpd_adapter.limits.toml"
design = "relayout/design.json"
patience = 3

# Release 1.4 of the 1.175 GHz line: release 1.3's RTL with the sequencer
# patch, copied under build/r14/src, laid out at 851 ps with 1.0's flow in
# its own build folder.
[files]
synth = "build/r14/flow/synth/dpd_adapter.v"
def = "build/r14/flow/final/dpd_adapter.def"
gds = "build/r14/flow/final/dpd_adapter.gds"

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
