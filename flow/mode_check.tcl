source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] checks.tcl]

# A mode other than the functional one is checked in a session of its own,
# on the stage's database and parasitics, with its SDC as sign-off reads it.
# Without parasitics nothing is written, so the project check cannot pass.
set spef $::env(SPEF)
if {![file exists $spef]} {
    puts "MODE CHECK no parasitics in $spef, $::env(CHECK_MODE) mode not checked"
    exit
}
foreach corner $corners {
    read_spef -corner $corner $spef
}
write_mode_checks $stage_dir/checks $::env(CHECK_MODE)
