# SPARE STAGE 2: TIES AND CLOCKS ROUTED
# Each group's low tie drives its 29 low inputs, its high tie a net of its
# own, its gate drives its two flops, and the gate's clock joins the nearest leaf net of the clock tree:
# of ring_clk where the ring node's cells lead the group's region, of clk
# elsewhere. Only those nets are routed, incrementally; no timing repair
# runs, since no functional net changes.
source flow/session.tcl
set_routing_layers -signal M2-M7 -clock $clock_layers
set spare_dir [file dirname [info script]]
source $spare_dir/settings.tcl
set um [expr {double($dbu)}]

proc write_timing_summary {file} {
    set out [open $file w]
    puts $out [format "setup_wns %.2f" [worst_slack -max]]
    puts $out [format "setup_tns %.2f" [total_negative_slack -max]]
    puts $out [format "hold_wns %.2f" [worst_slack -min]]
    puts $out [format "hold_tns %.2f" [total_negative_slack -min]]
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

# BEFORE
# The start as this session reads it, on signoff's extraction rules.
extract_for_timing $stage_dir/before.spef
read_constraints 1 1
write_timing_summary $stage_dir/before.rpt
report_checks -path_delay max -group_path_count 5 > $stage_dir/before_setup.rpt
report_checks -path_delay min -group_path_count 5 > $stage_dir/before_hold.rpt
file delete $stage_dir/before.spef

# GROUPS
# The placement stage's groups, by the names of their cells.
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^(${spare_prefix}\\d+)_(\\w+)$" [$inst getName] -> group cell]} {
        dict set groups $group $cell $inst
    }
}
if {[dict size $groups] == 0} {
    error "SPARE: no spare cells in [set ::env(INPUT_DB)]"
}

# CLOCK OF A NET
# Traced up through buffers, inverters and gates to a clock port.
set clock_memo [dict create]
proc clock_of {net} {
    global clock_memo
    set name [$net getName]
    if {[dict exists $clock_memo $name]} { return [dict get $clock_memo $name] }
    set clock ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set clock [$bterm getName] }
    }
    if {$clock eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach input [$inst getITerms] {
                set mterm [$input getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                set pin [$mterm getName]
                if {$pin ni {A CLK}} continue
                set upstream [$input getNet]
                if {$upstream ne "NULL"} { set clock [clock_of $upstream] }
            }
        }
    }
    dict set clock_memo $name $clock
    return $clock
}

# LEAF NETS
# Nets that the tree builder named as leaves, with their pins' places.
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set clock [clock_of $net]
    if {$clock ni {clk ring_clk}} continue
    set places {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { lappend places [list $x $y] }
    }
    lappend leaves [list $net $clock $places]
}
puts "SPARE: [llength $leaves] leaf nets of clk and ring_clk"

# UNIT OF A REGION
# The unit that leads the functional cells whose centres lie within half a
# pitch of the group's centre.
set radius [expr {$spare_pitch / 2.0 * $dbu}]
proc unit_of_name {name} {
    if {[regexp {^(g_lane\\?\[\d+\\?\])\.} $name -> lane]} {
        return [string map {\\ {}} $lane]
    }
    if {[regexp {^([A-Za-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return ""
}
proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set unit_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ${spare_prefix}* $name] || [[$inst getMaster] getName] in $fill_masters} continue
    set unit [unit_of_name $name]
    if {$unit eq ""} continue
    lappend unit_cells [list {*}[centre_of [$inst getBBox]] $unit]
}

# CONNECTIONS
# A leaf net keeps its wires, and the router adds the branch to the new
# gate pin. With the leaf's wires taken off, a third of its segments moved.
global_route -start_incremental
set low_inputs [dict create]
set report [open $stage_dir/connections.txt w]
puts $report "# group unit clock leaf leaf_distance_um low_inputs"
set touched [dict create]
foreach group [lsort [dict keys $groups]] {
    set cells [dict get $groups $group]
    foreach needed {tielo tiehi icg ff0 ff1} {
        if {![dict exists $cells $needed]} { error "SPARE: $group has no $needed" }
    }
    set tie [dict get $cells tielo]
    set gate [dict get $cells icg]
    lassign [[dict get $cells icg] getLocation] gx gy

    # Region and clock
    set x0 1e18
    set y0 1e18
    set x1 -1e18
    set y1 -1e18
    dict for {cell inst} $cells {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    set count [dict create]
    foreach record $unit_cells {
        lassign $record x y unit
        if {hypot($x - $cx, $y - $cy) <= $radius} { dict incr count $unit }
    }
    set unit ""
    set most 0
    foreach {name n} $count {
        if {$n > $most} { set unit $name; set most $n }
    }
    set clock [expr {$unit eq $spare_ring_unit ? "ring_clk" : "clk"}]

    # Nearest leaf of that clock, by its nearest pin
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf net leaf_clock places
        if {$leaf_clock ne $clock} continue
        foreach place $places {
            lassign $place x y
            set distance [expr {abs($x - $gx) + abs($y - $gy)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "SPARE: no leaf net of $clock for $group" }

    # Low tie: every signal input of the group but the clock pins
    set low [odb::dbNet_create $block ${group}_lo]
    [$tie findITerm L] connect $low
    set inputs 0
    dict for {cell inst} $cells {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getName] eq "CLK"} continue
            $iterm connect $low
            incr inputs
        }
    }
    # The high tie's net has no load until a fix takes it. It names the 1
    # for that fix, and keeps the cell in netlist readers that drop cells
    # without connections.
    set high [odb::dbNet_create $block ${group}_hi]
    [[dict get $cells tiehi] findITerm H] connect $high

    # Gate to flops, and the gate's clock on the leaf
    set gclk [odb::dbNet_create $block ${group}_gclk]
    $gclk setSigType CLOCK
    [$gate findITerm GCLK] connect $gclk
    foreach flop {ff0 ff1} {
        [[dict get $cells $flop] findITerm CLK] connect $gclk
    }
    [$gate findITerm CLK] connect $best
    dict set touched [$best getName] $best
    puts $report [format "%s %s %s %s %.2f %d" $group $unit $clock [$best getName] [expr {$best_distance / $um}] $inputs]
}
close $report

puts "SPARE: [dict size $groups] groups connected to [dict size $touched] leaf nets"
global_route -end_incremental
detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
global_connect
write_db $stage_dir/route.odb
write_def $stage_dir/dpd_adapter.def

# AFTER
set out [open $stage_dir/delta.rpt w]
puts $out "groups [dict size $groups]"
puts $out "leaf_nets [dict size $touched]"
puts $out "router_markers [router_markers $stage_dir/check_drc.rpt]"
close $out
extract_for_timing $stage_dir/route.spef
read_constraints 1 1
write_timing_summary $stage_dir/after.rpt
report_checks -path_delay max -group_path_count 5 > $stage_dir/after_setup.rpt
report_checks -path_delay min -group_path_count 5 > $stage_dir/after_hold.rpt
report_clock_figures $stage_dir/clock.rpt
file delete $stage_dir/route.spef
