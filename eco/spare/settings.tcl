# SPARE GROUPS OF RELEASE 1.2
# Read by the spare stages after flow/settings.tcl. Lengths in um.

# Grid points stand this far apart, centred on the core, as few in each
# direction as leave each edge margin at most 0.6 pitch.
set spare_pitch 20.0
set spare_edge_margin 0.6
# A group takes free sites inside this box about its point.
set spare_box_width 8.0
set spare_box_height 4.05
# A point moved off a macro or its halo is dropped when another group's
# point lies within this Manhattan distance.
set spare_min_distance 10.0

# Cells of one group: name within the group, master. The logic cells and the
# flops are LVT as the design's logic is; the gate is the design's RVT clock
# gate.
set spare_cells {
    inv0   INVx2_ASAP7_75t_L
    inv1   INVx2_ASAP7_75t_L
    nand0  NAND2x1_ASAP7_75t_L
    nand1  NAND2x1_ASAP7_75t_L
    nor0   NOR2x1_ASAP7_75t_L
    nor1   NOR2x1_ASAP7_75t_L
    aoi22  AOI22x1_ASAP7_75t_L
    oai22  OAI22x1_ASAP7_75t_L
    xor    XOR2x1_ASAP7_75t_L
    buf    BUFx4_ASAP7_75t_L
    ff0    SDFHx1_ASAP7_75t_L
    ff1    SDFHx1_ASAP7_75t_L
    icg    ICGx1_ASAP7_75t_R
    tielo  TIELOx1_ASAP7_75t_L
    tiehi  TIEHIx1_ASAP7_75t_L
}
set spare_prefix spare_g

# Units by the first part of an instance name; a lane keeps its index.
set spare_ring_unit u_ring
