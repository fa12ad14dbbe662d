include = "signoff/dpd_adapter_1250.limits.toml"
design = "grade/1250/design.json"
patience = 3

# Release 2.1 of the 1.25 GHz grade: release 1.1's RTL with the sequencer
# patch, copied under build/r21/src, laid out at 800 ps in its own build
# folder.
[files]
synth = "build/g1250/flow/synth/dpd_adapter.v"
def = "build/g1250/flow/final/dpd_adapter.def"
gds = "build/g1250/flow/final/dpd_adapter.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "800" }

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
