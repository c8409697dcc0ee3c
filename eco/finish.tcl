# ECO fill, final checks and final views

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow settings_route.tcl]
source [file join [file dirname [info script]] settings.tcl]
set clock_tree_built 1
load_routing_stage eco_routed
set block [ord::get_db_block]
set report_dir $flow_dir/reports

# Fill the cleared area again
# The rules are those that the released layout was filled with.
set fill_rules [setting_from_env ECO_FILL_RULES build/flow/fill_rules.json]
set box_file [open $report_dir/eco_fill_box.txt]
lassign [read $box_file] x0 y0 x1 y1
close $box_file
set area [list [expr {$x0 + $eco_refill_inset}] [expr {$y0 + $eco_refill_inset}] \
    [expr {$x1 - $eco_refill_inset}] [expr {$y1 - $eco_refill_inset}]]
set fills_before [llength [$block getFills]]
density_fill -rules $fill_rules -area $area
puts [format "finish: %d fill shapes drawn in %.2f %.2f %.2f %.2f um" \
    [expr {[llength [$block getFills]] - $fills_before}] {*}$area]

# Check that every supply pin is joined
global_connect
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
puts "finish: $floating supply pins without a net"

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
report_checks -path_delay max -scenes slow -format end -group_path_count 100 > $report_dir/final_setup_endpoints.rpt
report_checks -path_delay min -scenes fast -format end -group_path_count 100 > $report_dir/final_hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt

# Time the new cells' paths
set eco_report $report_dir/eco_paths.rpt
set cells_file [open $report_dir/eco_cells.tsv]
set names [lmap line [lrange [split [string trim [read $cells_file]] "\n"] 1 end] {lindex [split $line "\t"] 0}]
close $cells_file
set pins [get_pins -of_objects [get_cells $names] -filter "direction == output"]
report_checks -path_delay max -scenes slow -through $pins -group_path_count 10 -digits 3 > $eco_report
report_checks -path_delay min -scenes fast -through $pins -group_path_count 10 -digits 3 >> $eco_report
report_clock_latency
report_design_area
