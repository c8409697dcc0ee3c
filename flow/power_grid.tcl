# Power grid

source [file join [file dirname [info script]] load.tcl]
load_stage 2_scan
set block [ord::get_db_block]

# Join supply pins to the nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the turned SRAMs' supply pins on TopMetal1
# Every SRAM stands turned, so its Metal4 supply pins run west to east.
# Upright TopMetal1 straps at a short pitch land inside each supply band,
# clear of the band edges, and reach the pins by stacked vias.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $stage_sram $input_sram]} {
        lappend macros [$inst getName]
    }
}
define_pdn_grid -macro -name sram -instances $macros -grid_over_boundary
add_pdn_stripe -grid sram -layer TopMetal1 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

pdngen

# Check every supply net
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_grid
