# Global routing and antennas

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
set clock_tree_built 1
load_routing_stage cts
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
file mkdir $flow_dir/reports

# Check the tracks against the cells' grid
foreach layer $track_layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set steps {}
    if {$grid ne "NULL"} {
        if {[$grid getNumGridPatternsX] > 0} {
            lappend steps [lindex [$grid getGridPatternX 0] 2]
        }
        if {[$grid getNumGridPatternsY] > 0} {
            lappend steps [lindex [$grid getGridPatternY 0] 2]
        }
    }
    if {$steps ne [list [microns $track_pitch_x] [microns $track_pitch_y]]} {
        puts "global_route: remaking the tracks of $layer (steps $steps)"
        make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
    }
}

# Keep room on the lower layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route and judge congestion
# The router can end with gcell edges over their adjusted capacity and only
# note it. Each such edge is one entry of the congestion report, and any
# entry stops the run ahead of detailed routing.
proc route_globally {args} {
    set report_file $::flow_dir/reports/global_route_congestion.rpt
    file delete $report_file
    global_route -congestion_iterations $::global_route_iterations -verbose -congestion_report_file $report_file {*}$args
    set overflow 0
    if {[file exists $report_file]} {
        set report [open $report_file]
        set overflow [regexp -all -line {^violation type:} [read $report]]
        close $report
    }
    puts "global_route: $overflow gcell edges over capacity"
    if {$overflow > 0} {
        error "global_route: congestion left, see $report_file"
    }
}
route_globally
estimate_parasitics -global_routing
puts "global_route: after routing"
report_corner_slacks global_route

# Repair on the routes
# The estimate after the tree misses the hold that routing takes from the
# SRAM inputs, so hold is repaired again here.
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $cts_max_utilization
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $cts_max_utilization
buffer_bare_ports
detailed_placement
check_placement -verbose
global_connect

# Route the changed nets again
route_globally -end_incremental
estimate_parasitics -global_routing
puts "global_route: after repair"
report_corner_slacks global_route

# Repair antennas
repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin
global_connect
check_placement -verbose
puts "global_route: [check_antennas -report_file $flow_dir/reports/global_route_antennas.rpt] antenna violations left"

# Report
estimate_parasitics -global_routing
puts "global_route: after antenna repair"
report_corner_slacks global_route
report_wire_length -summary -global_route
report_design_area

save_stage global_route
