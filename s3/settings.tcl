# Calamine-PEX S3 layout settings

# Version 1.2 settings
source [file join [file dirname [info script]] .. v1_2 settings.tcl]

# Stages and outline
# The outline is derived from S3's first synthesis in the floorplan
# document, at 62% utilization and an aspect ratio of 2.5.
set stage_count 3
set frozen_core {2342.88 937.44}

# Scan pins
# S3's chains hold about 385 flops against 537 at five stages, so the chain
# of the input unit lies within the 100 um input column, under the 150 um
# row of APB pins. Its pins stand beside that row, up to 50 um from the
# chain's flops.
set scan_slice_margin 50.0

# Scan chain lengths
# The longest chain is held within 10% of the mean of all 16 chains, the
# APB chain included, where the five-stage block counts only the 15 chains
# on clk.
set scan_length_mean all
