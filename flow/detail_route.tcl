# Detailed routing

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
set clock_tree_built 1
load_routing_stage global_route
set block [ord::get_db_block]
file mkdir $flow_dir/reports

# Route on the signal layers
set drc_report $flow_dir/reports/detail_route_drc.rpt
detailed_route -output_drc $drc_report -or_seed $route_seed -droute_end_iter $route_end_iteration \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1

# Repair antennas that the router left
# A net whose long wire lies on the top signal layer has no bridge above
# it, so the router can leave it over the ratio. Diodes take these, and the
# router then joins the diodes.
set antennas [check_antennas]
if {$antennas > 0} {
    puts "detail_route: $antennas antenna violations after routing, adding diodes"
    repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin -diode_only
    global_connect
    check_placement -verbose
    detailed_route -output_drc $drc_report -or_seed $route_seed -droute_end_iter $route_end_iteration \
        -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
}

# Count what is left
drt::check_drc -output_file $flow_dir/reports/detail_route_check.rpt
set category [$block findMarkerCategory DRC]
set violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "detail_route: $violations router violations"
puts "detail_route: [check_antennas -report_file $flow_dir/reports/detail_route_antennas.rpt] antenna violations"
report_wire_length -summary -detailed_route

save_stage detail_route
