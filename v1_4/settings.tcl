# Calamine-PEX version 1.4 layout settings

# Version 1.3 settings
# Version 1.4 changes only the wires of 1.3's layout, so its scripts and
# checks take the settings of 1.3, spare cells included.
source [file join [file dirname [info script]] .. v1_3 settings.tcl]
