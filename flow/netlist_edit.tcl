# NETLIST EDIT HELPERS
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Ties and buffers that an edit leaves without a load go, back along the
# buffers to the first cell that still has one.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
        }
        set driver [driver_of $net]
        if {$driver eq ""} return
        set inst [$driver getInst]
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
        set input [$inst findITerm A]
        set upstream [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}
