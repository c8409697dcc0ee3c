# Placement with scan, repair and legalization

source [file join [file dirname [info script]] load.tcl]
load_stage 5_stitch
set block [ord::get_db_block]

# Place again with the chains in
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed
estimate_parasitics -placement
puts "detail_place: after global placement"
report_worst_slack -max
report_tns

# Add the spare cells of a version that plans them
source [file join [file dirname [info script]] spares.tcl]

# Repair slew, capacitance and fanout
repair_design
estimate_parasitics -placement
puts "detail_place: after repair_design"
report_worst_slack -max
report_tns

# Repair setup on placed wires
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilization
estimate_parasitics -placement
puts "detail_place: after repair_timing"
report_worst_slack -max
report_tns

# Legalize
detailed_placement
improve_placement
estimate_parasitics -placement

# Buffer SRAM inputs over their slew limit
# Legalizing leaves a few SRAM address pins, whose limit is 0.6 ns, behind
# long wires from the logic column. A buffer 6 um out from each such pin,
# off the SRAM's pin edge, drives it instead.
with_output_to_variable violations {report_check_types -max_slew -violators}
set units [$block getDbUnitsPerMicron]
set count 0
foreach {line name} [regexp -all -inline -line {^(\S+/A_\S+)\s} $violations] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set step [expr {6.0 * $units}]
    set edges [list \
        [expr {$x - [$box xMin]}] [list [expr {-$step}] 0] \
        [expr {[$box xMax] - $x}] [list $step 0] \
        [expr {$y - [$box yMin]}] [list 0 [expr {-$step}]] \
        [expr {[$box yMax] - $y}] [list 0 $step]]
    lassign [lindex [lsort -real -stride 2 -index 0 $edges] 1] dx dy
    insert_buffer -buffer_cell $slew_buffer_cell -load_pins [get_pins $name] \
        -location [list [expr {double($x + $dx) / $units}] [expr {double($y + $dy) / $units}]] \
        -buffer_name sram_slew -net_name sram_slew
    incr count
}
puts "detail_place: buffered $count SRAM inputs for slew"

# Legalize the new buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "detail_place: after detailed placement"
report_worst_slack -max
report_tns
report_design_area

save_stage placed
