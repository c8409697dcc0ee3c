# Calamine-PEX version 1.2 layout settings

# Clock gate branches
# Version 1.2 has 88 clock gates, more than the root can take within the
# kit's fanout limit of 8. Gates with more than 25 registers behind them
# keep their branches from the root, where the 16 gates of version 1.0
# hang, and the 36 smaller ones start at the trunk's centre node, one
# level below the root, since their own trees are a level shallower. That
# leaves the root 8 loads and the centre node 7. Branches from trunk level
# 2 arrived 0.5 ns after the taps and set a later aim for every group
# (runs/power-2.rst).
set gate_feed_level root
set gate_feed_by_size {25 0}

# Hub and branch buffers
# A branch buffer stands beside the one clock pin that it drives, and a hub
# drives at most 8 of them, so both are smaller than in version 1.0.
set hub_buffer_cell sg13g2_buf_8
set branch_buffer_cell sg13g2_buf_2

# Leaf clusters
# The gated banks leave the taps' registers sparser. Within 60 um a leaf
# buffer found 6.4 registers on the mean, so clusters may span 200 um to
# fill up to the fanout limit of 8.
set clock_cluster_diameter 200.0
