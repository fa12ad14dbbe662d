source flow/session.tcl

read_spef $::env(SPEF)
read_constraints 1 0

# Each group's line of the report gives internal, switching, leakage and
# total power in watts.
proc group_power {text group} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        error "no line for $group in the power report"
    }
    return $total
}

set out [open $::env(POWER_OUT) w]
foreach test $::env(POWER_TESTS) {
    read_vcd -scope $::env(ACTIVITY_SCOPE) [file join $::env(POWER_DIR) $test.vcd]
    with_output_to_variable text { report_power -digits 6 }
    puts $text
    set cells 0.0
    foreach group {Sequential Combinational Clock} {
        set cells [expr {$cells + [group_power $text $group]}]
    }
    puts $out [format "%s %.6e %.6e %.6e" $test $cells [group_power $text Macro] [group_power $text Total]]
}
close $out
