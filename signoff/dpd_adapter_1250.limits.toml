kind = "block"
kit = "asap7"
cells = 170000                 # ceiling, twice the planned 85,000 placed cells

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.800           # crossings and asynchronous inputs, one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.port]]
name = "cap*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]                        # SRAM powers for IR analysis, estimates
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x128 = 4.5
macro_mw.fakeram7_64x28 = 0.4

[[goal]]                       # update interval within 1224/L + 32, from the workload run
figure = "update_cycles_over_bound"
value = "bench_update_cycles - (1224 / bench_lanes + 32)"
max = 0

[[goal]]                       # the outline of release 1.1: 264.6 x 132.3 um
figure = "die_area_um2"
max = 35007
