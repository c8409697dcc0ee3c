# Fill, final checks and final views

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
set clock_tree_built 1
load_routing_stage detail_route
set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check that every supply pin is joined
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
puts "finish: $floating supply pins without a net"

# Write the metal fill rules
# The rules take a shape's x size as its height and its y size as its
# width, so each shape is turned here to run along its layer.
set tech [ord::get_db_tech]
set entries {}
foreach {name shapes fill_spacing wire_spacing} $fill_layers {
    set lengths [join [lmap shape $shapes {lindex $shape 0}] ", "]
    set widths [join [lmap shape $shapes {lindex $shape 1}] ", "]
    if {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"} {
        set fill_width $widths
        set fill_height $lengths
    } else {
        set fill_width $lengths
        set fill_height $widths
    }
    lappend entries [format {  "%s": {"name": "%s", "non-opc": {"width": [%s], "height": [%s],
    "space_to_fill": %s, "space_to_non_fill": %s}}} \
        $name $name $fill_width $fill_height $fill_spacing $wire_spacing]
}
set fill_rules $flow_dir/fill_rules.json
set channel [open $fill_rules w]
puts $channel "{\"layers\": {\n[join $entries ",\n"]\n}}"
close $channel

# Fill Metal1 to TopMetal1
density_fill -rules $fill_rules
set fill_count [dict create]
set fill_area [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    dict incr fill_count $layer
    dict incr fill_area $layer [expr {[$rect dx] * [$rect dy]}]
}
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy]}]
dict for {layer count} $fill_count {
    set area [dict get $fill_area $layer]
    puts [format "finish: %s fill %d shapes, %.0f um2, %.2f%% of the die" $layer $count \
        [expr {$area / 1e6}] [expr {100.0 * $area / $die_area}]]
}

# Check the routing with the fill cells and metal fill in place
drt::check_drc -output_file $report_dir/final_drc.rpt
set category [$block findMarkerCategory DRC]
set violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "finish: $violations router violations"

# Find nets without wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
        puts "finish: unrouted net [$net getName]"
        incr unrouted
    }
}
puts "finish: $unrouted unrouted nets"
puts "finish: [check_antennas -report_file $report_dir/final_antennas.rpt] antenna violations"

# Write the final database, DEF and netlist
# Extraction drops the router's patches, so the views are written first.
save_stage final
write_verilog -remove_cells $fill_cells $flow_dir/final.v

# Time on extracted wires
extract_parasitics -ext_model_file $extraction_rules -for_timing
puts "finish: extracted wires"
report_corner_slacks finish
set timing_report $report_dir/final_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $timing_report
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 >> $timing_report
report_checks -path_delay max -scenes slow -format end -group_path_count 100 > $report_dir/final_setup_endpoints.rpt
report_checks -path_delay min -scenes fast -format end -group_path_count 100 > $report_dir/final_hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt
report_clock_latency
report_clock_skew
report_design_area
