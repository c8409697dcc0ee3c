# Calamine-PEX version 1.3 layout settings

# Version 1.2 settings
# Version 1.3 is laid out on the outline, pins and clock tree plan of 1.2.
source [file join [file dirname [info script]] .. v1_2 settings.tcl]

# Spare cells
# One cluster of these cells stands in every tile of the core whose centre
# lies within spare_reach of every point of it, x plus y, so that a metal
# fix finds them near any register (Calamine-PEX floorplan, section
# Version 1.3). The flop is the design's scan flop, and the AOI, buffer and
# delay cell are those that the ECO of version 1.1 and hold repair used
# most.
set spare_reach 200.0
set spare_cells {
    flop   sg13g2_sdfrbpq_1
    nand2  sg13g2_nand2_1
    nor2   sg13g2_nor2_1
    inv_0  sg13g2_inv_1
    inv_1  sg13g2_inv_1
    mux2   sg13g2_mux2_1
    aoi22  sg13g2_a22oi_1
    oai21  sg13g2_o21ai_1
    xor2   sg13g2_xor2_1
    buf    sg13g2_buf_2
    delay  sg13g2_dlygate4sd3_1
}

# Ties at the kit's fanout limit of 8
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8

# Cluster shape
# The cells start in rows of at most spare_row_width around their point.
# Legalizing after the tree moved some 32 um from their cluster's centre in
# the first layout, so the floorplan check allows 40.
set spare_row_width 20.0
set spare_cluster_span 40.0
