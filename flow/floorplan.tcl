# Floorplan, macros and pins

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/floorplan_data.tcl

# Read the netlist
read_libraries
read_verilog $design_netlist
link_design $design_top
read_timing
set block [ord::get_db_block]

# Make the core and rows
initialize_floorplan -die_area $floorplan_die -core_area $floorplan_core -site $site

# Make tracks on the cell grid
# The platform's own tracks miss the cells' pin grid (0.48 um across, 0.42 um
# up), which slows the router, so Metal1 to Metal5 all take that grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Place the SRAMs
foreach macro $floorplan_macros {
    lassign $macro name orient x y
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts "floorplan: $name $orient at $x $y"
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block the stage channels
foreach box $floorplan_channels {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block [microns $x0] [microns $y0] [microns $x1] [microns $y1]
    puts "floorplan: channel blockage $box"
}

# Place the pins
foreach pin $floorplan_pins {
    lassign $pin name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Report the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set units [expr {double([$block getDbUnitsPerMicron])}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %d rows" \
    [expr {[$die dx] / $units}] [expr {[$die dy] / $units}] \
    [expr {[$core dx] / $units}] [expr {[$core dy] / $units}] [llength [$block getRows]]]
report_design_area

save_stage 1_floorplan
