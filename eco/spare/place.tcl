# SPARE STAGE 1: GROUPS PLACED
# On release 1.1's final database: the grid of group points, fillers and
# decaps out of each group's box, and the cells of each group in the box's
# free sites, with every 1.1 cell locked. Fillers and decaps in a box count
# as free, and those under a group's cells come out. Rows, macros, halos and free sites
# are found by query. Nets are left to the routing stage.
source flow/session.tcl
set spare_dir [file dirname [info script]]
source $spare_dir/settings.tcl

set um [expr {double($dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]

# Groups to build: all, or the numbers that SPARE_GROUPS lists (the trial).
set only {}
if {[info exists ::env(SPARE_GROUPS)] && [string trim $::env(SPARE_GROUPS)] ne ""} {
    set only [lmap n $::env(SPARE_GROUPS) { scan $n %d }]
}

# QUERY: core, rows, macros with their halos, fill and other cells
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Row segments by the row's lower edge: {x0 x1 orient site}
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set row_ys [lsort -integer [dict keys $rows_at]]

# Macro outlines grown by their halos
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow {0 0 0 0}
    if {$halo ne "NULL"} {
        set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lappend keepouts [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
                           [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
}
puts "SPARE: core [expr {$core_x0 / $um}] [expr {$core_y0 / $um}] [expr {$core_x1 / $um}] [expr {$core_y1 / $um}], [llength $row_ys] row heights, [llength $keepouts] macros"

# The box of a point at a scale: the rows whose lower edges lie nearest, an
# odd count, and the sites about its x.
proc box_of {px py {scale 1.0}} {
    global row_dbu core_y0 site_dbu core_x0 spare_box_width spare_box_height row_height dbu
    set rows [expr {2 * int(round($spare_box_height * $scale / $row_height / 2.0 - 0.5)) + 1}]
    set half_w [expr {round($spare_box_width * $scale / 2.0 * $dbu)}]
    set centre_row [expr {int(floor(($py - $core_y0) / double($row_dbu)))}]
    set first [expr {$centre_row - $rows / 2}]
    set y0 [expr {$core_y0 + $first * $row_dbu}]
    set y1 [expr {$y0 + $rows * $row_dbu}]
    set x0 [expr {$core_x0 + (($px - $half_w - $core_x0) / $site_dbu) * $site_dbu}]
    set x1 [expr {$x0 + 2 * $half_w}]
    return [list $x0 $y0 $x1 $y1]
}

proc boxes_meet {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# A point serves if it lies in a row segment and clear of every macro and
# halo.
proc point_serves {x y} {
    global keepouts rows_at row_dbu core_y0
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$kx0 <= $x && $x < $kx1 && $ky0 <= $y && $y < $ky1} { return 0 }
    }
    set row_y [expr {$core_y0 + (($y - $core_y0) / $row_dbu) * $row_dbu}]
    if {![dict exists $rows_at $row_y]} { return 0 }
    foreach segment [dict get $rows_at $row_y] {
        lassign $segment sx0 sx1
        if {$sx0 <= $x && $x < $sx1} { return 1 }
    }
    return 0
}

# GRID
proc grid_axis {low high} {
    global spare_pitch spare_edge_margin dbu
    set length [expr {($high - $low) / double($dbu)}]
    set count [expr {max(1, int(ceil(($length - 2 * $spare_edge_margin * $spare_pitch) / $spare_pitch)) + 1)}]
    set margin [expr {($length - ($count - 1) * $spare_pitch) / 2.0}]
    set points {}
    for {set i 0} {$i < $count} {incr i} {
        lappend points [expr {round($low + ($margin + $i * $spare_pitch) * $dbu)}]
    }
    return $points
}
set grid_xs [grid_axis $core_x0 $core_x1]
set grid_ys [grid_axis $core_y0 $core_y1]
puts "SPARE: grid [llength $grid_xs] x [llength $grid_ys] points at [expr {$spare_pitch}] um"

# A point on a macro or halo moves to the nearest point that serves,
# searched on a 0.54 um raster by Manhattan distance.
proc nearest_serving {px py} {
    global core_x0 core_y0 core_x1 core_y1 dbu
    set step [expr {round(0.54 * $dbu)}]
    for {set radius $step} {$radius < 60 * $dbu} {incr radius $step} {
        set best ""
        set best_distance 1e18
        for {set dx -$radius} {$dx <= $radius} {incr dx $step} {
            set rest [expr {$radius - abs($dx)}]
            foreach dy [lsort -unique [list $rest [expr {-$rest}]]] {
                set x [expr {$px + $dx}]
                set y [expr {$py + $dy}]
                if {$x < $core_x0 || $x > $core_x1 || $y < $core_y0 || $y > $core_y1} continue
                if {[point_serves $x $y]} {
                    set distance [expr {abs($dx) + abs($dy)}]
                    if {$distance < $best_distance} {
                        set best [list $x $y]
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best ne ""} { return $best }
    }
    return ""
}

set points {}
set moved_points {}
set index 0
foreach gy $grid_ys {
    foreach gx $grid_xs {
        if {[point_serves $gx $gy]} {
            lappend points [list $index $gx $gy $gx $gy]
        } else {
            lappend moved_points [list $index $gx $gy]
        }
        incr index
    }
}
set min_distance [expr {$spare_min_distance * $dbu}]
set dropped {}
foreach record $moved_points {
    lassign $record index gx gy
    set place [nearest_serving $gx $gy]
    if {$place eq ""} {
        lappend dropped [list $index $gx $gy "no row area within 60 um"]
        continue
    }
    lassign $place x y
    set near ""
    foreach other $points {
        lassign $other other_index ogx ogy ox oy
        if {abs($ox - $x) + abs($oy - $y) < $min_distance} {
            set near $other_index
            break
        }
    }
    if {$near ne ""} {
        lappend dropped [list $index $gx $gy "moved to [expr {$x / $um}] [expr {$y / $um}], within [expr {$spare_min_distance}] um of point $near"]
        continue
    }
    lappend points [list $index $gx $gy $x $y]
}
set points [lsort -integer -index 0 $points]
puts "SPARE: [llength $points] groups, [llength $moved_points] points moved off macros or halos, [llength $dropped] dropped"

# CELLS BY ROW
# Fillers and decaps count as free sites; the box that a group takes loses
# them below.
set groups_wanted {}
set number 0
foreach record $points {
    lassign $record index gx gy x y
    if {[llength $only] == 0 || $number in $only} {
        lappend groups_wanted [list $number $index $gx $gy $x $y]
    }
    incr number
}
set cells_in_row [dict create]
set fill_in_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y [$box yMin]
    if {[[$inst getMaster] getName] in $fill_masters} {
        dict lappend fill_in_row $y [list [$box xMin] [$box xMax] $inst]
    } else {
        dict lappend cells_in_row $y [list [$box xMin] [$box xMax]]
    }
}

# FREE SITES
# The free runs of a box: per row, the parts of the row segments inside the
# box that no cell covers.
proc free_runs {box} {
    global rows_at cells_in_row row_dbu
    lassign $box x0 y0 x1 y1
    set runs {}
    for {set y $y0} {$y < $y1} {incr y $row_dbu} {
        if {![dict exists $rows_at $y]} continue
        foreach segment [dict get $rows_at $y] {
            lassign $segment sx0 sx1 orient site
            set a [expr {max($sx0, $x0)}]
            set b [expr {min($sx1, $x1)}]
            if {$a >= $b} continue
            set taken {}
            if {[dict exists $cells_in_row $y]} {
                foreach cell [dict get $cells_in_row $y] {
                    lassign $cell cx0 cx1
                    if {$cx0 < $b && $a < $cx1} { lappend taken [list $cx0 $cx1] }
                }
            }
            set at $a
            foreach cell [lsort -integer -index 0 $taken] {
                lassign $cell cx0 cx1
                if {$cx0 > $at} { lappend runs [list $y $at $cx0 $orient $sx0] }
                set at [expr {max($at, $cx1)}]
            }
            if {$at < $b} { lappend runs [list $y $at $b $orient $sx0] }
        }
    }
    return $runs
}

# Places of a group's cells in a box, widest first, each at the free sites
# nearest the point, on the row's site grid and in the row's orientation;
# empty if one does not fit.
proc pack {box px py order} {
    global site_dbu row_dbu
    set runs [free_runs $box]
    set places {}
    foreach item $order {
        lassign $item cell width
        set best ""
        set best_cost 1e18
        set best_run -1
        set k 0
        foreach run $runs {
            lassign $run y a b orient sx0
            if {$b - $a >= $width} {
                # Sites count from the row segment's start.
                set want [expr {$px - $width / 2}]
                set x [expr {max($a, min($b - $width, $want))}]
                set x [expr {$sx0 + (($x - $sx0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
                if {$x + $width > $b} { set x [expr {$x - $site_dbu}] }
                if {$x >= $a} {
                    set cost [expr {abs($x + $width / 2 - $px) + abs($y + $row_dbu / 2 - $py)}]
                    if {$cost < $best_cost} {
                        set best [list $cell $x $y $orient $width]
                        set best_cost $cost
                        set best_run $k
                    }
                }
            }
            incr k
        }
        if {$best eq ""} { return {} }
        lappend places $best
        lassign $best cell x y orient width
        lassign [lindex $runs $best_run] ry ra rb rorient rsx0
        set rest {}
        if {$x > $ra} { lappend rest [list $ry $ra $x $rorient $rsx0] }
        if {$x + $width < $rb} { lappend rest [list $ry [expr {$x + $width}] $rb $rorient $rsx0] }
        set runs [lreplace $runs $best_run $best_run {*}$rest]
    }
    return $places
}

# PLACEMENT
# A group takes the smallest box, from the nominal one up to four times its
# size, in which all its cells fit.
set masters [dict create]
foreach {cell master_name} $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "SPARE: no master $master_name"
    }
    dict set masters $cell $master
}
set order [lsort -decreasing -integer -index 1 [lmap {cell master_name} $spare_cells { list $cell [[dict get $masters $cell] getWidth] }]]

set out [open $stage_dir/groups.txt w]
puts $out "# group grid_index grid_x grid_y point_x point_y box_x0 box_y0 box_x1 box_y1 box_scale (um)"
set placed 0
set removed_fill 0
set failed {}
foreach group $groups_wanted {
    lassign $group number index gx gy px py
    set name_of [format "%s%02d" $spare_prefix $number]
    set places {}
    foreach scale {1.0 1.25 1.5 1.75 2.0 2.5 3.0 3.5 4.0} {
        set box [box_of $px $py $scale]
        set places [pack $box $px $py $order]
        if {[llength $places]} break
    }
    if {![llength $places]} {
        lappend failed $name_of
        continue
    }
    # The fillers and decaps under the group's cells come out; the final
    # stage fills what they leave.
    foreach place $places {
        lassign $place cell x y orient width
        if {![dict exists $fill_in_row $y]} continue
        set kept {}
        foreach fill [dict get $fill_in_row $y] {
            lassign $fill fx0 fx1 inst
            if {$fx0 < $x + $width && $x < $fx1} {
                odb::dbInst_destroy $inst
                incr removed_fill
            } else {
                lappend kept $fill
            }
        }
        dict set fill_in_row $y $kept
    }
    foreach place $places {
        lassign $place cell x y orient width
        set inst [odb::dbInst_create $block [dict get $masters $cell] ${name_of}_$cell]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict lappend cells_in_row $y [list $x [expr {$x + $width}]]
        incr placed
    }
    lassign $box bx0 by0 bx1 by1
    puts $out [format "%s %d %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.2f" $name_of $index [expr {$gx / $um}] [expr {$gy / $um}] \
        [expr {$px / $um}] [expr {$py / $um}] [expr {$bx0 / $um}] [expr {$by0 / $um}] [expr {$bx1 / $um}] [expr {$by1 / $um}] $scale]
}
foreach record $dropped {
    lassign $record index gx gy why
    puts $out [format "# dropped grid point %d at %.3f %.3f: %s" $index [expr {$gx / $um}] [expr {$gy / $um}] $why]
}
close $out
if {[llength $failed]} {
    error "SPARE: no free sites for [llength $failed] groups at four times the box: $failed"
}
puts "SPARE: $placed cells placed in [llength $groups_wanted] groups, $removed_fill fillers and decaps taken out"

# LEGALITY
# Every other cell is locked while the placer checks the new cells; a 1.1
# cell that moved fails the stage.
set before [dict create]
set held {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    if {[string match ${spare_prefix}* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
check_placement -verbose
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set moved {}
foreach inst [$block getInsts] {
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $before [$inst getName]]} {
        lappend moved [$inst getName]
    }
}
if {[llength $moved]} {
    error "SPARE: the placer moved [llength $moved] cells: [lrange $moved 0 9]"
}
global_connect
write_db $stage_dir/place.odb
