# RELEASE 1.3: CEILING HISTORY ON SPARE CELLS, METAL AND VIAS ALONE
# Release 1.2's routed database takes the two sticky bits of STATUS in its
# spare cells. Only connections change: spare pins leave their ties, some
# 1.2 pins change net, new nets join them. Every object is found by query,
# the spare cells by group and cell name and the 1.2 nets by the register
# pins that drive them. The touched nets lose their wires and are routed
# again, incrementally; no cell is added, moved, resized or removed, and no
# repair runs.
source flow/session.tcl
set_routing_layers -signal M2-M7 -clock $clock_layers
set um [expr {double($dbu)}]

set touched [dict create]
set used [dict create]
set rewired {}

# PROCEDURES
proc inst_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "ECO2: no instance $name in [set ::env(INPUT_DB)]" }
    return $inst
}

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# The net on one pin of a 1.2 cell.
proc pin_net {inst_name pin} {
    set iterm [[inst_named $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO2: $inst_name has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "ECO2: $inst_name/$pin is not connected" }
    return $net
}

# The QN net of a register of 1.2, by its name in the netlist. Names in
# the database may escape their brackets.
set registers [dict create]
foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z_]+_$} $plain -> register]} { dict lappend registers $register $inst }
}
proc register_qn {register} {
    if {![dict exists $::registers $register] || [llength [dict get $::registers $register]] != 1} {
        error "ECO2: no single register named $register"
    }
    return [pin_net [[lindex [dict get $::registers $register] 0] getName] QN]
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "ECO2: net $name exists already" }
    touch $net
    return $net
}

# Moves a pin to another net; the net it leaves is touched too.
proc rewire {inst_name pin net} {
    set iterm [[inst_named $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO2: $inst_name has no pin $pin" }
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} { $iterm disconnect }
    if {$net ne "NULL"} {
        $iterm connect $net
        touch $net
    }
    lappend ::rewired [list $inst_name $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] \
                                             [expr {$net eq "NULL" ? "-" : [$net getName]}]]
}

# Takes a spare cell out of its group's ties: each pair names a pin and its
# new net, and a pin left out stays on its tie.
proc use_spare {cell connections} {
    set inst [inst_named $cell]
    if {![string match spare_g* $cell]} { error "ECO2: $cell is not a spare cell" }
    if {[dict exists $::used $cell]} { error "ECO2: $cell is used twice" }
    dict set ::used $cell [[$inst getMaster] getName]
    foreach {pin net} $connections {
        rewire $cell $pin $net
    }
}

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

# BEFORE
# The start as this session reads it, on signoff's extraction rules.
extract_for_timing $stage_dir/before.spef
read_constraints 1 1
write_timing_summary $stage_dir/before.rpt
file delete $stage_dir/before.spef
set placement_before [dict create]
foreach inst [$block getInsts] {
    dict set placement_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# TERMS OF 1.2
# Registers of the ring node and of the status channel's destination word
# (bits 66 and 67 are the ceiling flags, 79 and 80 bits 8 and 9 of the skip
# counts), and release 1.1's read decode of SKIPPED.
set node u_ring.u_node
set exec0_n    [register_qn "$node.exec_state\[0\]"]
set exec1_n    [register_qn "$node.exec_state\[1\]"]
set write_n    [register_qn "$node.resp_write"]
set fresh_n    [register_qn "$node.stat_fresh"]
foreach bit {0 1 2 3} {
    set addr_n($bit) [register_qn "$node.resp_addr\[$bit\]"]
}
set ceiling_n(0) [register_qn "u_ring.u_stat_channel.dst_data\[66\]"]
set ceiling_n(1) [register_qn "u_ring.u_stat_channel.dst_data\[67\]"]
set skipped_n(8) [register_qn "u_ring.u_stat_channel.dst_data\[79\]"]
set skipped_n(9) [register_qn "u_ring.u_stat_channel.dst_data\[80\]"]
set ring_rst     [register_qn "u_ring_reset.stage2"]
set upper_zero   [pin_net $node.eco1_read09_and_b Y]
set show_n       [pin_net $node.eco1_show Y]
set ring_leaf    [pin_net spare_g66_icg CLK]
if {![string match clknet_leaf_*_ring_clk [$ring_leaf getName]]} {
    error "ECO2: spare_g66_icg is clocked by [$ring_leaf getName], not by an ungated ring_clk leaf"
}

# STATUS READ
# status_read = REPLY state (exec_state 01), a read, and ADDR 0x06; the
# upper address nibble comes from 1.1's decode of SKIPPED.
set addr_12    [new_net eco2_addr_12]
set ready_n    [new_net eco2_ready_n]
set addr_03_n  [new_net eco2_addr_03_n]
set addr_hi_n  [new_net eco2_addr_hi_n]
set read_a     [new_net eco2_read_a]
set read_b     [new_net eco2_read_b]
set read_n     [new_net eco2_status_read_n]
set read       [new_net eco2_status_read]
use_spare spare_g57_nor0  [list A $addr_n(1) B $addr_n(2) Y $addr_12]
use_spare spare_g57_nand0 [list A $exec1_n B $write_n Y $ready_n]
use_spare spare_g57_nand1 [list A $addr_n(0) B $addr_n(3) Y $addr_03_n]
use_spare spare_g57_aoi22 [list A1 $upper_zero A2 $addr_12 Y $addr_hi_n]
use_spare spare_g57_nor1  [list A $ready_n B $addr_03_n Y $read_a]
use_spare spare_g66_nor0  [list A $addr_hi_n B $exec0_n Y $read_b]
use_spare spare_g66_nand0 [list A $read_a B $read_b Y $read_n]
use_spare spare_g57_inv0  [list A $read_n Y $read]

# STATE
# D = !ring_rst & (ceiling & fresh | seen & !status_read), from the flop's
# QN. Both flops move from the group's gate to the gate's own ungated leaf,
# since a gate with its enable tied high passes no edge in the flow's timer.
set high66 [pin_net spare_g66_tiehi H]
foreach bit {0 1} state_oai {spare_g66_oai22 spare_g65_oai22} state_inv {spare_g66_inv0 spare_g66_inv1} {
    set seen_n($bit) [new_net eco2_ceiling_seen_n_$bit]
    set next($bit)   [new_net eco2_ceiling_next_$bit]
    set next_n($bit) [new_net eco2_ceiling_next_n_$bit]
    set d($bit)      [new_net eco2_ceiling_d_$bit]
    use_spare spare_g66_ff$bit [list QN $seen_n($bit) D $d($bit) CLK $ring_leaf]
    use_spare $state_oai [list A1 $fresh_n A2 $ceiling_n($bit) B1 $seen_n($bit) B2 $read Y $next($bit)]
    use_spare $state_inv [list A $next($bit) Y $next_n($bit)]
}
use_spare spare_g66_nor1  [list A $ring_rst B $next_n(0) Y $d(0)]
# An AOI22 with A2 and B2 high is a NOR2.
use_spare spare_g66_aoi22 [list A1 $ring_rst A2 $high66 B1 $next_n(1) B2 $high66 Y $d(1)]

set removed_nets {}

# RESPONSE BITS 9:8
# Release 1.1's last OR of resp_data[8] (9) takes the skip-count term on B.
# An OAI22 forms that term and the sticky bit together and takes the net on
# B; the NOR2 that formed the skip-count term loses its output and stays as
# a base-layer cell.
foreach bit {8 9} state {0 1} oai {spare_g57_oai22 spare_g56_oai22} {
    set or_cell $node.eco1_resp_data$bit
    set old_term [pin_net $or_cell B]
    set old_driver $node.eco1_skipped$bit
    if {[[[inst_named $old_driver] findITerm Y] getNet] ne $old_term || [llength [$old_term getITerms]] != 2} {
        error "ECO2: [$old_term getName] is not $old_driver to $or_cell alone"
    }
    set term [new_net eco2_resp_bit_$bit]
    use_spare $oai [list A1 $skipped_n($bit) A2 $show_n B1 $read_n B2 $seen_n($state) Y $term]
    rewire $or_cell B $term
    rewire $old_driver Y NULL
    lappend removed_nets [$old_term getName]
    dict unset touched [$old_term getName]
    odb::dbNet_destroy $old_term
}

# SCAN
# Both flops join the ring_clk chain where the detour is shortest: the first
# takes the SI net of a chain flop, the second feeds that flop's SI. Two
# more QN stages leave the chain's inversion as it was.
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
            foreach input [[$iterm getInst] getITerms] {
                if {[[$input getMTerm] getName] ni {A CLK}} continue
                set upstream [$input getNet]
                if {$upstream ne "NULL"} { set clock [clock_of $upstream] }
            }
        }
    }
    dict set clock_memo $name $clock
    return $clock
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set first  [centre [inst_named spare_g66_ff0]]
set second [centre [inst_named spare_g66_ff1]]
set best ""
set best_cost 1e18
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_g* $name]} continue
    set clock_pin [[$inst findITerm CLK] getNet]
    if {$clock_pin eq "NULL" || [clock_of $clock_pin] ne "ring_clk"} continue
    set si [[$inst findITerm SI] getNet]
    if {$si eq "NULL"} continue
    set source ""
    foreach iterm [$si getITerms] {
        if {[$iterm isOutputSignal]} { set source [centre [$iterm getInst]] }
    }
    foreach bterm [$si getBTerms] {
        set box [$bterm getBBox]
        set source [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    if {$source eq ""} continue
    set here [centre $inst]
    set cost [expr {[distance $source $first] + [distance $second $here] - [distance $source $here]}]
    if {$cost < $best_cost} {
        set best $name
        set best_cost $cost
    }
}
if {$best eq ""} { error "ECO2: no ring_clk chain flop found" }
set link_in [pin_net $best SI]
set scan_enable [pin_net $best SE]
rewire spare_g66_ff0 SI $link_in
rewire spare_g66_ff1 SI $seen_n(0)
rewire $best SI $seen_n(1)
foreach bit {0 1} {
    rewire spare_g66_ff$bit SE $scan_enable
}
puts [format "ECO2: chain link ahead of %s on %s, detour %.2f um" $best [$link_in getName] [expr {$best_cost / $um}]]

# USED SPARES
set out [open $stage_dir/spares_used.txt w]
puts $out "# spare cells that release 1.3 uses, written by the delta stage"
foreach cell [lsort [dict keys $used]] {
    puts $out $cell
}
close $out

set out [open $stage_dir/rewired.txt w]
puts $out "# cell pin old_net new_net"
foreach record $rewired {
    puts $out [join $record " "]
}
foreach name $removed_nets {
    puts $out "# net removed: $name"
}
puts $out "# scan link: spare_g66_ff0/SI on [$link_in getName], $best/SI on [$seen_n(1) getName]"
close $out

# ROUTING
# Touched nets only: their wires are removed and the router connects them
# again, incrementally, with every cell locked.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lindex [dict get $placement_before $name] end] eq "PLACED"} { $inst setPlacementStatus PLACED }
}
global_connect
write_db $stage_dir/eco.odb
write_def $stage_dir/dpd_adapter.def

# AFTER
set moved 0
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $placement_before [$inst getName]] || $now ne [dict get $placement_before [$inst getName]]} { incr moved }
}
drt::check_drc -output_file $stage_dir/check_drc.rpt
set markers 0
set in [open $stage_dir/check_drc.rpt]
while {[gets $in line] >= 0} {
    if {[string match "violation type:*" $line]} { incr markers }
}
close $in
set out [open $stage_dir/delta.rpt w]
puts $out "spares_used [dict size $used]"
puts $out "pins_rewired [llength $rewired]"
puts $out "nets_touched [dict size $touched]"
puts $out "nets_removed [llength $removed_nets]"
puts $out "cells_changed $moved"
puts $out "router_markers $markers"
close $out
set out [open $stage_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $out $name
}
close $out

extract_for_timing $stage_dir/eco.spef
read_constraints 1 1
write_timing_summary $stage_dir/after.rpt
report_checks -path_delay max -group_path_count 5 > $stage_dir/after_setup.rpt
report_checks -path_delay min -group_path_count 5 > $stage_dir/after_hold.rpt
report_clock_figures $stage_dir/clock.rpt

# New ring paths: into and out of the state flops, into resp_data[9:8]
foreach bit {0 1} {
    report_checks -path_delay max -to [get_pins spare_g66_ff$bit/D] -format full_clock_expanded >> $stage_dir/ring_paths.rpt
    report_checks -path_delay min -to [get_pins spare_g66_ff$bit/D] -format full_clock_expanded >> $stage_dir/ring_paths.rpt
}
report_checks -path_delay min -through [get_pins spare_g66_ff0/QN] -group_path_count 3 -format full_clock_expanded > $stage_dir/ring_paths_from0.rpt
report_checks -path_delay min -through [get_pins spare_g66_ff1/QN] -group_path_count 3 -format full_clock_expanded > $stage_dir/ring_paths_from1.rpt
file delete $stage_dir/eco.spef
