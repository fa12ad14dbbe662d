# Picture of the region that the ECO filled, with the new cells highlighted.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [list asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
        fakeram_256x128 fakeram7_64x28 fakeregfile_128x64] {
    read_lef $platform_dir/lef/$lef.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set xs {}
set ys {}
set in [open $::env(NEW_CELLS)]
while {[gets $in line] >= 0} {
    set name [lindex $line 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "region image: no cell $name in the DEF"
    }
    gui::select Inst $name
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
close $in

# The box of the cells near the sequencer and ring node; far scan buffers
# are left out by taking the middle 90% of the places.
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set cut [expr {[llength $xs] / 20}]
set dbu [$block getDefUnits]
set margin [expr {5 * $dbu}]
set area [list [expr {([lindex $xs $cut] - $margin) / double($dbu)}] [expr {([lindex $ys $cut] - $margin) / double($dbu)}] \
              [expr {([lindex $xs end-$cut] + $margin) / double($dbu)}] [expr {([lindex $ys end-$cut] + $margin) / double($dbu)}]]
puts "region image: area $area um"
save_image -area $area -resolution 0.02 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
