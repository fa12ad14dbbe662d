# Usage: openroad -no_init -exit eco/eco2/picture.tcl, with DEF, USED, NETS and IMAGE in the environment.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [list asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
        fakeram_256x128 fakeram7_64x28 fakeregfile_128x64] {
    read_lef $platform_dir/lef/$lef.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

proc names_in {file} {
    set names {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} { lappend names $line }
    }
    close $in
    return $names
}

# USED CELLS AND CHANGED NETS
# Used spare cells and the nets of the change in two highlight colours; the
# picture's area is the bounding box of the used cells and of every cell on
# those nets, with a margin.
set x0 1e18
set y0 1e18
set x1 -1e18
set y1 -1e18
foreach name [names_in $::env(USED)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "picture: no cell $name" }
    select -type Inst -name $name -highlight 3
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
foreach name [names_in $::env(NETS)] {
    if {[$block findNet $name] eq "NULL"} { error "picture: no net $name" }
    if {[string match clknet_* $name] || [string match scan_en* $name] || [string match spare_g*_lo $name]} continue
    select -type Net -name $name -highlight 1
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
set dbu [$block getDefUnits]
set margin [expr {6 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
               [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
puts "picture: area $area um"
save_image -area $area -resolution 0.02 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(IMAGE)
