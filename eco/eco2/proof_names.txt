# Names that the proof's copy of release 1.3's netlist gives the used spare
# flops: the registers of the patched RTL that they hold.
spare_g66_ff0 u_ring.u_node.ceiling_seen[0]$_DFF_P_
spare_g66_ff1 u_ring.u_node.ceiling_seen[1]$_DFF_P_
