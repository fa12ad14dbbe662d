source [file join [file dirname [info script]] session.tcl]
estimate_parasitics -placement
read_constraints 0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# PORT GATES
# A clock gate whose enable comes from an input port is clocked far ahead of
# the port registers, whose mean arrival the port's budget counts from, since
# hundreds of flops hang below it. Where a grade names a faster gate cell,
# every such gate takes it before the tree is built, so that the tree is
# balanced with the new gate delay.
if {[info exists port_gate_master]} {
    set port_gates {}
    foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} continue
        if {[get_property $pin lib_pin_name] ne "ENA" || [get_name [get_property $path startpoint_clock]] ne "clk"} continue
        if {[$inst getName] ni $port_gates} {
            lappend port_gates [$inst getName]
        }
    }
    foreach name $port_gates {
        replace_cell [get_cells $name] $port_gate_master
    }
    puts "CTS port gates on $port_gate_master: [llength $port_gates]"
    foreach name $port_gates {
        puts "CTS port gate $name"
    }
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers, and their 50 ps of input hold would then take
# thousands of buffers. Their clock pins are taken off now and hung on the
# register tree once it stands.
set macro_clock_pins {fakeram_256x128 clk fakeram7_64x28 clk fakeregfile_128x64 {rclk wclk}}
set sram_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_clock_pins $master]} continue
    foreach term [dict get $macro_clock_pins $master] {
        set iterm [$inst findITerm $term]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend sram_clocks [list [$inst getName] $term [$net getName]]
        $iterm disconnect
    }
}
puts "CTS SRAM clock pins taken off: [llength $sram_clocks]"

# TRUNK
# clk enters at the south edge below the hub. The root buffer stands at the
# pin, a trunk buffer at the centre of the core, and one driver for each
# quadrant at the centroid of the quadrant's sinks.
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set centre_x [expr {($core_left + $core_right) / 2}]
set centre_y [expr {($core_bottom + $core_top) / 2}]

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set root_x [expr {min(max($port_x, $core_left + 1.0), $core_right - 2.0)}]
set root_y [expr {min(max($port_y, $core_bottom + 0.5), $core_top - 1.0)}]

set root_buffer BUFx12f_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L
set sinks {0 {} 1 {} 2 {} 3 {}}
set sums {0 {0 0 0} 1 {0 0 0} 2 {0 0 0} 3 {0 0 0}}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [um $x]
    set y [um $y]
    set quadrant [expr {($x >= $centre_x ? 1 : 0) + ($y >= $centre_y ? 2 : 0)}]
    dict lappend sinks $quadrant [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lassign [dict get $sums $quadrant] count sum_x sum_y
    dict set sums $quadrant [list [expr {$count + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

set root [insert_buffer -net [$clock_net getName] -buffer_cell $root_buffer -location [list $root_x $root_y] \
    -buffer_name clk_root -net_name clk_root]
set root_net [[[$block findInst [get_full_name $root]] findITerm Y] getNet]
set quadrant_nets {}
dict for {quadrant pins} $sinks {
    if {![llength $pins]} continue
    lassign [dict get $sums $quadrant] count sum_x sum_y
    set location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set driver [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins $pins] -location $location \
        -buffer_name clk_quadrant$quadrant -net_name clk_quadrant$quadrant]
    set net [[[$block findInst [get_full_name $driver]] findITerm Y] getNet]
    lappend quadrant_nets [$net getName]
    puts "CTS quadrant $quadrant: $count sinks, driver at [format {%.1f %.1f} {*}$location]"
}
set quadrant_inputs [lmap iterm [$root_net getITerms] { expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/A" : [continue]} }]
insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins $quadrant_inputs] -location [list $centre_x $centre_y] \
    -buffer_name clk_trunk -net_name clk_trunk
foreach name [concat clk_root clk_trunk [lmap quadrant {0 1 2 3} { string cat clk_quadrant $quadrant }]] {
    foreach inst [get_cells -quiet ${name}*] {
        set_dont_touch $inst
    }
}

# TREES
# The builder runs over the whole clock from the trunk down, so that the
# branches behind the clock gates are balanced against the free ones. With
# -clk_nets it would build each net alone and leave the gated branches
# unbalanced. The trunk cells are dont_touch and stay where they are.
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 -balance_levels
report_cts -out_file $stage_dir/cts_builder.rpt

# SMALL CLOCKS
# A clock with a handful of registers can be left with no tree at all, which
# sign-off fails. Such a clock gets one buffer at its port.
foreach port {clk ring_clk} {
    set net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set buffered [expr {[llength $loads] > 0}]
    foreach iterm $loads {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 0
        }
    }
    if {!$buffered} {
        insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name ${port}_port -net_name ${port}_port
        puts "CTS $port had no tree: one buffer put at its port"
    }
}

# SRAM CLOCKS BACK ON THE TREE
# Each SRAM hangs on the tree of the net that clocked it before (a clock
# gate's output for most), through a buffer of its own at its clock pins,
# which load it with 25 fF each. The buffer is fed from a net of that tree,
# chosen so that the SRAM clock arrives about 60 ps ahead of the mean
# register arrival: the SRAM inputs then meet their 50 ps of hold with
# little padding, and the read data gains the same time. Nets behind a gate
# other than the tree's buffers are never taken, so the SRAM keeps its own
# gating.
set macro_clock_advance 60.0
set macro_buffer BUFx12f_ASAP7_75t_L
set macro_buffer_delay 30.0
set macro_wire_delay 0.2
set macro_search_radius 50.0
set leaf_penalty 15.0

proc mean_register_latency {clock} {
    set latencies {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {$master in $::macro_masters || [string match ICG* $master]} continue
        lappend latencies [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# Nets of the tree below a net, through buffers only.
proc tree_nets {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
            set next [[[$iterm getInst] findITerm Y] getNet]
            if {$next ne "NULL" && $next ni $found} {
                lappend found $next
                lappend queue $next
            }
        }
    }
    return $found
}

# The trunk, from the clock port to the quadrant drivers, is left out: a
# load there would delay the whole clock.
set trunk_nets {}
foreach quadrant_net $quadrant_nets {
    set net [[[[net_driver [$block findNet $quadrant_net]] getInst] findITerm A] getNet]
    while {$net ne "NULL" && $net ni $trunk_nets} {
        lappend trunk_nets $net
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

estimate_parasitics -placement
read_constraints 1
set target [expr {[mean_register_latency clk] - $macro_clock_advance}]
puts "CTS SRAM clock target arrival [format %.1f $target] ps"

# Candidates are the nets that a tree buffer drives, taken before any SRAM
# buffer goes in, with their arrival and whether registers hang on them.
set candidates {}
foreach net_name [lsort -unique [lmap entry $sram_clocks { lindex $entry 2 }]] {
    set nets {}
    foreach net [tree_nets [$block findNet $net_name]] {
        if {$net in $trunk_nets} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
                set leaf 1
            }
        }
        lassign [$driver getAvgXY] found x y
        set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
        lappend nets [list $net [um $x] [um $y] $arrival $leaf]
    }
    if {![llength $nets]} {
        error "the tree of $net_name has no buffered net to feed an SRAM from"
    }
    dict set candidates $net_name $nets
}

proc choose_feed {options pin_x pin_y delay} {
    set best ""
    set best_cost 1e30
    foreach option $options {
        lassign $option net x y arrival leaf
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set planned [expr {$arrival + $delay + $::macro_wire_delay * $distance}]
        set cost [expr {abs($planned - $::target) + 0.2 * $distance + $leaf * $::leaf_penalty \
            + ($distance > $::macro_search_radius ? 10 * $distance : 0.0)}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

set groups {}
foreach entry $sram_clocks {
    lassign $entry inst_name term net_name
    dict lappend groups [list $inst_name $net_name] $term
}
set feeds {}
dict for {key terms} $groups {
    lassign $key inst_name net_name
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm [lindex $terms 0]] getAvgXY] found pin_x pin_y
    set pin_x [um $pin_x]
    set pin_y [um $pin_y]
    set net [choose_feed [dict get $candidates $net_name] $pin_x $pin_y $macro_buffer_delay]
    foreach term $terms {
        [$inst findITerm $term] connect $net
    }
    set side [expr {[$inst getOrient] in {R0 MX} ? -1.5 : 1.5}]
    set buffer [insert_buffer -buffer_cell $macro_buffer -load_pins [lmap term $terms { get_pins $inst_name/$term }] \
        -location [list [expr {$pin_x + $side}] $pin_y] -buffer_name sram_clock -net_name sram_clock]
    dict set feeds $inst_name [list [get_full_name $buffer] $net_name [lindex $terms 0] $pin_x $pin_y]
}

# The buffer's delay depends on its wire and on the feeding net, so each
# SRAM that misses its target by more than 10 ps is fed again from the net
# that the measured delay points to.
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set moved 0
    dict for {inst_name feed} $feeds {
        lassign $feed buffer_name net_name term pin_x pin_y
        set actual [get_property [get_pins $inst_name/$term] arrival_max_rise]
        if {abs($actual - $target) <= 10.0} continue
        set input [[$block findInst $buffer_name] findITerm A]
        set feeding [get_property [get_pins [[[net_driver [$input getNet]] getInst] getName]/Y] arrival_max_rise]
        set net [choose_feed [dict get $candidates $net_name] $pin_x $pin_y [expr {$actual - $feeding}]]
        if {$net eq [$input getNet]} continue
        $input disconnect
        $input connect $net
        incr moved
    }
    puts "CTS SRAM feed round $round: $moved moved"
}

estimate_parasitics -placement
read_constraints 1
set mean [mean_register_latency clk]
dict for {inst_name feed} $feeds {
    lassign $feed buffer_name net_name term
    set net [[[$block findInst $buffer_name] findITerm A] getNet]
    set_dont_touch [get_cells $buffer_name]
    set arrival [get_property [get_pins $inst_name/$term] arrival_max_rise]
    puts [format "CTS SRAM %s fed from %s, clock at %.1f ps, %.1f ps ahead of the register mean" \
        $inst_name [$net getName] $arrival [expr {$mean - $arrival}]]
}

# REPAIR
# Setup is repaired at the slow corner and hold at both, with both corners
# loaded. The SDC is read again first, since port budgets follow the tree.
estimate_parasitics -placement
read_constraints 1
report_clock_figures $stage_dir/clock_tree.rpt
report_worst_slack -max > $stage_dir/tree_timing.rpt
report_worst_slack -min >> $stage_dir/tree_timing.rpt
report_tns >> $stage_dir/tree_timing.rpt
report_checks -path_delay min -group_path_count 2000 -endpoint_path_count 1 -format end -slack_max 0 > $stage_dir/tree_hold.rpt
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
read_constraints 1
report_clock_figures $stage_dir/clock.rpt
report_cts -out_file $stage_dir/cts.rpt
report_worst_slack -max > $stage_dir/timing.rpt
report_worst_slack -min >> $stage_dir/timing.rpt
report_tns >> $stage_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stage_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $stage_dir/hold_paths.rpt
report_design_area > $stage_dir/area.rpt

write_db $stage_dir/cts.odb
write_def $stage_dir/dpd_adapter.def
