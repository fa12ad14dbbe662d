# CLOCKS
# The core period in ps is the speed grade's, which its flow and its
# sign-off configuration set in CORE_PERIOD.
create_clock -name clk -period $::env(CORE_PERIOD) [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
# Functional mode holds every scan multiplexer on its data input.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# SCAN PORTS
# The chains carry no functional data, and shift mode times these ports.
set_false_path -from [get_ports {scan_in[*]}]
# The tester reads the chain ends in shift mode only, which times them.
set_false_path -to [get_ports {scan_out[*]}]
