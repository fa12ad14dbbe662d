# Logic of release 1.1 added to release 1.0's routed database. Every object
# of 1.0 is found by query from the register and gate names that synthesis
# gives. New cells are named after the patched RTL where equivalence matches
# them (registers and the skip-count gates); the rest carry the eco1 prefix.
# The script only edits the netlist; the layout stage places and routes it.

set eco_block [ord::get_db_block]
set eco_db [ord::get_db]
set eco_cells {}
set eco_rewired {}

# PROCEDURES
proc eco_inst {name} {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the start database"
    }
    return $inst
}

proc eco_pin_net {inst_name pin} {
    set net [[[eco_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: $inst_name/$pin is not connected"
    }
    return $net
}

proc eco_net {name} {
    set net [odb::dbNet_create $::eco_block $name]
    if {$net eq "NULL"} {
        error "ECO: net $name exists already"
    }
    return $net
}

# Creates a cell and connects its pins: a list of pin and net pairs.
proc eco_cell {master name connections} {
    set lib_master [$::eco_db findMaster $master]
    if {$lib_master eq "NULL"} {
        error "ECO: no master $master"
    }
    set inst [odb::dbInst_create $::eco_block $lib_master $name]
    if {$inst eq "NULL"} {
        error "ECO: instance $name exists already"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::eco_cells $inst
    return $inst
}

# Moves one pin of a 1.0 cell to another net, and notes the net it left.
proc eco_rewire {inst_name pin net} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend ::eco_rewired [list $inst_name $pin [$old getName] [$net getName]]
}

# Follows a net back through buffers and inverters to the clock gate or
# register that drives it.
proc eco_source {net} {
    while 1 {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "ECO: net [$net getName] has no driving cell"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Scan enable of the nearest 1.0 register to a point, so that each new flop
# hangs on a nearby leaf of the scan enable tree.
proc eco_scan_enable_near {x y} {
    set best ""
    set best_distance 1e18
    foreach inst $::eco_registers_1_0 {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [[$best findITerm SE] getNet]
}

proc eco_centroid {names} {
    set sx 0
    set sy 0
    foreach name $names {
        lassign [[eco_inst $name] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $names]}] [expr {$sy / [llength $names]}]]
}

set eco_registers_1_0 {}
foreach inst [$eco_block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend eco_registers_1_0 $inst
    }
}

# CELLS
set flop SDFHx1_ASAP7_75t_L
set gate ICGx1_ASAP7_75t_R
set clock_buffer BUFx16f_ASAP7_75t_L

# Gated clock of a group of new flops: one clock gate, as in the RTL, and
# one clock buffer behind it for the whole group. Returns the gated clock
# net of each flop.
proc eco_gated_clock {prefix gate_name clock enable scan_enable flops} {
    set gclk [eco_net $prefix.gclk]
    eco_cell $::gate $gate_name [list CLK $clock ENA $enable SE $scan_enable GCLK $gclk]
    set leaf [eco_net $prefix.clknet]
    eco_cell $::clock_buffer clkbuf_$prefix [list A $gclk Y $leaf]
    return [lrepeat $flops $leaf]
}

# 1.0 SIGNALS
# swap: the enable of the clock gate of cur_lambda, which loads at a swap.
set swap [[[eco_source [eco_pin_net {u_sequencer.cur_lambda[0]$_DFFE_PP_} CLK]] findITerm ENA] getNet]
set seq_clock [[[eco_source [eco_pin_net {u_sequencer.cur_lambda[0]$_DFFE_PP_} CLK]] findITerm CLK] getNet]
# The core reset is the inverted output of the second synchronizer stage.
set core_reset [eco_pin_net {u_core_reset.stage2$_DFF_P_} QN]
set silent_n [list [eco_pin_net {u_sequencer.next_silent[0]$_DFFE_PP_} QN] [eco_pin_net {u_sequencer.next_silent[1]$_DFFE_PP_} QN]]

set hold_gate [eco_source [eco_pin_net {u_ring.u_stat_channel.src_hold[70]$_DFFE_PP_} CLK]]
set hold_enable [[$hold_gate findITerm ENA] getNet]
set hold_clock [[$hold_gate findITerm CLK] getNet]
set data_gate [eco_source [eco_pin_net {u_ring.u_stat_channel.dst_data[70]$_DFFE_PP_} CLK]]
set data_enable [[$data_gate findITerm ENA] getNet]
set data_clock [[$data_gate findITerm CLK] getNet]
# dst_data[70] loads NOR(ring reset, src_hold[70] inverted): the same ring
# reset net serves the new bits.
set data_clear [[[eco_source [eco_pin_net {u_ring.u_stat_channel.dst_data[70]$_DFFE_PP_} D]] findITerm A] getNet]

lassign [eco_centroid {{u_sequencer.next_silent[0]$_DFFE_PP_} {u_sequencer.stat_updates[0]$_DFFE_PP_}}] seq_x seq_y
lassign [eco_centroid {{u_ring.u_stat_channel.src_hold[70]$_DFFE_PP_}}] hold_x hold_y
lassign [eco_centroid {{u_ring.u_stat_channel.dst_data[70]$_DFFE_PP_}}] data_x data_y
lassign [eco_centroid {{u_ring.u_node.resp_data[0]$_DFFE_PP_}}] node_x node_y

# CORE RESET FOR THE NEW LOGIC
set reset [eco_net u_sequencer.eco1_rst]
eco_cell BUFx4_ASAP7_75t_L u_sequencer.eco1_rst_buffer [list A $core_reset Y $reset]

# SKIP COUNTS
# Each band's gate opens at a swap that finds the band silent, or in the
# core reset. Behind it the count adds one, or clears in reset. The carry
# into bit i is kept inverted, as the OR of the inverted outputs below it,
# formed in groups of four so that no path goes through more than three
# ORs. Each bit then takes one XNOR and one NOR.
proc eco_or {name inputs} {
    set masters {2 OR2x2_ASAP7_75t_L 3 OR3x1_ASAP7_75t_L 4 OR4x1_ASAP7_75t_L}
    if {[llength $inputs] < 2} {
        return [lindex $inputs 0]
    }
    set output [eco_net ${name}_out]
    set connections {}
    foreach pin {A B C D} input $inputs {
        if {$input ne ""} {
            lappend connections $pin $input
        }
    }
    eco_cell [dict get $masters [llength $inputs]] $name [concat $connections [list Y $output]]
    return $output
}

set count_q_n {}
for {set band 0} {$band < 2} {incr band} {
    set prefix u_sequencer.eco1_count$band
    set silent [eco_net u_sequencer.eco1_silent$band]
    eco_cell INVx1_ASAP7_75t_L u_sequencer.eco1_silent_inv$band [list A [lindex $silent_n $band] Y $silent]
    set enable [eco_net u_sequencer.u_skip${band}_gate.enable]
    eco_cell AO21x1_ASAP7_75t_L u_sequencer.eco1_skip_enable$band [list A1 $swap A2 $silent B $reset Y $enable]
    set clocks [eco_gated_clock eco1_skip$band u_sequencer.u_skip${band}_gate.u_icg $seq_clock $enable \
        [eco_scan_enable_near $seq_x $seq_y] 16]

    set q_n {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend q_n [eco_net ${prefix}_q_n_$bit]
    }

    # Inverted carries: group ORs, their prefixes, then one OR a bit
    set group_or {}
    for {set group 0} {$group < 3} {incr group} {
        lappend group_or [eco_or ${prefix}_group$group [lrange $q_n [expr {4 * $group}] [expr {4 * $group + 3}]]]
    }
    set below {{}}
    for {set group 1} {$group < 4} {incr group} {
        lappend below [eco_or ${prefix}_below$group [lrange $group_or 0 [expr {$group - 1}]]]
    }
    set carry_n {}
    for {set bit 1} {$bit < 16} {incr bit} {
        set group [expr {$bit / 4}]
        set inside [lrange $q_n [expr {4 * $group}] [expr {$bit - 1}]]
        set partial [eco_or ${prefix}_partial$bit $inside]
        if {$group == 0} {
            lappend carry_n $partial
        } elseif {$partial eq ""} {
            lappend carry_n [lindex $below $group]
        } else {
            lappend carry_n [eco_or ${prefix}_carry$bit [list [lindex $below $group] $partial]]
        }
    }

    for {set bit 0} {$bit < 16} {incr bit} {
        set d [eco_net ${prefix}_d_$bit]
        if {$bit == 0} {
            set value [eco_net ${prefix}_bit0]
            eco_cell INVx1_ASAP7_75t_L ${prefix}_inv0 [list A [lindex $q_n 0] Y $value]
            eco_cell NOR2x1_ASAP7_75t_L ${prefix}_clear0 [list A $reset B $value Y $d]
        } else {
            set same [eco_net ${prefix}_same_$bit]
            eco_cell XNOR2x1_ASAP7_75t_L ${prefix}_xnor$bit [list A [lindex $q_n $bit] B [lindex $carry_n [expr {$bit - 1}]] Y $same]
            eco_cell NOR2x1_ASAP7_75t_L ${prefix}_clear$bit [list A $reset B $same Y $d]
        }
        eco_cell $flop "u_sequencer.skip_count${band}\\\[$bit\\\]\$_DFF_P_" \
            [list CLK [lindex $clocks $bit] D $d QN [lindex $q_n $bit] SE [eco_scan_enable_near $seq_x $seq_y]]
    }
    lappend count_q_n {*}$q_n
}

# HELD STATUS WORD, BITS 102:71
# src_hold takes the counts, true, on the gate of the 1.0 bits.
set hold_clocks [eco_gated_clock eco1_hold u_ring.u_stat_channel.eco1_hold_gate $hold_clock $hold_enable \
    [eco_scan_enable_near $hold_x $hold_y] 32]
set hold_q_n {}
for {set index 0} {$index < 32} {incr index} {
    set bit [expr {71 + $index}]
    set value [eco_net "u_ring.u_stat_channel.eco1_word_$bit"]
    eco_cell INVx1_ASAP7_75t_L u_ring.u_stat_channel.eco1_word_inv$bit [list A [lindex $count_q_n $index] Y $value]
    set q_n [eco_net "u_ring.u_stat_channel.eco1_hold_q_n_$bit"]
    eco_cell $flop "u_ring.u_stat_channel.src_hold\\\[$bit\\\]\$_DFFE_PP_" \
        [list CLK [lindex $hold_clocks $index] D $value QN $q_n SE [eco_scan_enable_near $hold_x $hold_y]]
    lappend hold_q_n $q_n
}

# CAPTURED STATUS WORD, BITS 102:71
set data_reset [eco_net u_ring.u_stat_channel.eco1_ring_rst]
eco_cell BUFx4_ASAP7_75t_L u_ring.u_stat_channel.eco1_ring_rst_buffer [list A $data_clear Y $data_reset]
set data_clocks [eco_gated_clock eco1_data u_ring.u_stat_channel.eco1_data_gate $data_clock $data_enable \
    [eco_scan_enable_near $data_x $data_y] 32]
set data_q_n {}
for {set index 0} {$index < 32} {incr index} {
    set bit [expr {71 + $index}]
    set d [eco_net "u_ring.u_stat_channel.eco1_data_d_$bit"]
    eco_cell NOR2x1_ASAP7_75t_L u_ring.u_stat_channel.eco1_data_clear$bit [list A $data_reset B [lindex $hold_q_n $index] Y $d]
    set q_n [eco_net "u_ring.u_stat_channel.eco1_data_q_n_$bit"]
    eco_cell $flop "u_ring.u_stat_channel.dst_data\\\[$bit\\\]\$_DFFE_PP_" \
        [list CLK [lindex $data_clocks $index] D $d QN $q_n SE [eco_scan_enable_near $data_x $data_y]]
    lappend data_q_n $q_n
}

# READ OF 0x09
# A read of SKIPPED is a reply to a read (resp_write low) in state REPLY
# (exec_state 1) with resp_addr 0x09. 1.0 answers it refused with data zero,
# so the new data is ORed into each resp_data input, and resp_refused is
# cleared.
proc node_q_n {register} {
    return [eco_pin_net "u_ring.u_node.$register\$_DFFE_PP_" QN]
}
set match_a [eco_net u_ring.u_node.eco1_read09_a]
eco_cell AND4x1_ASAP7_75t_L u_ring.u_node.eco1_read09_and_a [list \
    A [node_q_n resp_write] B [node_q_n {exec_state[1]}] C [node_q_n {resp_addr[1]}] D [node_q_n {resp_addr[2]}] Y $match_a]
set match_b [eco_net u_ring.u_node.eco1_read09_b]
eco_cell AND4x1_ASAP7_75t_L u_ring.u_node.eco1_read09_and_b [list \
    A [node_q_n {resp_addr[4]}] B [node_q_n {resp_addr[5]}] C [node_q_n {resp_addr[6]}] D [node_q_n {resp_addr[7]}] Y $match_b]
set match_c [eco_net u_ring.u_node.eco1_read09_c]
eco_cell NOR3x1_ASAP7_75t_L u_ring.u_node.eco1_read09_nor [list \
    A [node_q_n {exec_state[0]}] B [node_q_n {resp_addr[0]}] C [node_q_n {resp_addr[3]}] Y $match_c]
set read09_n [eco_net u_ring.u_node.eco1_read09_n]
eco_cell NAND3x1_ASAP7_75t_L u_ring.u_node.eco1_read09_nand [list A $match_a B $match_b C $match_c Y $read09_n]
set fresh_n [eco_pin_net {u_ring.u_node.stat_fresh$_DFFE_PP_} QN]
set show_n [eco_net u_ring.u_node.eco1_show_n]
eco_cell OR2x4_ASAP7_75t_L u_ring.u_node.eco1_show [list A $read09_n B $fresh_n Y $show_n]

for {set bit 0} {$bit < 32} {incr bit} {
    set register "u_ring.u_node.resp_data\[$bit\]\$_DFFE_PP_"
    set old_d [eco_pin_net $register D]
    set term [eco_net "u_ring.u_node.eco1_skipped_$bit"]
    eco_cell NOR2x1_ASAP7_75t_L u_ring.u_node.eco1_skipped$bit [list A [lindex $data_q_n $bit] B $show_n Y $term]
    set d [eco_net "u_ring.u_node.eco1_resp_data_d_$bit"]
    eco_cell OR2x2_ASAP7_75t_L u_ring.u_node.eco1_resp_data$bit [list A $old_d B $term Y $d]
    eco_rewire $register D $d
}
set refused_d [eco_net u_ring.u_node.eco1_resp_refused_d]
eco_cell AND2x2_ASAP7_75t_L u_ring.u_node.eco1_resp_refused [list A [eco_pin_net {u_ring.u_node.resp_refused$_DFFE_PP_} D] B $read09_n Y $refused_d]
eco_rewire {u_ring.u_node.resp_refused$_DFFE_PP_} D $refused_d

puts "ECO delta: [llength $eco_cells] cells added, [llength $eco_rewired] pins of 1.0 cells rewired"
