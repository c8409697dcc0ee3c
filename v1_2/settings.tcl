# Calamine-PEX version 1.2 layout settings

# Clock gate branches
# Version 1.2 has 81 clock gates, more than the root can take within the
# kit's fanout limit of 8. Gates with more than 32 registers behind them
# keep their branches from the root, where the 16 gates of version 1.0
# hang. The smaller ones start at the trunk's centre node, one level below
# the root, since their own trees are a level shallower. Branches from
# trunk level 2 arrived 0.5 ns after the taps and set a later aim for every
# group (runs/power-2.rst).
set gate_feed_level root
set gate_feed_by_size {32 0}
