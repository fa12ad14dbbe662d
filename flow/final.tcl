source [file join [file dirname [info script]] session.tcl]
set_routing_layers -signal M2-M7 -clock $clock_layers
set views_dir $::env(VIEWS_DIR)

proc write_timing {file} {
    set out [open $file w]
    foreach corner $::corners {
        puts $out [format "setup_wns %s %.2f" $corner [worst_slack -max -scene $corner]]
        puts $out [format "hold_wns %s %.2f" $corner [worst_slack -min -scene $corner]]
    }
    puts $out [format "setup_tns %.2f" [total_negative_slack -max]]
    puts $out [format "hold_tns %.2f" [total_negative_slack -min]]
    puts $out "setup_violations [sta::endpoint_violation_count max]"
    puts $out "hold_violations [sta::endpoint_violation_count min]"
    puts $out "slew_violations [sta::max_slew_violation_count]"
    puts $out "capacitance_violations [sta::max_capacitance_violation_count]"
    puts $out "fanout_violations [sta::max_fanout_violation_count]"
    close $out
}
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

# OTHER MODE
# A mode other than the functional one is checked in a session of its own
# on the final database and parasitics, with its SDC as sign-off reads it.
if {[info exists ::env(CHECK_MODE)]} {
    set mode $::env(CHECK_MODE)
    foreach corner $corners {
        read_spef -corner $corner $stage_dir/dpd_adapter_$corner.spef
    }
    read_constraints 1 0
    check_setup -verbose -unconstrained_endpoints > $checks_dir/unconstrained_$mode.rpt
    write_timing $checks_dir/timing_$mode.rpt
    exit
}

# FILL
# The ECO leaves its own fill in place. Any gap that remains is filled here.
filler_placement $fill_masters
global_connect

# CHECKS
file mkdir $checks_dir
check_placement -verbose -report_file_name $checks_dir/placement.rpt
drt::check_drc -output_file $checks_dir/drc.rpt
check_antennas -report_file $checks_dir/antenna.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Macros must lie inside the core, on the placement grid, fixed and clear of
# one another.
set core [$block getCoreArea]
set out [open $checks_dir/macros.rpt w]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend faults "overlaps [$other getName]"
        }
    }
    puts $out "macro [$inst getName] [expr {[llength $faults] ? "illegal: [join $faults {, }]" : "legal"}]"
}
close $out

# Every supply pin of every instance must be on a supply net.
set out [open $checks_dir/supplies.rpt w]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            puts $out "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
close $out

# Every signal net with a driver and a load must have wires.
set out [open $checks_dir/routing.rpt w]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        puts $out "unrouted [$net getName]"
    }
}
close $out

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
check_setup -verbose -unconstrained_endpoints > $checks_dir/unconstrained_func.rpt
write_timing $checks_dir/timing_func.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $stage_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $stage_dir/hold_paths.rpt
report_clock_figures $stage_dir/clock.rpt
read_constraints 1 1
write_timing $checks_dir/timing_scan_free.rpt
report_design_area > $stage_dir/area.rpt
