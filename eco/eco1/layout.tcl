# ECO 1 on release 1.0's final database: the delta, its placement in free
# sites, scan links, routing of the touched nets, and hold and setup repair
# on the new and rewired paths only.
source flow/session.tcl
set_routing_layers -signal M2-M7 -clock $clock_layers
set eco_dir [file dirname [info script]]

proc write_timing_summary {file} {
    set out [open $file w]
    puts $out [format "setup_wns %.2f" [worst_slack -max]]
    puts $out [format "setup_tns %.2f" [total_negative_slack -max]]
    puts $out [format "hold_wns %.2f" [worst_slack -min]]
    puts $out [format "hold_tns %.2f" [total_negative_slack -min]]
    puts $out "hold_below_margin [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max [expr {$::eco_hold_margin - 1e-3}]]]"
    puts $out "setup_violations [sta::endpoint_violation_count max]"
    puts $out "slew_violations [sta::max_slew_violation_count]"
    puts $out "capacitance_violations [sta::max_capacitance_violation_count]"
    close $out
}

proc router_markers {file} {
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

# Instance, master, place and orientation of every cell.
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}

# 1.0 cells whose master, place or orientation differs from the start
proc moved_cells {start where} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} continue
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$now ne [dict get $start $name]} {
            lappend moved $name
        }
    }
    puts "ECO: [llength $moved] 1.0 cells changed $where: [lrange $moved 0 9]"
    return $moved
}

# BEFORE
# Timing of 1.0 as this session reads it, on signoff's extraction rules.
extract_for_timing $stage_dir/before.spef
read_constraints 1 1
write_timing_summary $stage_dir/before.rpt
report_checks -path_delay max -group_path_count 5 > $stage_dir/before_setup.rpt
report_checks -path_delay min -group_path_count 5 > $stage_dir/before_hold.rpt
set start [placement_snapshot]
set start_nets [llength [$block getNets]]

# DELTA
# Fillers and decaps leave, so that the new cells find free sites; the final
# stage fills again.
remove_fillers
global_route -start_incremental
source $eco_dir/delta.tcl

# PLACEMENT
# Each new cell starts at the mean place of the cells that it connects to,
# nets of more than 40 pins aside, and is then legalized with every 1.0 cell
# locked, so that only new cells take sites.
set movable [dict create]
foreach inst $eco_cells {
    dict set movable [$inst getName] $inst
}
proc anchor_of {name} {
    foreach {pattern anchor} [list u_sequencer.* [list $::seq_x $::seq_y] *.u_stat_channel.*hold* [list $::hold_x $::hold_y] \
                                  *eco1_hold* [list $::hold_x $::hold_y] *.u_stat_channel.* [list $::data_x $::data_y] \
                                  *eco1_data* [list $::data_x $::data_y] *eco1_skip* [list $::seq_x $::seq_y]] {
        if {[string match $pattern $name]} {
            return $anchor
        }
    }
    return [list $::node_x $::node_y]
}
set where [dict create]
dict for {name inst} $movable {
    dict set where $name [anchor_of $name]
}
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    dict for {name inst} $movable {
        set sx 0.0
        set sy 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set other_name [$other_inst getName]
                if {[dict exists $where $other_name]} {
                    lassign [dict get $where $other_name] x y
                } else {
                    lassign [$other_inst getLocation] x y
                }
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                incr count
            }
        }
        if {$count} {
            dict set next $name [list [expr {($sx / $count + [lindex [anchor_of $name] 0]) / 2}] [expr {($sy / $count + [lindex [anchor_of $name] 1]) / 2}]]
        } else {
            dict set next $name [dict get $where $name]
        }
    }
    set where $next
}
dict for {name inst} $movable {
    lassign [dict get $where $name] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# SCAN
# The links go by these first places; their buffers join the legalization.
source $eco_dir/scan_link.tcl
foreach inst $eco_cells {
    dict set movable [$inst getName] $inst
}

set held {}
foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
moved_cells $start "by placement"

# CLOCK GATES
# Each new gate takes the clock leaf of the nearest 1.0 gate on the same
# tree. The tree builder balanced those gates' leaves for gated groups of
# flops like the new ones, so the new flops see 1.0's insertion delay. A tree
# is named by its leaves' suffix (clk_quadrant..., ring_clk).
proc tree_of {net} {
    if {[regexp {^clknet_leaf_\d+_(clk_quadrant\d+|ring_clk)$} [$net getName] -> tree]} {
        return $tree
    }
    return ""
}
set gates_1_0 {}
foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [tree_of $net] eq ""} continue
    lappend gates_1_0 [list $net [tree_of $net] {*}[$inst getLocation]]
}
foreach inst $eco_cells {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set tree [tree_of [$clock_pin getNet]]
    if {$tree eq ""} {
        error "ECO: clock gate [$inst getName] is not on a leaf of a clock tree"
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach gate $gates_1_0 {
        lassign $gate net gate_tree gx gy
        if {$gate_tree ne $tree} continue
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $clock_pin disconnect
    $clock_pin connect $best
}

# ROUTING
# Wires of every net that gained, lost or moved a pin are taken off and
# routed again, with the new nets.
proc touched_nets {start} {
    set touched [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        set changed [expr {![dict exists $start $name] || [dict get $start $name] ne $now}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {$changed} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach record $::eco_rewired {
        lassign $record inst_name pin old new
        foreach name [list $old $new] {
            set net [$::block findNet $name]
            if {$net ne "NULL"} {
                dict set touched $name $net
            }
        }
    }
    return [dict values $touched]
}
set touched [touched_nets $start]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [llength $touched] nets routed again"
global_route -end_incremental
moved_cells $start "by global routing"
detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
global_connect
write_db $stage_dir/routed.odb
write_def $stage_dir/dpd_adapter.def

# REPAIR
# Every 1.0 cell and every net that the ECO did not touch is held, so that
# repair can only size and buffer the new and rewired paths.
extract_for_timing $stage_dir/routed.spef
read_constraints 1 1
write_timing_summary $stage_dir/routed.rpt
report_checks -path_delay max -group_path_count 5 > $stage_dir/routed_setup.rpt
report_checks -path_delay min -group_path_count 5 > $stage_dir/routed_hold.rpt

set touched_names [lmap net $touched { $net getName }]
set kept_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && ![dict exists $movable [$inst getName]]} {
        lappend kept_insts [$inst getName]
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getName] ni $touched_names && ![string match *eco1* [$net getName]]} {
        lappend kept_nets [$net getName]
    }
}

set rounds 0
while {$rounds < 2} {
    set open [expr {[sta::endpoint_violation_count max] + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                    + [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max [expr {$::eco_hold_margin - 1e-3}]]]}]
    if {$open == 0} break
    incr rounds
    set before [placement_snapshot]
    # The repair legalizes its own buffers, so the 1.0 cells are locked from
    # here to the end of placement, not only held by dont-touch.
    set held {}
    foreach name $kept_insts {
        set inst [$block findInst $name]
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    foreach name $kept_nets { [$block findNet $name] setDoNotTouch 1 }
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 2
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach name $kept_insts { [$block findInst $name] setDoNotTouch 0 }
    foreach name $kept_nets { [$block findNet $name] setDoNotTouch 0 }
    moved_cells $start "by placement of the repair"
    set repaired [touched_nets $before]
    foreach net $repaired {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO repair round $rounds: [llength $repaired] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/repair_drc_$rounds.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    global_connect
    write_db $stage_dir/routed.odb
    write_def $stage_dir/dpd_adapter.def
    extract_for_timing $stage_dir/routed.spef
    read_constraints 1 1
}

# AFTER
write_timing_summary $stage_dir/after.rpt
report_checks -path_delay max -group_path_count 5 > $stage_dir/after_setup.rpt
report_checks -path_delay min -group_path_count 5 > $stage_dir/after_hold.rpt
set out [open $stage_dir/delta.rpt w]
set added 0
set moved 0
set removed 0
set now [placement_snapshot]
dict for {name record} $start {
    if {![dict exists $now $name]} {
        incr removed
    } elseif {[lrange [dict get $now $name] 1 end] ne [lrange $record 1 end]} {
        incr moved
    }
}
dict for {name record} $now {
    if {![dict exists $start $name] && [lindex $record 0] ni $fill_masters} {
        incr added
    }
}
puts $out "cells_added $added"
puts $out "cells_moved_or_resized $moved"
puts $out "cells_removed_fill_included $removed"
puts $out "repair_rounds $rounds"
puts $out "router_markers [router_markers $stage_dir/check_drc.rpt]"
foreach record $eco_rewired {
    puts $out "rewired [join $record { }]"
}
close $out
set new_out [open $stage_dir/new_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] && [[$inst getMaster] getName] ni $fill_masters} {
        puts $new_out "$name [[$inst getMaster] getName] [$inst getLocation]"
    }
}
close $new_out

# The database and DEF were written before the last extraction, which drops
# the router's patches in memory.
file copy -force $stage_dir/routed.odb $stage_dir/eco.odb
