source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(SCAN_DEF)
write_verilog $::env(SCAN_VERILOG)
