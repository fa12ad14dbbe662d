source [file join [file dirname [info script]] settings.tcl]
set stage_dir $::env(STAGE_DIR)

# READ
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design dpd_adapter
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Each flop is counted at the size of the scan twin that replaces it below.
proc scan_twin {master} {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        return [$::db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    return $master
}

# AREA
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        lappend macros $inst
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne $master} {
        incr flop_count
    }
    set cell_area [expr {$cell_area + [master_area $twin]}]
}

# OUTLINE
# The die is 2:1 and the core lies an even margin inside it. The taps depend
# on the outline, so their estimate and the outline settle in a few rounds.
set tap_master_cell [$db findMaster $tap_master]
set tap_area [master_area $tap_master_cell]
set tap_total 0.0
for {set round 0} {$round < 5} {incr round} {
    set core_needed [expr {($cell_area + $macro_area + $tap_total) / $utilization}]
    set spread [expr {2 * $core_margin * (1 + $aspect_ratio)}]
    set die_height [expr {($spread + sqrt($spread * $spread - 4 * $aspect_ratio * (4 * $core_margin * $core_margin - $core_needed))) / (2 * $aspect_ratio)}]
    # An even number of rows, whichever lands nearer the target.
    set best ""
    foreach rows [list [expr {int(floor(($die_height - 2 * $core_margin) / $row_height / 2.0)) * 2}] [expr {int(ceil(($die_height - 2 * $core_margin) / $row_height / 2.0)) * 2}]] {
        set height [expr {$rows * $row_height}]
        set sites [expr {int(round(($aspect_ratio * ($height + 2 * $core_margin) - 2 * $core_margin) / $site_width))}]
        set miss [expr {abs($sites * $site_width * $height - $core_needed)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $rows $sites]
        }
    }
    lassign $best -> rows sites
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {$sites * $site_width}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    set die_width [expr {$core_width + 2 * $core_margin}]
    # Two endcaps a row, a tap every second tap distance as the rows
    # alternate, and some more endcaps where the macros cut the rows.
    set taps_per_row [expr {2.5 + ceil($core_width / (2.0 * $tap_distance))}]
    set tap_total [expr {$rows * $taps_per_row * $tap_area}]
}
puts "FLOORPLAN standard cells with scan flops: [format %.1f $cell_area] um2 ($flop_count flops counted as SDFH)"
puts "FLOORPLAN macros: [format %.1f $macro_area] um2 in [llength $macros] instances"
puts "FLOORPLAN taps, estimated: [format %.1f $tap_total] um2"
puts "FLOORPLAN core = ([format %.1f $cell_area] + [format %.1f $macro_area] + [format %.1f $tap_total]) / $utilization = [format %.1f $core_needed] um2"
puts "FLOORPLAN core [format %.3f $core_width] x [format %.3f $core_height] um ($rows rows of $sites sites), die [format %.3f $die_width] x [format %.3f $die_height] um, ratio [format %.4f [expr {$die_width / $die_height}]]"

# RELEASED OUTLINE
# A speed grade keeps the abstract of the released block, so its die, core
# and pins come from the released floorplan and not from the area above.
# Only the outline and the pins are read from it, and the rows, macros,
# taps and grid are built from them as the release built them.
if {[info exists ::env(OUTLINE_DEF)]} {
    set in [open $::env(OUTLINE_DEF)]
    set released [read $in]
    close $in
    set released_units [lindex [regexp -inline {UNITS DISTANCE MICRONS (\d+)} $released] 1]
    lassign [lrange [regexp -inline {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $released] 1 end] die_x0 die_y0 die_x1 die_y1
    set row_left 1e12
    set row_bottom 1e12
    set row_top -1e12
    foreach {-> x y} [regexp -all -inline -line {^ROW \S+ \S+ (-?\d+) (-?\d+) } $released] {
        set row_left [expr {min($row_left, $x)}]
        set row_bottom [expr {min($row_bottom, $y)}]
        set row_top [expr {max($row_top, $y)}]
    }
    set die_width [expr {double($die_x1 - $die_x0) / $released_units}]
    set die_height [expr {double($die_y1 - $die_y0) / $released_units}]
    set core_margin [expr {double($row_left - $die_x0) / $released_units}]
    set core_width [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {double($row_top - $row_bottom) / $released_units + $row_height}]
    set rows [expr {int(round($core_height / $row_height))}]
    set sites [expr {int(round($core_width / $site_width))}]
    puts "FLOORPLAN released outline from $::env(OUTLINE_DEF): die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x [format %.3f $core_height] um ($rows rows of $sites sites)"
}
set core_area [expr {$core_width * $core_height}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# MACRO PLACEMENT
# Macros are found by master, and band and bank by the patterns of the
# settings. place_macro puts the pins of each on the M4 tracks.
proc role_index {pattern inst} {
    if {[regexp -nocase $pattern [plain_name $inst] -> index]} {
        return $index
    }
    error "cannot read the index from [plain_name $inst] with $pattern"
}

set captures {}
set thresholds {}
set banks {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    switch $master {
        fakeram_256x128 { lappend captures [list [role_index $capture_band_pattern $inst] $inst] }
        fakeram7_64x28 { lappend thresholds [list [role_index $threshold_band_pattern $inst] $inst] }
        fakeregfile_128x64 {
            set bank [expr {[role_index $bank_lane_pattern $inst] + [role_index $bank_local_pattern $inst] * $lanes}]
            lappend banks [list [role_index $bank_band_pattern $inst] $bank $inst]
        }
        default { error "no place is planned for macro [plain_name $inst] ($master)" }
    }
}
if {[llength $captures] != 2 || [llength $thresholds] != 2 || [llength $banks] != 16} {
    error "expected 2 capture, 2 threshold and 16 bank macros, found [llength $captures], [llength $thresholds], [llength $banks]"
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

set planned {}
proc put_macro {inst x y orient} {
    # Keep inside the core after the snap to the M4 track grid.
    set y [snap_down $y 0.048]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    lappend ::planned [list [plain_name $inst] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Capture SRAMs stand side by side at the west edge, band 0 outermost, both
# with their pins turned east towards the basis generator. The pins of band 0
# reach the logic over band 1 on M5 and above.
set capture_master [$db findMaster fakeram_256x128]
set capture_width [um [$capture_master getWidth]]
set capture_height [um [$capture_master getHeight]]
if {$capture_height + 2 * $macro_halo > $core_height} {
    error "the core ([format %.1f $core_height] um) is too low for the capture SRAMs"
}
set capture_y [expr {$core_bottom + ($core_height - $capture_height) / 2}]
foreach entry $captures {
    lassign $entry band inst
    put_macro $inst [expr {$core_left + $band * ($capture_width + $capture_gap)}] $capture_y MY
}
set capture_right [expr {$core_left + 2 * $capture_width + $capture_gap}]

# Threshold SRAMs sit beside the basis generator, east of the capture pin
# channel, band 0 at the north edge and band 1 at the south edge, pins turned
# east like the capture SRAMs.
set threshold_master [$db findMaster fakeram7_64x28]
set threshold_height [um [$threshold_master getHeight]]
set threshold_x [expr {$capture_right + $capture_channel}]
foreach entry $thresholds {
    lassign $entry band inst
    if {$band == 0} {
        put_macro $inst $threshold_x [expr {$core_top - $threshold_height}] MY
    } else {
        put_macro $inst $threshold_x $core_bottom R180
    }
}

# Bank rows along the north (band 0) and south (band 1) edges. Lane l owns
# the banks k with k mod LANES = l, at local index m = k div LANES. A lane's
# banks stand in back-to-back pairs, each pair centred in an equal slot of the
# lane's column, pins facing the channels between the pairs. The hub and gain
# keep the middle of the lane strip free, under the ring node, where the
# columns leave room for it.
set bank_master [$db findMaster fakeregfile_128x64]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# Pair phase on the M5 tracks
# The router reaches a bank's M4 pins through a V4 on the M5 track that
# crosses the pin, and the via's M4 end then sits within spacing of the
# macro's own M4 supply pins 48 nm inside the edge, unless the pin centre lies
# well clear of every M5 track. The pair's x is therefore chosen on the M5
# grid so that the pin centres of both banks lie as far from a track as one x
# allows.
set m5_grid [$block findTrackGrid [[$db getTech] findLayer M5]]
set m5_offset [um [lindex [$m5_grid getGridX] 0]]
set m5_pitch [expr {[um [lindex [$m5_grid getGridX] 1]] - $m5_offset}]
set pin_centre_sum 0.0
set pin_count 0
foreach mterm [$bank_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [$mterm getBBox]
    set pin_centre_sum [expr {$pin_centre_sum + [um [expr {([$pin xMin] + [$pin xMax]) / 2.0}]]}]
    incr pin_count
}
set pin_centre [expr {$pin_centre_sum / $pin_count}]

proc track_distance {x} {
    set rest [expr {fmod($x - $::m5_offset, $::m5_pitch)}]
    if {$rest < 0} {
        set rest [expr {$rest + $::m5_pitch}]
    }
    return [expr {min($rest, $::m5_pitch - $rest)}]
}

set pair_phase 0.0
set pair_clearance -1.0
set grid_steps [expr {int(round($m5_pitch * $dbu))}]
for {set step 0} {$step < $grid_steps} {incr step} {
    set phase [expr {double($step) / $dbu}]
    set left_pin [expr {$m5_offset + $phase + $pin_centre}]
    set right_pin [expr {$m5_offset + $phase + 2 * $bank_width - $pin_centre}]
    set clearance [expr {min([track_distance $left_pin], [track_distance $right_pin])}]
    if {$clearance > $pair_clearance + 1e-9} {
        set pair_clearance $clearance
        set pair_phase $phase
    }
}
puts "FLOORPLAN bank pairs at [format %.3f $pair_phase] um past an M5 track, pin centres [format %.3f $pair_clearance] um from the nearest track"

set threshold_width [um [$threshold_master getWidth]]
set strip_left [expr {max($core_left + $west_share * $core_width, $threshold_x + $threshold_width + $capture_channel)}]
set strip_right [expr {$core_right - $east_share * $core_width}]
set hub_width [expr {$hub_share * $core_width}]
set lane_banks [expr {(8 + $lanes - 1) / $lanes}]
set lane_pairs [expr {($lane_banks + 1) / 2}]
set pair_room [expr {2 * $bank_width + 2 * $macro_halo + $bank_channel}]
set hub_gap $hub_width
if {($strip_right - $strip_left - $hub_gap) / $lanes / $lane_pairs < $pair_room} {
    set hub_gap 0.0
}
set lane_pitch [expr {($strip_right - $strip_left - $hub_gap) / $lanes}]
set slot [expr {$lane_pitch / $lane_pairs}]
if {$slot < $pair_room} {
    error "the lane strip ([format %.1f [expr {$strip_right - $strip_left}]] um) is too narrow for [expr {$lanes * $lane_pairs}] bank pairs"
}
puts "FLOORPLAN lane columns of [format %.2f $lane_pitch] um, bank pair slots of [format %.2f $slot] um, hub gap [format %.2f $hub_gap] um"
foreach entry $banks {
    lassign $entry band bank inst
    set lane [expr {$bank % $lanes}]
    set local [expr {$bank / $lanes}]
    set column_left [expr {$strip_left + $lane * $lane_pitch + ($lane >= $lanes / 2 ? $hub_gap : 0)}]
    set centre [expr {$column_left + ($local / 2 + 0.5) * $slot}]
    set snapped [expr {$m5_offset + $pair_phase + round(($centre - $bank_width - $m5_offset - $pair_phase) / $m5_pitch) * $m5_pitch}]
    set snapped [expr {round($snapped * $dbu) / double($dbu)}]
    if {$local % 2 == 0} {
        set x $snapped
        set orient [expr {$band == 0 ? "R0" : "MX"}]
    } else {
        set x [expr {$snapped + $bank_width}]
        set orient [expr {$band == 0 ? "MY" : "R180"}]
    }
    set y [expr {$band == 0 ? $core_top - $bank_height : $core_bottom}]
    put_macro $inst $x $y $orient
}

# HALOS
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    odb::dbBox_create $inst $halo $halo $halo $halo
}
foreach entry $planned {
    puts "MACRO [join $entry { }]"
}

# TAPS
# Row pieces too short for a tap are dropped, so no cell can land in one.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

set tap_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_master} {
        incr tap_count
    }
}
set tap_total [expr {$tap_count * $tap_area}]
set start_utilization [expr {($cell_area + $macro_area + $tap_total) / $core_area}]
puts "FLOORPLAN taps placed: $tap_count ([format %.1f $tap_total] um2)"
puts "FLOORPLAN utilization at the start of placement: [format %.2f [expr {100 * $start_utilization}]]%"

# PINS
# Capture ports west, coefficient port east, ring north above the hub, and
# clock, resets and scan south below it.
set hub_centre [expr {$strip_left + ($lanes / 2) * $lane_pitch + $hub_gap / 2}]
set middle_low [expr {$hub_centre - $hub_width / 2}]
set middle_high [expr {$hub_centre + $hub_width / 2}]
set west_ports {}
set east_ports {}
set north_ports {}
set south_ports {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        cap* { lappend west_ports $name }
        coef* { lappend east_ports $name }
        ring* { lappend north_ports $name }
        clk { }
        default { lappend south_ports $name }
    }
}
if {[info exists ::env(OUTLINE_DEF)]} {
    # The released pins, each on its layer and place. The DEF read here
    # holds only the outline and the pins, since the released nets and cells
    # are not this netlist's.
    foreach section {COMPONENTS NETS SPECIALNETS VIAS} {
        regsub "\n$section \\d+ ;.*?\nEND $section" $released {} released
    }
    regsub -all -line {^(ROW|TRACKS|GCELLGRID) .*$} $released {} released
    set outline_file $stage_dir/released_pins.def
    set out [open $outline_file w]
    puts -nonewline $out $released
    close $out
    read_def -floorplan_initialize $outline_file
    set unplaced [lmap port [$block getBTerms] { expr {[$port getFirstPinPlacementStatus] eq "NONE" ? [$port getName] : [continue]} }]
    if {[llength $unplaced]} {
        error "[llength $unplaced] ports have no place in $::env(OUTLINE_DEF), such as [lindex $unplaced 0]"
    }
} else {
    set_io_pin_constraint -pin_names $west_ports -region left:*
    set_io_pin_constraint -pin_names $east_ports -region right:*
    set_io_pin_constraint -pin_names $north_ports -region top:[format %.3f $middle_low]-[format %.3f $middle_high]
    set_io_pin_constraint -pin_names $south_ports -region bottom:[format %.3f $middle_low]-[format %.3f $middle_high]
    place_pin -pin_name clk -layer $pin_layer_vertical -location [list [snap_down $hub_centre 0.048] 0] -force_to_die_boundary
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 5
}

# SCAN SWAP
source [file join [file dirname [info script]] scan_swap.tcl]

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# CHECKPOINT
write_db $stage_dir/floorplan.odb
write_def $stage_dir/dpd_adapter.def
