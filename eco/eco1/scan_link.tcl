# The new flops join the scan chains of release 1.0. The clk flops are
# shared evenly over the clk chains, four each, and each group is linked in
# after the nearest flop of its chain whose output feeds the next flop's
# scan input directly. The ring_clk flops join the ring_clk chain as one
# group. Groups of even size keep each chain's inversion.

set scan_group_size 4
set ring_chain 16

# CHAINS OF 1.0
# A flop's scan input is traced back through buffers and inverters to the
# flop or the scan_in port that feeds it.
proc scan_source {iterm} {
    set net [$iterm getNet]
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
                return [list port $index]
            }
        }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            error "scan link: scan input [[$iterm getInst] getName]/[$iterm getMTerm] has no source"
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [list flop $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
}

set new_flops {}
foreach inst $eco_cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    }
}
set next_of [dict create]
set first_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || $inst in $new_flops} continue
    set si [$inst findITerm SI]
    lassign [scan_source $si] kind source
    if {$kind eq "port"} {
        dict set first_of $source $inst
    } else {
        dict set next_of $source [list $inst [expr {[$si getNet] eq [[$source findITerm QN] getNet]}]]
    }
}
set chains [dict create]
foreach index [lsort -integer [dict keys $first_of]] {
    set chain {}
    set inst [dict get $first_of $index]
    while 1 {
        lappend chain $inst
        if {![dict exists $next_of $inst]} break
        set inst [lindex [dict get $next_of $inst] 0]
    }
    dict set chains $index $chain
}
puts "SCAN chain lengths before: [lmap index [dict keys $chains] { llength [dict get $chains $index] }]"

# Nearest flop of a chain after which a group can be linked: not the last,
# and feeding the next flop's scan input directly.
proc link_point {chain x y} {
    set best ""
    set best_distance 1e18
    foreach inst [lrange $chain 0 end-1] {
        if {![lindex [dict get $::next_of $inst] 1]} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# A buffer at each end of a link keeps the long scan wire off the
# functional nets of the flops that it joins.
proc link_buffer {name input x y} {
    set output [eco_net ${name}_out]
    set inst [eco_cell $::scan_buffer $name [list A $input Y $output]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output
}

proc link_group {index after group} {
    set next [lindex [dict get $::next_of $after] 0]
    lassign [$after getLocation] x y
    set previous [link_buffer eco1_scan_in_$index [[$after findITerm QN] getNet] $x $y]
    # Nearest neighbour order from the link point
    set left $group
    while {[llength $left]} {
        set best ""
        set best_distance 1e18
        foreach inst $left {
            lassign [$inst getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        [$best findITerm SI] connect $previous
        set previous [[$best findITerm QN] getNet]
        lassign [$best getLocation] x y
        set left [lsearch -all -inline -exact -not $left $best]
    }
    eco_rewire [$next getName] SI [link_buffer eco1_scan_out_$index $previous $x $y]
}

proc group_centre {group} {
    set sx 0
    set sy 0
    foreach inst $group {
        lassign [$inst getLocation] x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
}

# GROUPS
# clk flops in groups of four along rows, each group to the free chain
# whose link point is nearest, closest pairs first.
set clk_flops {}
set ring_flops {}
foreach inst $new_flops {
    if {[string match *dst_data* [$inst getName]]} {
        lappend ring_flops $inst
    } else {
        lappend clk_flops $inst
    }
}
set clk_chains [lsearch -all -inline -not -exact [lsort -integer [dict keys $chains]] $ring_chain]
if {[llength $clk_flops] != $scan_group_size * [llength $clk_chains]} {
    error "scan link: [llength $clk_flops] clk flops do not make $scan_group_size for each of [llength $clk_chains] chains"
}
set ordered [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
}}} $clk_flops]
set groups {}
for {set at 0} {$at < [llength $ordered]} {incr at $scan_group_size} {
    lappend groups [lrange $ordered $at [expr {$at + $scan_group_size - 1}]]
}
set pairs {}
for {set group 0} {$group < [llength $groups]} {incr group} {
    lassign [group_centre [lindex $groups $group]] x y
    foreach index $clk_chains {
        lassign [link_point [dict get $chains $index] $x $y] inst distance
        lappend pairs [list $distance $group $index $inst]
    }
}
set done_groups {}
set done_chains {}
set out [open $stage_dir/scan_links.rpt w]
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance group index inst
    if {$group in $done_groups || $index in $done_chains} continue
    link_group $index $inst [lindex $groups $group]
    lappend done_groups $group
    lappend done_chains $index
    puts $out [format "chain %2d: %d flops after %s, %.1f um away" $index $scan_group_size [$inst getName] [expr {$distance / 1000.0}]]
}
lassign [group_centre $ring_flops] x y
lassign [link_point [dict get $chains $ring_chain] $x $y] inst distance
link_group $ring_chain $inst $ring_flops
puts $out [format "chain %2d: %d flops after %s, %.1f um away" $ring_chain [llength $ring_flops] [$inst getName] [expr {$distance / 1000.0}]]
close $out

set lengths {}
foreach index [lsort -integer [dict keys $chains]] {
    set extra [expr {$index == $ring_chain ? [llength $ring_flops] : $scan_group_size}]
    lappend lengths [expr {[llength [dict get $chains $index]] + $extra}]
}
puts "SCAN chain lengths: $lengths"

# A cell and a net of one name break netlist readers.
foreach inst $eco_cells {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        error "ECO: cell [$inst getName] has the name of a net"
    }
}
