source [file join [file dirname [info script]] netlist_edit.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    set port [$::block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

# FLOPS BY DOMAIN
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "scan flop [plain_name $inst] is clocked from '$port', not clk or ring_clk"
    }
    dict lappend domains $port [list {*}[centre $inst] $inst]
}

# ORDER
# The flops of a domain are cut into columns and each column into chains of
# equal length, so that every chain keeps to one region. Inside a region the
# chain runs in a serpentine from south to north.
proc chain_sizes {count chains} {
    set sizes {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend sizes [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    }
    return $sizes
}

proc serpentine {flops} {
    if {[llength $flops] < 2} {
        return $flops
    }
    set ys [lsort -integer [lmap flop $flops { lindex $flop 1 }]]
    set bands [expr {max(1, int(sqrt([llength $flops] / 8.0)))}]
    set low [lindex $ys 0]
    set step [expr {max(1, ([lindex $ys end] - $low + 1) / double($bands))}]
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {min($bands - 1, int(([lindex $flop 1] - $low) / $step))}] $flop
    }
    set ordered {}
    for {set band 0} {$band < $bands} {incr band} {
        if {![dict exists $rows $band]} continue
        set members [lsort -integer -index 0 [dict get $rows $band]]
        if {$band % 2} {
            set members [lreverse $members]
        }
        lappend ordered {*}$members
    }
    return $ordered
}

proc cut_chains {flops chains} {
    set columns [expr {int(ceil(sqrt($chains)))}]
    while {$chains % $columns} {
        incr columns -1
    }
    set sizes [chain_sizes [llength $flops] $chains]
    set flops [lsort -integer -index 0 $flops]
    set result {}
    set start 0
    for {set column 0} {$column < $columns} {incr column} {
        set own [lrange $sizes [expr {$column * $chains / $columns}] [expr {($column + 1) * $chains / $columns - 1}]]
        set width [tcl::mathop::+ {*}$own]
        set members [lsort -integer -index 1 [lrange $flops $start [expr {$start + $width - 1}]]]
        set start [expr {$start + $width}]
        set from 0
        foreach size $own {
            lappend result [serpentine [lrange $members $from [expr {$from + $size - 1}]]]
            set from [expr {$from + $size}]
        }
    }
    return $result
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a port. The last flop that is no such stage moves to the end.
proc end_clear {chain} {
    for {set at [expr {[llength $chain] - 1}]} {$at >= 0} {incr at -1} {
        if {![string match $::sync_first_stage [plain_name [lindex $chain $at 2]]]} {
            set last [lindex $chain $at]
            return [concat [lreplace $chain $at $at] [list $last]]
        }
    }
    error "a scan chain holds only synchronizer first stages"
}

set chains [concat [cut_chains [dict get $domains clk] $core_chains] [cut_chains [dict get $domains ring_clk] $ring_chains]]

# STITCH
set lengths {}
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [end_clear [lindex $chains $index]]
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[plain_name $inst]_scan"]
            $output connect $previous
        }
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
        remove_dead_drivers $old
    }
    lappend lengths [llength $chain]
}
puts "SCAN chain lengths: $lengths"

# SCAN ENABLE TREE
# Loads are split by location into groups of at most scan_fanout, each behind
# a buffer at its centre, level by level up to a single buffer at the port.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]]
}

# Buffers that placement has already put on scan_en are taken out first.
proc enable_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set inner [[$inst findITerm Y] getNet]
            lappend sinks {*}[enable_sinks $inner]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $inner
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set enable_net [port_net scan_en]
set buffer_master [$db findMaster $scan_buffer]
set loads {}
foreach iterm [enable_sinks $enable_net] {
    lappend loads [list {*}[centre [$iterm getInst]] $iterm]
}
set level 0
set buffers 0
while {$level == 0 || [llength $loads] > 1} {
    set next {}
    set group_index 0
    foreach group [split_loads $loads $scan_fanout] {
        set name "scan_en_tree_${level}_$group_index"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $enable_net
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list $x $y [$buffer findITerm A]]
        incr group_index
        incr buffers
    }
    set loads $next
    incr level
}
puts "SCAN scan_en tree: $buffers buffers in $level levels"
