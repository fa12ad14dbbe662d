source [file join [file dirname [info script]] session.tcl]
set_routing_layers -signal M2-M7 -clock $clock_layers

# The functional pass repairs everything on the functional constraints with
# scan_en free. The shift pass then reads the shift mode alone and repairs
# only hold, on the scan ports and chains that the functional constraints
# leave untimed. Its buffers sit on scan paths, which the functional mode
# never times.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "func"}]

proc extract_and_time {} {
    extract_for_timing $::stage_dir/eco_$::pass.spef
    read_constraints 1 [expr {$::pass eq "func"}]
}

proc open_items {} {
    set items [dict create hold [hold_items] drc [router_violations]]
    if {$::pass eq "func"} {
        dict set items setup [sta::endpoint_violation_count max]
        dict set items slew [sta::max_slew_violation_count]
        dict set items capacitance [sta::max_capacitance_violation_count]
        dict set items fanout [sta::max_fanout_violation_count]
    }
    return $items
}

# Endpoints whose hold slack is under the ECO's margin
proc hold_items {} {
    set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max [expr {$::eco_hold_margin - 1e-3}]]
    return [llength $paths]
}

# The router's checker runs on the wires as they stand and routes nothing.
proc router_violations {} {
    set file $::stage_dir/check_drc_$::pass.rpt
    drt::check_drc -output_file $file
    set count 0
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $in
    return $count
}

proc write_timing {file} {
    set out [open $file w]
    puts $out [format "setup_wns %.2f" [worst_slack -max]]
    puts $out [format "setup_tns %.2f" [total_negative_slack -max]]
    puts $out [format "hold_wns %.2f" [worst_slack -min]]
    puts $out [format "hold_tns %.2f" [total_negative_slack -min]]
    dict for {item count} [open_items] {
        puts $out "$item $count"
    }
    close $out
}

# Instance, master, place and orientation of every cell, to find what an
# edit changed.
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}

# BEFORE
# Extraction refuses a layout with shorts, so router markers left by the
# routing stage get one more detailed route first.
if {[router_violations] > 0} {
    detailed_route -output_drc $stage_dir/eco_drc_${pass}_0.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    write_db $stage_dir/eco.odb
    write_def $stage_dir/dpd_adapter.def
    set repaired_route 1
} else {
    set repaired_route 0
}
extract_and_time
write_timing $stage_dir/before_$pass.rpt
set items [open_items]
puts "ECO $pass open items before: $items"

# ROUNDS
# A round follows the usual metal ECO: fillers out, incremental global
# route around the repairs, unchanged cells held in place, the wires of
# every net whose pins changed or moved taken off, then detailed routing of
# those nets, fill and the supply connections again.
set rounds 0
set max_rounds 2
while {$rounds < $max_rounds && [tcl::mathop::+ {*}[dict values $items]] > 0} {
    incr rounds
    set before [placement_snapshot]
    remove_fillers
    global_route -start_incremental
    if {$pass eq "func"} {
        repair_design
        repair_timing -setup -setup_margin 2
    }
    repair_timing -hold -hold_margin $eco_hold_margin

    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $touched} {
                lappend touched $net
            }
        }
    }
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO $pass round $rounds: [llength $touched] nets rerouted"
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/eco_drc_${pass}_$rounds.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    filler_placement $fill_masters
    global_connect
    write_db $stage_dir/eco.odb
    write_def $stage_dir/dpd_adapter.def

    extract_and_time
    set last [tcl::mathop::+ {*}[dict values $items]]
    set items [open_items]
    puts "ECO $pass open items after round $rounds: $items"

    # A round that closes nothing is the last: the next would repeat it.
    if {[tcl::mathop::+ {*}[dict values $items]] >= $last} {
        break
    }
}

# AFTER
# Extraction drops the router's patches from the database in memory, so the
# database and the DEF are written before it: at the end of each round, or
# copied from the routing stage when no round was needed.
write_timing $stage_dir/after_$pass.rpt
set out [open $stage_dir/rounds_$pass.rpt w]
puts $out "rounds $rounds"
close $out
if {$rounds == 0 && !$repaired_route} {
    foreach {from to} [list $::env(INPUT_DB) $stage_dir/eco.odb $::env(INPUT_DEF) $stage_dir/dpd_adapter.def] {
        if {[file normalize $from] ne [file normalize $to]} {
            file copy -force $from $to
            # The copy keeps the source's time, older than the stage's
            # stamp, and make would then redo the stage at every call.
            file mtime $to [clock seconds]
        }
    }
}
