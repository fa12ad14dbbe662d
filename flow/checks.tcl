# TIMING FIGURES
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

# LAYOUT CHECKS
# Placement, router markers, antennas and the supply grid, then the
# project's own lists of macros, supply pins and unrouted nets.
proc write_layout_checks {checks_dir} {
    set block [ord::get_db_block]
    file mkdir $checks_dir
    check_placement -verbose -report_file_name $checks_dir/placement.rpt
    drt::check_drc -output_file $checks_dir/drc.rpt
    check_antennas -report_file $checks_dir/antenna.rpt
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }

    # Macros must lie inside the core, fixed and clear of one another.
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
}

# MODE CHECKS
# Unconstrained endpoints and slack of one mode, with scan_en held as the
# mode's SDC sets it.
proc write_mode_checks {checks_dir mode} {
    file mkdir $checks_dir
    read_constraints 1 0
    check_setup -verbose -unconstrained_endpoints > $checks_dir/unconstrained_$mode.rpt
    write_timing $checks_dir/timing_$mode.rpt
}
