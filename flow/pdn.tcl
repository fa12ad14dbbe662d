# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, and M9 straps that are also the block's supply pins.
# Each strap reaches every rail that it crosses by a via stack, which lands on
# M3 to M8 on the way. M8 carries no straps of its own: it runs parallel to
# the rails, and a strap there would keep the stacks of the other net off the
# rails beside it (PDN-0178 on every such rail).
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch [list $cut_pitch_stack $cut_pitch_stack]

# MACRO GRID
# The SRAMs have their supply pins on M4, reached from the M9 straps above.
define_pdn_grid -name macros -macro -default -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch [list $cut_pitch_stack $cut_pitch_stack]

pdngen
