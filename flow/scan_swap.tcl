source [file join [file dirname [info script]] netlist_edit.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOPS
# Each flop becomes the scan flop of its size and threshold. SDFH has only QN,
# as DFFHQN does, so the flop keeps its D, CLK and QN nets. SE joins scan_en
# and SI waits for the chains.
set swapped 0
set others {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            lappend others "[$inst getName] ($master)"
        }
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $term] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $others]} {
    error "flops with no scan twin: [lrange $others 0 9]"
}

# CLOCK GATES
# The gates that synthesis inferred have their test enable tied off. They
# open on scan_en like the gates of the RTL.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    remove_dead_drivers $net
    incr opened
}
puts "SCAN swapped $swapped flops to SDFH, opened $opened inferred clock gates on scan_en"
