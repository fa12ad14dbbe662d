source [file join [file dirname [info script]] session.tcl]
set_routing_layers -signal M2-M7 -clock $clock_layers
set views_dir $::env(VIEWS_DIR)

source [file join [file dirname [info script]] checks.tcl]
set checks_dir $stage_dir/checks

# TIMING VIEW
# Each corner's Liberty view is written in a session of its own: with
# several corners loaded, the fast view would take the slow clock-to-output.
# The SDC is the hand-off copy without set_driving_cell, since the model
# would count the port's driving cell into every arc.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    read_spef $stage_dir/dpd_adapter_$corner.spef
    set ::clock_tree_built 1
    read_sdc $stage_dir/view.sdc
    write_timing_model -library_name dpd_adapter_$corner -cell_name dpd_adapter $views_dir/dpd_adapter_$corner.lib
    report_clock_figures $stage_dir/clock_$corner.rpt
    write_timing $stage_dir/timing_$corner.rpt
    exit
}

# FILL
# The ECO leaves its own fill in place. Any gap that remains is filled here.
filler_placement $fill_masters
global_connect

# CHECKS
write_layout_checks $checks_dir

# DATABASE
# Written before extraction, which drops the router's patches.
write_db $stage_dir/final.odb
write_def $stage_dir/dpd_adapter.def

# NETLIST
set physical_only [concat $fill_masters $tap_master]
write_verilog -remove_cells $physical_only $stage_dir/dpd_adapter.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $stage_dir/dpd_adapter.lef

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF holds the
# same extraction.
extract_for_timing $stage_dir/dpd_adapter_slow.spef
foreach corner {typical fast} {
    file copy -force $stage_dir/dpd_adapter_slow.spef $stage_dir/dpd_adapter_$corner.spef
}

# CONSTRAINTS
# The hand-off SDC is the functional mode as the layout resolves it (port
# budgets against this tree's mean arrival). The view copy leaves out the
# driving cells.
read_constraints 1 0
write_sdc -no_timestamp $stage_dir/dpd_adapter.sdc
set in [open $stage_dir/dpd_adapter.sdc]
set out [open $stage_dir/view.sdc w]
while {[gets $in line] >= 0} {
    if {![string match set_driving_cell* $line]} {
        puts $out $line
    }
}
close $in
close $out

# TIMING
# Setup and hold at both corners, with scan_en held low as in the
# functional mode, then with it free as the flow repaired it.
write_mode_checks $checks_dir func
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $stage_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $stage_dir/hold_paths.rpt
report_clock_figures $stage_dir/clock.rpt
read_constraints 1 1
write_timing $checks_dir/timing_scan_free.rpt
report_design_area > $stage_dir/area.rpt
