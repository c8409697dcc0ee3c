# Calamine-PEX version 1.3 layout settings

# Version 1.2 settings
# Version 1.3 is laid out on the outline, pins and clock tree plan of 1.2.
source [file join [file dirname [info script]] .. v1_2 settings.tcl]
