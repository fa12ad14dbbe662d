source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] checks.tcl]
file delete -force $stage_dir/checks $stage_dir/dpd_adapter.spef

# LAYERS
# Signals stay on M2 to M7, since M1 carries the cells' own pins and rails.
# M8 and M9 hold only the supply straps.
set_routing_layers -signal M2-M7 -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25

estimate_parasitics -placement
read_constraints

# GLOBAL ROUTE
# No -allow_congestion: an overflow stops the stage here, and the map in
# congestion.rpt tells where.
global_route -guide_file $stage_dir/route.guide -congestion_iterations 100 \
    -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints
report_worst_slack -max > $stage_dir/global_route_timing.rpt
report_worst_slack -min >> $stage_dir/global_route_timing.rpt
report_tns >> $stage_dir/global_route_timing.rpt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
read_constraints
report_worst_slack -max > $stage_dir/repaired_timing.rpt
report_worst_slack -min >> $stage_dir/repaired_timing.rpt
report_tns >> $stage_dir/repaired_timing.rpt

# FILL
# Fillers and decaps go in before detailed routing, which then routes
# around them.
filler_placement $fill_masters
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so the check is expected
# to find nothing. A violation stops the stage, since the kit has no diode
# cell to repair it with.
set antenna_violations [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations, see $stage_dir/antenna.rpt"
}

write_db $stage_dir/route.odb
write_def $stage_dir/dpd_adapter.def

# CHECKS
# The project check reads these after routing. Extraction refuses a layout
# with shorts, and the timing reports are then left out, so that the check
# fails rather than pass on estimates.
write_layout_checks $stage_dir/checks
if {[catch {extract_for_timing $stage_dir/dpd_adapter.spef} message]} {
    file delete -force $stage_dir/dpd_adapter.spef
    puts "ROUTE no parasitics: $message"
} else {
    write_mode_checks $stage_dir/checks func
}
