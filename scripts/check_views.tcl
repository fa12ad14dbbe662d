source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set out [open $::env(VIEWS_FIGURES) w]

foreach name {VIEWS_SDC VIEWS_INPUTS VIEWS_OUTPUTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "check_views: $name is not set"
        exit 1
    }
}
foreach file [list $::env(VIEWS_SDC)] {
    if {![file readable $file]} {
        puts stderr "check_views: $file is missing"
        exit 1
    }
}

# PORT CONDITIONS
# Two conditions: ideal edges with no external load, where the view's
# tables are read at their first index, and a loaded one at index points of
# the slew axes and between points of the load axis.
set conditions {
    bare   {clock_slew 0  data_slew 0  load 0}
    loaded {clock_slew 20 data_slew 40 load 10}
}

proc port_list {spec} {
    set ports {}
    foreach item $spec {
        if {![regexp {^([^:]+):([^:]+)$} $item -> port clock]} {
            puts stderr "check_views: port entry $item is not PORT:CLOCK"
            exit 1
        }
        lappend ports $port $clock
    }
    return $ports
}
set inputs [port_list $::env(VIEWS_INPUTS)]
set outputs [port_list $::env(VIEWS_OUTPUTS)]

# Writes one figure, or none where no path was found, which the comparison
# counts as a failure.
proc write_figure {condition instance kind port edge path_end value_script} {
    if {$path_end eq ""} {
        puts $::out "figure $::side $::corner $condition $instance $kind $port $edge none -"
        return
    }
    set points [get_property $path_end points]
    set start_arrival [get_property [lindex $points 0] arrival]
    set slack [get_property $path_end slack]
    set period [get_property [get_property $path_end endpoint_clock] period]
    set value [expr $value_script]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    puts $::out [format "figure %s %s %s %s %s %s %s %.3f %s %s start_arrival %.3f" \
        $::side $::corner $condition $instance $kind $port $edge $value $startpoint $endpoint $start_arrival]
}

# Setup and hold at the inputs, clock-to-output at the outputs
proc report_ports {condition instance copy} {
    foreach {port clock} $::inputs {
        set target [get_ports [port_name $port $copy]]
        foreach edge {rise fall} {
            set setup [lindex [find_timing_paths -${edge}_from $target -path_delay max] 0]
            write_figure $condition $instance setup $port $edge $setup {$period - $slack - $start_arrival}
            set hold [lindex [find_timing_paths -${edge}_from $target -path_delay min] 0]
            write_figure $condition $instance hold $port $edge $hold {-$slack - $start_arrival}
        }
    }
    foreach {port clock} $::outputs {
        set target [get_ports [port_name $port $copy]]
        foreach edge {rise fall} {
            set late [lindex [find_timing_paths -${edge}_to $target -path_delay max] 0]
            write_figure $condition $instance output_max $port $edge $late {$period - $slack}
            set early [lindex [find_timing_paths -${edge}_to $target -path_delay min] 0]
            write_figure $condition $instance output_min $port $edge $early {$slack}
        }
    }
}

# A top port is named after the block port with the copy's number before
# the bus index (cap0_tdata[3] of copy 1 is cap0_tdata_1[3]).
proc port_name {port copy} {
    if {$copy eq ""} {
        return $port
    }
    if {[regexp {^([^\[]+)(\[\d+\])$} $port -> base index]} {
        return "${base}_$copy$index"
    }
    return "${port}_$copy"
}

proc set_port_conditions {condition copy} {
    set values [dict get $::conditions $condition]
    foreach {port clock} $::inputs {
        set target [get_ports [port_name $port $copy]]
        set_input_delay 0 -clock $clock $target
        set_input_transition [dict get $values data_slew] $target
    }
    foreach {port clock} $::outputs {
        set target [get_ports [port_name $port $copy]]
        set_output_delay 0 -clock $clock $target
        set_load -pin_load [dict get $values load] $target
    }
    foreach clock [all_clocks] {
        set_input_transition [dict get $values clock_slew] [get_property $clock sources]
    }
}

if {$side eq "view"} {
    # VIEWS AS INTEGRATION LOADS THEM
    foreach file [list $tech_lef $::env(VIEWS_LEF) $::env(VIEWS_LIB) $::env(VIEWS_TOP)] {
        if {![file readable $file]} {
            puts stderr "check_views: $file is missing"
            exit 1
        }
    }
    read_lef $tech_lef
    read_lef $::env(VIEWS_LEF)
    read_liberty $::env(VIEWS_LIB)
    read_verilog $::env(VIEWS_TOP)
    link_design views_top

    # ABSTRACT AS LOADED
    set db_block [ord::get_db_block]
    set master [[ord::get_db] findMaster dpd_adapter]
    puts $out "master [$master getName] [$master getWidth] [$master getHeight] [$master getType]"
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                puts $out [format "pin %s %s %s %s %d %d %d %d" [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
                    [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        puts $out [format "obs %s %d %d %d %d" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach lib_pin [get_lib_pins */dpd_adapter/*] {
        puts $out "libpin [get_name $lib_pin] [get_property $lib_pin direction]"
    }
    set instances [lsort [lmap inst [$db_block getInsts] { expr {[[$inst getMaster] getName] eq "dpd_adapter" ? [$inst getName] : [continue]} }]]
    puts $out "copies [llength $instances]"

    # CLOCKS AND DERATES OF THE HAND-OFF SDC
    # The top takes the clocks and the block's global derates, as a top
    # under the same variation would. The views' clock-to-output arcs carry
    # no derate of their own, while their setup and hold arcs do. Port
    # budgets and the macros' own derates belong to the block alone.
    set sdc [open $::env(VIEWS_SDC)]
    while {[gets $sdc line] >= 0} {
        if {[string match create_clock* $line] || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
            puts $out "sdc $line"
            eval $line
        }
    }
    close $sdc
    set_propagated_clock [all_clocks]
    foreach clock [all_clocks] {
        puts $out [format "clock %s %.3f" [get_name $clock] [get_property $clock period]]
    }

    foreach {condition values} $conditions {
        foreach instance $instances {
            set copy [string range $instance [string length u_block] end]
            set_port_conditions $condition $copy
        }
        foreach instance $instances {
            set copy [string range $instance [string length u_block] end]
            report_ports $condition $instance $copy
        }
    }
} else {
    # BLOCK AT ITS OWN CORNER
    set corner_libs [dict create slow $slow_libs fast $fast_libs typical [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]]
    foreach file [concat [dict get $corner_libs $corner] $macro_libs [list $::env(VIEWS_DB) $::env(VIEWS_SPEF)]] {
        if {![file readable $file]} {
            puts stderr "check_views: $file is missing"
            exit 1
        }
    }
    foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
        read_liberty $lib
    }
    read_db $::env(VIEWS_DB)
    read_spef $::env(VIEWS_SPEF)
    read_sdc $::env(VIEWS_SDC)
    set db_block [ord::get_db_block]
    set core [$db_block getCoreArea]
    puts $out [format "core %d %d %d %d" [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    foreach clock [all_clocks] {
        puts $out [format "clock %s %.3f" [get_name $clock] [get_property $clock period]]
    }

    # TIMING AS THE SDC GIVES IT
    puts $out [format "flow setup_wns %.2f" [worst_slack -max]]
    puts $out [format "flow hold_wns %.2f" [worst_slack -min]]

    # PORT ARCS
    # The views leave clock uncertainty to the top, so it is taken off here.
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    foreach {condition values} $conditions {
        set_port_conditions $condition {}
        report_ports $condition - {}
    }
}

close $out
