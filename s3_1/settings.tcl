# Calamine-PEX S3.1 layout settings

# S3 settings
# S3.1 is laid out with the outline, pins and plans of S3.
source [file join [file dirname [info script]] .. s3 settings.tcl]
