# ECO edits, placement and routing on the routed database

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow settings_route.tcl]
source [file join [file dirname [info script]] settings.tcl]
set clock_tree_built 1
file mkdir $flow_dir/reports

# Open the released database at both corners
define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
puts "eco: starting from $eco_start"
read_db $eco_start
read_sdc $design_sdc
source $layer_rc_script
set_dont_use $dont_use_cells
unset_dont_use $delay_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $trunk_layers
set block [ord::get_db_block]
set db [ord::get_db]
source $eco_edits

# Record the start
set start_cells [llength [$block getInsts]]
set start_nets [llength [$block getNets]]
puts "eco: $start_cells cells and $start_nets nets at the start"
# Note every net's wire, to find the ones that routing changes
set wire_before [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set wire_before [$net getName] [list [$wire getLength] [$wire count]]
    }
}

# Open an incremental routing session around the edits
global_route -start_incremental

# Name a net as the database does
proc db_name {name} {
    return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

# Find or make a net
proc eco_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [db_name $name]]
        lappend ::created_nets $net
    }
    return $net
}

# Find the net that a reference of the edit list names
proc eco_source {reference} {
    lassign $reference kind first second
    switch $kind {
        net {
            return [eco_net $first]
        }
        pin {
            set inst [$::block findInst $first]
            if {$inst eq "NULL"} {
                error "eco: no instance $first"
            }
            set net [[$inst findITerm $second] getNet]
            if {$net eq "NULL"} {
                error "eco: $first/$second has no net"
            }
            return $net
        }
        port {
            set net [[$::block findBTerm $first] getNet]
            if {$net eq "NULL"} {
                error "eco: port $first has no net"
            }
            return $net
        }
        default {
            error "eco: cannot connect to $reference"
        }
    }
}

proc make_cell {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: cannot make $name"
    }
    lappend ::new_cells $inst
    return $inst
}

set new_cells {}
set created_nets {}
set sweep_nets {}

# Copy the changed cones
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [make_cell $master $name]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [eco_source $reference]
    }
}
puts "eco: [llength $eco_cells] cells copied from the new netlist"

# Make the new registers with their data inputs and outputs
set new_flops {}
foreach flop $eco_flops {
    lassign $flop name master pins outputs
    set inst [make_cell $master $name]
    lappend new_flops [list $inst $pins]
    foreach {pin reference} $pins {
        if {[lindex $reference 0] ne "like"} {
            [$inst findITerm $pin] connect [eco_source $reference]
        }
    }
    foreach {pin net_name} $outputs {
        [$inst findITerm $pin] connect [eco_net $net_name]
    }
    puts "eco: register [$inst getName] as $master"
}

# Move the changed endpoints to their new cones
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no endpoint $name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set source [eco_source $reference]
    $iterm disconnect
    $iterm connect $source
    if {$old ne "NULL"} {
        lappend sweep_nets $old
    }
}
puts "eco: [llength $eco_endpoints] endpoints moved to their new cones"

# Count the readers of a net, diodes aside
proc net_readers {net} {
    set readers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $::diode_master} {
            incr readers
        }
    }
    return $readers
}

proc is_state {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] ne "CORE" || [regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} [$master getName]]}]
}

# Sweep the logic that nothing reads now
set diode_master [$db findMaster $antenna_diode_cell]
set removed_cells {}
set removed_nets 0
set survivors {}
set destroyed [dict create]
while {[llength $sweep_nets] > 0} {
    set net [lindex $sweep_nets 0]
    set sweep_nets [lrange $sweep_nets 1 end]
    if {[dict exists $destroyed $net]} continue
    if {[lsearch -exact $survivors $net] < 0} {
        lappend survivors $net
    }
    if {[net_readers $net] > 0 || [llength [$net getBTerms]] > 0} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1 || [is_state [lindex $drivers 0]]} continue
    set driver [lindex $drivers 0]
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend sweep_nets [$iterm getNet]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] eq $diode_master} {
            lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
            odb::dbInst_destroy $inst
        }
    }
    lappend removed_cells "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    set survivors [lsearch -all -inline -not -exact $survivors $net]
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    incr removed_nets
}
puts "eco: swept [llength $removed_cells] cells and $removed_nets nets that nothing reads"
foreach line $removed_cells {
    puts "eco: removed $line"
}

# Buffer the new loads of nets that are over the fanout limit
set buffered 0
set loaded [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            dict set loaded [$iterm getNet] 1
        }
    }
}
foreach net [dict keys $loaded] {
    if {[net_readers $net] <= $eco_max_fanout} continue
    set buffer [make_cell $eco_fanout_buffer ${eco_prefix}fanout_$buffered]
    set output [eco_net ${eco_prefix}fanout_net_$buffered]
    set moved {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $new_cells [$iterm getInst]] >= 0} {
            lappend moved $iterm
        }
    }
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output

    # move released loads too while the net is still over
    foreach iterm [$net getITerms] {
        if {[net_readers $net] <= $eco_max_fanout || [net_readers $output] >= $eco_max_fanout} break
        if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} continue
        if {[[$iterm getInst] getMaster] eq $diode_master} continue
        $iterm disconnect
        $iterm connect $output
    }
    if {[net_readers $net] > $eco_max_fanout} {
        error "eco: [$net getName] stays over the fanout limit"
    }
    lappend survivors $net
    puts "eco: [$net getName] buffered by [$buffer getName] for [net_readers $output] loads"
    incr buffered
}

# Place the new cells where their connections pull them
proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set endpoint_points {}
foreach endpoint $eco_endpoints {
    lappend endpoint_points [cell_center [$block findInst [lindex $endpoint 0]]]
}
set start_x [expr {[::tcl::mathop::+ {*}[lmap point $endpoint_points {lindex $point 0}]] / [llength $endpoint_points]}]
set start_y [expr {[::tcl::mathop::+ {*}[lmap point $endpoint_points {lindex $point 1}]] / [llength $endpoint_points]}]
foreach inst $new_cells {
    set target($inst) [list $start_x $start_y]
}
for {set round 0} {$round < $eco_place_rounds} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set weight 0.0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set others {}
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && [$other_inst getMaster] ne $diode_master} {
                    lappend others $other_inst
                }
            }
            if {[llength $others] == 0} continue
            set share [expr {1.0 / [llength $others]}]
            foreach other $others {
                set point [expr {[info exists target($other)] ? $target($other) : [cell_center $other]}]
                set sum_x [expr {$sum_x + $share * [lindex $point 0]}]
                set sum_y [expr {$sum_y + $share * [lindex $point 1]}]
                set weight [expr {$weight + $share}]
            }
        }
        if {$weight > 0} {
            set target($inst) [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
        }
    }
}

# Join each new flop to the nearest clock, reset and scan enable nets with room
proc nearest_net {point names pin} {
    set best ""
    set best_distance 0
    foreach name $names {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [net_readers $net] >= $::eco_max_fanout} continue
        set center [cell_center $inst]
        set distance [expr {abs([lindex $center 0] - [lindex $point 0]) + abs([lindex $center 1] - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no $pin net with a free load near $point"
    }
    return $best
}

set chain_file [open $eco_chains_in]
set chain_lines [split [string trim [read $chain_file]] "\n"]
close $chain_file
set chain_flops {}
foreach line [lrange $chain_lines 1 end] {
    lassign [split $line ","] chain position name
    if {$chain == $eco_scan_chain} {
        lappend chain_flops $name
    }
}
foreach entry $new_flops {
    lassign $entry inst pins
    set point $target($inst)
    set alike [lrange [dict get $pins CLK] 1 end]
    foreach pin {CLK RESET_B} {
        set net [nearest_net $point [lrange [dict get $pins $pin] 1 end] $pin]
        [$inst findITerm $pin] connect $net
        puts "eco: [$inst getName]/$pin on [$net getName]"
    }
    set enable [nearest_net $point $alike SCE]
    [$inst findITerm SCE] connect $enable
    puts "eco: [$inst getName]/SCE on [$enable getName]"

    # Stitch it into its chain after the nearest flop of that chain
    set best ""
    for {set index 0} {$index < [llength $chain_flops] - 1} {incr index} {
        set center [cell_center [$block findInst [lindex $chain_flops $index]]]
        set distance [expr {abs([lindex $center 0] - [lindex $point 0]) + abs([lindex $center 1] - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    set next [$block findInst [lindex $chain_flops [expr {$best + 1}]]]
    set next_scan [$next findITerm SCD]
    set scan_net [$next_scan getNet]
    $next_scan disconnect
    [$inst findITerm SCD] connect $scan_net
    $next_scan connect [[$inst findITerm Q] getNet]
    lappend survivors $scan_net
    set chain_flops [linsert $chain_flops [expr {$best + 1}] [$inst getName]]
    puts "eco: [$inst getName] stitched into chain $eco_scan_chain at position [expr {$best + 1}],\
        after [lindex $chain_flops $best]"
}

# Clear fill cells around the targets
# The nearest fill cells go first, until they free the new cells' area
# times eco_clear_factor.
set new_area 0.0
set target_box ""
foreach inst $new_cells {
    set master [$inst getMaster]
    lassign $target($inst) x y
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    set new_area [expr {$new_area + double([$master getWidth]) * [$master getHeight]}]
    if {$target_box eq ""} {
        set target_box [list $x $y $x $y]
    }
    lassign $target_box x0 y0 x1 y1
    set target_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
lassign $target_box x0 y0 x1 y1
set reach [microns $eco_clear_reach]
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_fill_* [$master getName]]} continue
    lassign [cell_center $inst] cx cy
    if {$cx < $x0 - $reach || $cx > $x1 + $reach || $cy < $y0 - $reach || $cy > $y1 + $reach} continue
    set nearest ""
    foreach new $new_cells {
        lassign $target($new) x y
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    lappend candidates [list $nearest $inst]
}
set cleared {}
set freed 0.0
foreach candidate [lsort -real -index 0 $candidates] {
    if {$freed >= $eco_clear_factor * $new_area} break
    set inst [lindex $candidate 1]
    set master [$inst getMaster]
    lappend cleared [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    set freed [expr {$freed + double([$master getWidth]) * [$master getHeight]}]
    odb::dbInst_destroy $inst
}
puts [format "eco: %d fill cells taken out around the new cells, %.1f um2 for %.1f um2 of new cells" \
    [llength $cleared] [expr {$freed / 1e6}] [expr {$new_area / 1e6}]]
if {$freed < $eco_clear_factor * $new_area} {
    error "eco: not enough fill cells within $eco_clear_reach um of the new cells"
}

# Legalize the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Put back the fill cells that the new cells left free, then fill the rest
set restored 0
foreach entry $cleared {
    lassign $entry name master x y orient
    set width [[$db findMaster $master] getWidth]
    set height [[$db findMaster $master] getHeight]
    set overlap 0
    foreach inst $new_cells {
        set box [$inst getBBox]
        if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
            set overlap 1
            break
        }
    }
    if {$overlap} continue
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "eco: [expr {[llength $cleared] - $restored}] fill cells give way to new cells"
filler_placement -prefix ${eco_prefix}FILLER_ $fill_cells
global_connect
check_placement -verbose

# Report the new cells' places
set place_report [open $flow_dir/reports/eco_cells.tsv w]
puts $place_report "name\tmaster\tx\ty"
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $place_report [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $place_report

# Write the scan chain files with the new flop in place
set chain_out [open $flow_dir/scan_chains.csv w]
puts $chain_out [lindex $chain_lines 0]
set positions [dict create]
foreach line [lrange $chain_lines 1 end] {
    lassign [split $line ","] chain
    if {$chain != $eco_scan_chain} {
        puts $chain_out $line
    } elseif {![dict exists $positions $chain]} {
        dict set positions $chain 1
        set position 0
        foreach name $chain_flops {
            set center [cell_center [$block findInst $name]]
            puts $chain_out [format "%s,%d,%s,%.3f,%.3f" $chain $position $name \
                [expr {[lindex $center 0] / 1000.0}] [expr {[lindex $center 1] / 1000.0}]]
            incr position
        }
    }
}
close $chain_out
set flops_in [open $eco_flops_in]
set flops_text [string trimright [read $flops_in]]
close $flops_in
set flops_out [open $flow_dir/4_scan_flops.csv w]
puts $flops_out $flops_text
foreach entry $new_flops {
    set inst [lindex $entry 0]
    set center [cell_center $inst]
    puts $flops_out [format "flop,%s,%.3f,%.3f,%s,1" [$inst getName] \
        [expr {[lindex $center 0] / 1000.0}] [expr {[lindex $center 1] / 1000.0}] $apb_clock_port]
}
close $flops_out

# Find the nets to route again
set reroute {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set reroute $net 1
        }
    }
}
foreach net $survivors {
    dict set reroute $net 1
}
set reroute [dict keys $reroute]
set route_list [open $flow_dir/reports/eco_nets.txt w]
foreach net $reroute {
    puts $route_list [$net getName]
}
close $route_list
puts "eco: [llength $reroute] nets to route again"
save_stage eco_placed

# Clear the metal fill around them
set fill_box ""
foreach net $reroute {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {$fill_box eq ""} {
            set fill_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $fill_box x0 y0 x1 y1
            set fill_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
}
set margin [microns $eco_fill_margin]
lassign $fill_box x0 y0 x1 y1
set fill_box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
lassign $fill_box x0 y0 x1 y1
set fill_cleared 0
foreach fill [$block getFills] {
    set rect [$fill getRect]
    if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
        odb::dbFill_destroy $fill
        incr fill_cleared
    }
}
puts [format "eco: %d fill shapes cleared in %.2f %.2f %.2f %.2f um" $fill_cleared \
    [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
set box_file [open $flow_dir/reports/eco_fill_box.txt w]
puts $box_file [lmap value $fill_box {expr {$value / 1000.0}}]
close $box_file

# Route the changed nets again
foreach net $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slacks eco_global_route

set drc_report $flow_dir/reports/eco_route_drc.rpt
detailed_route -output_drc $drc_report -or_seed $route_seed -droute_end_iter $route_end_iteration \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1

# Repair antennas that the router left
set antennas [check_antennas]
if {$antennas > 0} {
    puts "eco: $antennas antenna violations after routing, adding diodes"
    repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin -diode_only
    global_connect
    check_placement -verbose
    detailed_route -output_drc $drc_report -or_seed $route_seed -droute_end_iter $route_end_iteration \
        -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
}

# Find the nets whose wires changed
# Besides the nets of the edit, the router moves some others out of their
# way, the clock nets among them, anywhere in the block.
set changed_nets {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $wire_before $name] || [dict get $wire_before $name] ne [list [$wire getLength] [$wire count]]} {
        lappend changed_nets $net
    }
}
set changed_list [open $flow_dir/reports/eco_changed_nets.txt w]
foreach net $changed_nets {
    puts $changed_list [$net getName]
}
close $changed_list
puts "eco: [llength $changed_nets] nets have new wires, [expr {[llength $changed_nets] - [llength $reroute]}]\
    more than the edit touched"

# Take out the fill that the new wires came too close to
# The fill outside the cleared box stays, so each fill shape within its
# layer's wire spacing of a changed wire is removed there, and not drawn
# again.
set wire_spacing [dict create]
foreach {name shapes fill_spacing spacing} $fill_layers {
    dict set wire_spacing $name [microns $spacing]
}
set bucket [microns 20.0]
set fills_at [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    for {set gx [expr {[$rect xMin] / $bucket}]} {$gx <= [$rect xMax] / $bucket} {incr gx} {
        for {set gy [expr {[$rect yMin] / $bucket}]} {$gy <= [$rect yMax] / $bucket} {incr gy} {
            dict lappend fills_at "$layer $gx $gy" $fill
        }
    }
}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set conflicts [dict create]
foreach net $changed_nets {
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {![dict exists $wire_spacing $layer]} continue
            set space [dict get $wire_spacing $layer]
            set x0 [expr {[$shape xMin] - $space}]
            set y0 [expr {[$shape yMin] - $space}]
            set x1 [expr {[$shape xMax] + $space}]
            set y1 [expr {[$shape yMax] + $space}]
            for {set gx [expr {$x0 / $bucket}]} {$gx <= $x1 / $bucket} {incr gx} {
                for {set gy [expr {$y0 / $bucket}]} {$gy <= $y1 / $bucket} {incr gy} {
                    if {![dict exists $fills_at "$layer $gx $gy"]} continue
                    foreach fill [dict get $fills_at "$layer $gx $gy"] {
                        set rect [$fill getRect]
                        if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
                            dict set conflicts $fill 1
                        }
                    }
                }
            }
        }
    }
}
foreach fill [dict keys $conflicts] {
    odb::dbFill_destroy $fill
}
puts "eco: [dict size $conflicts] fill shapes removed beside changed wires outside the cleared box"

# Count what is left
drt::check_drc -output_file $flow_dir/reports/eco_route_check.rpt
set category [$block findMarkerCategory DRC]
set violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "eco: $violations router violations"
puts "eco: [check_antennas -report_file $flow_dir/reports/eco_route_antennas.rpt] antenna violations"
puts "eco: [expr {[llength [$block getInsts]] - $start_cells}] cells more than at the start"

save_stage eco_routed
