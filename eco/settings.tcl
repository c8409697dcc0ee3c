# Calamine-PEX ECO settings

# Start and edits
set eco_start [setting_from_env ECO_START build/flow/final.odb]
set eco_edits [setting_from_env ECO_EDITS build/eco/flow/eco_edits.tcl]
set eco_chains_in [setting_from_env ECO_CHAINS build/flow/scan_chains.csv]
set eco_flops_in [setting_from_env ECO_SCAN_FLOPS build/flow/4_scan_flops.csv]
set eco_prefix eco1_

# Placement of the new cells
# A new cell goes where its connections pull it. The fill cells nearest to
# those points are taken out until they free three times the new cells'
# area, so that the legalizer finds free sites next to them while every
# other cell stays locked.
set eco_place_rounds 30
set eco_clear_factor 3.0
set eco_clear_reach 60.0

# Sinks on the clock, reset and scan enable nets
# The kit's fanout limit of 8 holds for these nets too, so a new flop joins
# the nearest such net that has a free load.
set eco_max_fanout 8
set eco_fanout_buffer sg13g2_buf_2

# Scan chain of the new flop
set eco_scan_chain 15

# Metal fill
# Fill is cleared around the rerouted nets before routing and drawn again
# there after it. The refill stays this far inside the cleared area, which
# is more than the widest fill spacing (TopMetal1, 3 um), so that new fill
# never meets the fill that was kept.
set eco_fill_margin 20.0
set eco_refill_inset 4.0
