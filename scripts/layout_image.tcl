# Usage: openroad -no_init -exit scripts/layout_image.tcl, with DEF and IMAGE in the environment.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [list asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
        fakeram_256x128 fakeram7_64x28 fakeregfile_128x64] {
    read_lef $platform_dir/lef/$lef.lef
}
read_def $::env(DEF)

# The supply straps cover the cells, so they are left out of the picture.
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
