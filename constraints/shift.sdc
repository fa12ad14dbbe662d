# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
# Shift mode holds every scan multiplexer on its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# FUNCTIONAL PORTS
# While the chains shift, the flops take no data from these inputs, which
# functional mode times.
set_false_path -from [get_ports {cap0_tdata* cap0_tvalid cap1_tdata* cap1_tvalid coef_ready ring_in_data* ring_in_valid}]
# While the chains shift, no receiver takes these outputs, which functional
# mode times.
set_false_path -to [get_ports {cap0_tready cap1_tready coef_data* coef_valid ring_out_data* ring_out_valid}]
