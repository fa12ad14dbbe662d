# FLOORPLAN
# The outline is the release's. The grade's cells may fill the core to this
# share at the start of placement.
set utilization_max 0.67

# CLOCK TREE
# Clock gates whose enables come from input ports take the SLVT gate, whose
# setup time is some 20 ps shorter than that of the RTL's RVT cell.
set port_gate_master ICGx1_ASAP7_75t_SL
