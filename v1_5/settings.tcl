# Calamine-PEX version 1.5 layout settings

# Version 1.4 settings
# Version 1.5 changes only the wires of 1.4's layout, which are those of
# 1.3's cells, so its scripts and checks take the settings of 1.3, spare
# cells included.
source [file join [file dirname [info script]] .. v1_4 settings.tcl]
