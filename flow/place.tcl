source [file join [file dirname [info script]] settings.tcl]
set stage_dir $::env(STAGE_DIR)

# READ
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $::env(FLOORPLAN_DB)
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN STITCH
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# PORT BUFFERS
buffer_ports -inputs -outputs

# LEGALIZE
detailed_placement

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $stage_dir/worst_paths.txt
report_checks -path_delay max -format end -group_path_count 200 -sort_by_slack > $stage_dir/endpoints.txt
report_wns -digits 1 > $stage_dir/summary.txt
report_tns -digits 1 >> $stage_dir/summary.txt
report_design_area >> $stage_dir/summary.txt

# CHECKPOINT
write_db $stage_dir/place.odb
write_def $stage_dir/dpd_adapter.def
