# UNCERTAINTY
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical view, so their own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeregfile_128x64}]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {coef_data* coef_valid}]

# CROSSINGS
# The clocks are asynchronous. Every path between them ends on a two-flop
# synchronizer or on a word that the toggle handshake holds stable until the
# far side acknowledges it, so one core period bounds the skew between bits.
# Toggles and held status words towards the ring node
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold means nothing between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Toggles and held control and threshold words towards the core
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold means nothing between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESETS
# rst_n is asynchronous and enters a reset synchronizer in each domain.
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to either clock at its synchronizers.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and enters a reset synchronizer in each domain.
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no hold relation to either clock at its synchronizers.
set_false_path -hold -from [get_ports ring_rst_n]

# BUDGET HELPER
# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# CAPTURE, COEFFICIENT AND RING PORTS
set outside [at_mean_arrival clk]
set capture_inputs [get_ports {cap0_tdata* cap0_tvalid cap1_tdata* cap1_tvalid}]
set_input_delay {*}$outside -max 340 $capture_inputs
set_input_delay {*}$outside -min 0 $capture_inputs
set_output_delay {*}$outside -max 340 [get_ports {cap0_tready cap1_tready}]
set_output_delay {*}$outside -min 0 [get_ports {cap0_tready cap1_tready}]
set_input_delay {*}$outside -max 425 [get_ports coef_ready]
set_input_delay {*}$outside -min 0 [get_ports coef_ready]
set_output_delay {*}$outside -max 425 [get_ports {coef_data* coef_valid}]
set_output_delay {*}$outside -min 0 [get_ports {coef_data* coef_valid}]

set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 5000 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$outside -max 5000 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_data* ring_out_valid}]

# RESET PORTS
# The resets get a zero input delay on their own clock only so that the timer
# starts paths at them; the maximum delays of the reset section bound them.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside 0 [get_ports rst_n]
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside 0 [get_ports ring_rst_n]

# SCAN PORTS
# Chains 0 to 15 shift on clk and chain 16 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5000 [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]

set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[16]}]
