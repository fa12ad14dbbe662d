source [file join [file dirname [info script]] settings.tcl]
set stage_dir $::env(STAGE_DIR)
set flow_sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints/func.sdc"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# LIBRARIES
# Both corners are loaded for repair. A timing view is written with its own
# corner alone, typical included, whose libraries follow the slow ones.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set corner_libs [dict create slow $slow_libs fast $fast_libs typical [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

# DATABASE
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# WIRE VALUES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, where it is 19, so clock estimates take M5's values.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# M8 and M9 carry only supply straps, but the kit gives them no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# FILL
# Each threshold needs its own fillers, so that the implant layers of
# neighbouring cells meet.
set fill_masters {}
foreach vt {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
set extraction_rules $platform_dir/rcx_patterns.rules

# PARASITICS
# The timer takes extracted parasitics through a SPEF file, read for each
# corner.
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

# CONSTRAINTS
# The port budgets count from the mean register arrival, so the SDC is read
# again whenever the tree or the parasitics change. scan_en is left free in
# the flow so that shift paths get hold repair as well. The scan ports, which
# the functional mode leaves untimed, get their hold checks back for the same
# reason, so that the chains meet hold by routing. Sign-off holds scan_en by
# case analysis in each mode.
proc read_constraints {{tree_built 1} {scan_free 1}} {
    set ::clock_tree_built $tree_built
    read_sdc $::flow_sdc
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {$scan_free} {
        unset_case_analysis [get_ports scan_en]
        unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
        unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
    }
}

# CLOCK FIGURES
# Latency and slew at every register clock pin, clock gates and SRAMs aside,
# at the worst corner of each.
proc report_clock_figures {file} {
    set out [open $file w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set latencies {}
        set worst_slew 0.0
        foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
            set inst [$pin instance]
            set master [get_property $inst ref_name]
            if {$master in $::macro_masters || [string match ICG* $master]} continue
            lappend latencies [get_property $pin arrival_max_rise]
            set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
        }
        set count [llength $latencies]
        if {!$count} continue
        set sorted [lsort -real $latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
        puts $out [format "clock %s registers %d latency_min %.1f latency_mean %.1f latency_max %.1f spread %.1f slew_max %.1f" \
            $name $count [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] $worst_slew]
    }
    set buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] && [regexp {^(clkbuf|clk_|delaybuf|clkload)} [$inst getName]]} {
            incr buffers
        }
    }
    puts $out "clock_buffers $buffers"
    close $out
}
