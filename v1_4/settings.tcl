# Calamine-PEX version 1.4 layout settings

# Version 1.3 settings
# Version 1.4 is laid out with the outline, pins, clock tree plan and spare
# cells of 1.3.
source [file join [file dirname [info script]] .. v1_3 settings.tcl]
