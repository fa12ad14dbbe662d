# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

# LIBRARIES BY CORNER
set slow_libs {}
foreach vt {LVT SLVT} {
    lappend slow_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
set fast_libs {}
foreach vt {LVT SLVT} {
    lappend fast_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_FF_nldm_2*.lib*]]
}
lappend fast_libs $lib_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib $lib_dir/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# RVT serves only the RTL's clock gate and the port driver of the constraints.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL *_ASAP7_75t_R}

# FLOORPLAN
set utilization 0.66
set aspect_ratio 2.0
set core_margin 2.16
set macro_halo 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 15
set capture_gap 4.32
set capture_channel 8.64
set bank_channel 4.32
set west_share 0.17
set east_share 0.11
set hub_share 0.12

# MACRO ROLES
# Band and bank are read from the instance paths. A bank's index k follows
# from its lane l and its place m among the lane's banks: k = l + m * lanes.
set capture_band_pattern {u_capture(\d)}
set threshold_band_pattern {u_threshold(\d)}
set bank_band_pattern {u_bank_b(\d)}
set bank_lane_pattern {g_lane\[(\d+)\]}
set bank_local_pattern {g_bank\[(\d+)\]}
# Lane count, the RTL's default of LANES
set lanes 2

# LAYERS
set signal_layers M1-M7
set clock_layers M4-M7
set power_layers {M8 M9}
set pin_layer_horizontal M6
set pin_layer_vertical M5

# POWER GRID
set rail_width 0.018
# Six cuts of each via stack fit under a strap of this width, which leaves
# landings of 602 nm on M7 and 594 nm on M5 (see the specification's
# floorplan and grid section).
set strap_width 0.68
set strap_pitch 6.48
set strap_offset 1.62
set cut_pitch_stack 0.114

# PLACEMENT
set place_density 0.72
set scan_buffer BUFx4_ASAP7_75t_L
set scan_fanout 24

# SCAN
set core_chains 16
set ring_chains 1
set sync_first_stage {*.stage1*}

# ECO
# Sign-off read the hold slack of an SRAM address input 1 ps worse at the
# fast corner than the flow's own timing did, so the ECO repairs hold up to
# this margin in ps and counts every endpoint below it as open.
set eco_hold_margin 3

# SPEED GRADE
# A speed grade's own settings, named by the grade's make file, follow and
# override those above.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
