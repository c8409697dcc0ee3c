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

# Find the SRAMs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $stage_sram $input_sram]} {
        lappend macros $inst
    }
}

# Lay Metal5 straps on the SRAM supply pins
# The grid builder draws straps only at a fixed pitch, and the SRAM's supply
# pins change pitch over its control block. Each strap is therefore drawn
# here, on top of its Metal4 pin, and the builder adds the vias below. The
# VDD! and VDDARRAY! pins of one band share a strap.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set strap_count 0
foreach inst $macros {
    set transform [$inst getTransform]
    set bands [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "Metal4"} continue
                set rect [$box getBox]
                $transform apply $rect
                if {[$rect dx] < [$rect dy]} {
                    error "power_grid: [$inst getName] is not turned, its supply pins run upright"
                }
                dict lappend bands [list [$net getName] [$rect yMin] [$rect yMax]] [$rect xMin] [$rect xMax]
            }
        }
    }
    dict for {band xs} $bands {
        lassign $band name y0 y1
        set xs [lsort -integer $xs]
        set net [$block findNet $name]
        set wire [lindex [$net getSWires] 0]
        if {$wire eq ""} {
            set wire [odb::dbSWire_create $net ROUTED]
        }
        odb::dbSBox_create $wire $metal5 [lindex $xs 0] $y0 [lindex $xs end] $y1 STRIPE
        incr strap_count
    }
}
puts "power_grid: $strap_count Metal5 straps on the supply pins of [llength $macros] SRAMs"

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Add the Metal5 mesh
# The Metal5 straps stand in a grid of their own. Inside the core grid, the
# builder failed to repair the rails between the SRAMs, since Metal5 runs
# along the rails and cannot reach them.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer Metal5 -width $metal5_width -pitch $mesh_pitch \
    -offset $metal5_offset -spacing $metal5_spacing
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# Join the SRAM straps to the pins and the mesh
# Upright TopMetal1 straps at a short pitch cross every Metal5 strap.
define_pdn_grid -existing
define_pdn_grid -macro -name sram -instances [lmap inst $macros {$inst getName}] -grid_over_boundary
add_pdn_stripe -grid sram -layer TopMetal1 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

pdngen

# Check every supply net
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_grid
