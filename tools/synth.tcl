# Usage: gatesyn tools/synth.tcl OUT_DIR THREADS RTL_FILES..
set out_dir [lindex $argv 0]
set threads [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# LIBRARIES
# LVT comes first, so that it gives the units and the flops. RVT is read only
# for the clock gate that the RTL instantiates and for the port driver of the
# constraints, and is otherwise barred.
foreach vt {LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]
}
read_liberty -dont_use {*_ASAP7_75t_R} [list \
    $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
unset_dont_use ICGx1_ASAP7_75t_R
read_liberty [list \
    $lib_dir/fakeram_256x128.lib \
    $lib_dir/fakeram7_64x28.lib \
    $lib_dir/fakeregfile_128x64.lib]

# CELL CHOICE
# DFFHQx4 has no scan twin, and the scan flops, latches and set/reset flops
# are left to the scan swap or are not wanted at all.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}

# SLVT is priced well above LVT, to keep it to the paths that need it.
set_layout_estimate -figures {leak_price 0.6}

# DESIGN
read_rtl -top dpd_adapter -blackbox fakeram_256x128 -blackbox fakeram7_64x28 -blackbox fakeregfile_128x64 $rtl_files
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

# Gate register enables with the same cell that the RTL's own clock gates use.
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_sdc -read_dir /opt/signoff constraints/func.sdc

# BUILD
# The stages and hints let the equivalence check follow the clock gating.
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/dpd_adapter.v
write_hints $out_dir/hints
write_netlist $out_dir/dpd_adapter_hier.v

# REPORTS
report_cell_usage > $out_dir/cell_usage.txt
report_results > $out_dir/results.txt
report_checks -group_path_count 20 > $out_dir/timing.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
