# Clock tree and repair

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
load_routing_stage placed
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

# Collect the macros and blockages
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Move a point off macros and blockages
# Along x the point goes to the nearer side, along y towards the middle of
# the core, where the logic is.
proc free_spot {x y axis} {
    set clearance [microns $::trunk_clearance]
    for {set round 0} {$round < 20} {incr round} {
        set moved 0
        foreach box $::obstacles {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 - $clearance || $x >= $x1 + $clearance} continue
            if {$y <= $y0 - $clearance || $y >= $y1 + $clearance} continue
            if {$axis eq "x"} {
                set x [expr {$x - $x0 < $x1 - $x ? $x0 - $clearance : $x1 + $clearance}]
            } else {
                set y [expr {$y > $::core_middle ? $y0 - $clearance : $y1 + $clearance}]
            }
            set moved 1
        }
        if {!$moved} break
    }
    set x [expr {max([$::core xMin] + $clearance, min([$::core xMax] - $clearance, $x))}]
    set y [expr {max([$::core yMin] + $clearance, min([$::core yMax] - $clearance, $y))}]
    return [list $x $y]
}

# Add a clock buffer and the net that it drives
proc add_clock_buffer {name cell x y input} {
    set master [$::db findMaster $cell]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    lappend ::trunk_cells $name
    lappend ::trunk_nets ${name}_net
    return $output
}

# Run a clock wire with repeaters at even steps
# The path goes along y first, then along x. Every segment of one trunk
# level has the same length and so the same number of repeaters.
proc add_clock_segment {name input x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil($length / [microns $::trunk_segment_max])) - 1}]
    set net $input
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {$length * $step / ($count + 1.0)}]
        if {$along <= abs($y1 - $y0)} {
            set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
        } else {
            set rest [expr {$along - abs($y1 - $y0)}]
            set point [list [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}] $y1]
        }
        lassign [free_spot {*}$point x] x y
        set net [add_clock_buffer ${name}_repeater_$step $::trunk_buffer_cell $x $y $net]
    }
    return $net
}

# Find a spot outside a macro, off the edge nearest to its pin
proc beside_pin {iterm x y} {
    set box [[$iterm getInst] getBBox]
    set step [microns 10]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $side {
        0 {return [free_spot [expr {[$box xMin] - $step}] $y y]}
        1 {return [free_spot [expr {[$box xMax] + $step}] $y y]}
        2 {return [free_spot $x [expr {[$box yMin] - $step}] x]}
        3 {return [free_spot $x [expr {[$box yMax] + $step}] x]}
    }
}

set trunk_cells {}
set trunk_nets {}
set clock_net [[$block findBTerm $clock_port] getNet]

# Place the root under the clock pin
set pin_box [[$block findBTerm $clock_port] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
lassign [free_spot $pin_x [expr {[$core yMax] - [microns $row_height]}] y] root_x root_y
set root_net [add_clock_buffer clock_root $trunk_buffer_cell $root_x $root_y $clock_net]
puts [format "cts: root at %.1f %.1f um" [expr {double($root_x) / [microns 1]}] [expr {double($root_y) / [microns 1]}]]

# Build the trunk level by level
# Level 0 is the centre of the core. Each node drives two nodes of the next
# level, at the centres of the two halves of its slice.
set levels [expr {int(round(log($clock_tap_count) / log(2)))}]
set width [expr {[$core xMax] - [$core xMin]}]
proc node_x {level index} {
    return [expr {[$::core xMin] + ($index + 0.5) * $::width / (1 << $level)}]
}
lassign [free_spot [node_x 0 0] $core_middle x] centre_x centre_y
set feed [add_clock_segment clock_drop $root_net $root_x $root_y $centre_x $centre_y]
set node_net(0,0) [add_clock_buffer clock_trunk_0_0 $trunk_buffer_cell $centre_x $centre_y $feed]
set node_place(0,0) [list $centre_x $centre_y]
for {set level 1} {$level <= $levels} {incr level} {
    for {set index 0} {$index < (1 << $level)} {incr index} {
        set parent [expr {$index / 2}]
        lassign $node_place([expr {$level - 1}],$parent) parent_x parent_y
        lassign [free_spot [node_x $level $index] $core_middle x] x y
        set feed [add_clock_segment clock_trunk_${level}_$index $node_net([expr {$level - 1}],$parent) \
            [node_x [expr {$level - 1}] $parent] $parent_y [node_x $level $index] $y]
        set node_net($level,$index) [add_clock_buffer clock_trunk_${level}_$index $trunk_buffer_cell $x $y $feed]
        set node_place($level,$index) [list $x $y]
    }
}
puts "cts: trunk of $levels levels, [llength $trunk_cells] buffers"

# Choose the trunk level that feeds a clock gate
# gate_feed_by_size lists pairs of a register count and a trunk level, in
# rising count. A gate with at most that many registers behind it starts
# its branch at that level, since its own tree is shallower; a larger one
# starts at gate_feed_level.
proc gate_level {inst} {
    if {[llength $::gate_feed_by_size] == 0} {
        return $::gate_feed_level
    }
    set sinks 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr sinks [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
    }
    foreach {most level} $::gate_feed_by_size {
        if {$sinks <= $most} {
            return $level
        }
    }
    return $::gate_feed_level
}

# Hang each register on the tap of its slice
# Clock gates and SRAMs wait for branches of their own, from the root or
# from the trunk node of their level that covers them.
set slice [expr {$width / double($clock_tap_count)}]
set branch_sinks [dict create]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $trunk_cells [$inst getName]] >= 0} continue
    lassign [$iterm getAvgXY] found x y
    set tap [expr {max(0, min($clock_tap_count - 1, int(($x - [$core xMin]) / $slice)))}]
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} {
        set level $sram_feed_level
    } elseif {[lsearch -exact $scan_clock_gate_cells [[$inst getMaster] getName]] >= 0} {
        set level [gate_level $inst]
    } else {
        $iterm connect $node_net($levels,$tap)
        continue
    }
    if {$level eq "root"} {
        dict lappend branch_sinks {root 0} [list $x $iterm]
    } else {
        dict lappend branch_sinks [list $level [expr {$tap >> ($levels - $level)}]] [list $x $iterm]
    }
}

# Give each gate and SRAM a branch through a hub
# Hubs take up to 8 branches each, in order along x, and sit on the trunk's
# line at the middle of their branches. A group is one tap, gate or SRAM,
# with the buffer that pads it and the net or pin whose arrival is measured.
set groups {}
for {set index 0} {$index < $clock_tap_count} {incr index} {
    lappend groups [list tap clock_trunk_${levels}_$index [$node_net($levels,$index) getName]]
}
set branch_count 0
set hub_count 0
set node_net(root,0) $root_net
dict for {node sinks} $branch_sinks {
    lassign $node level index
    set sinks [lsort -real -index 0 $sinks]
    for {set first 0} {$first < [llength $sinks]} {incr first $clock_cluster_size} {
        set chunk [lrange $sinks $first [expr {$first + $clock_cluster_size - 1}]]
        set middle [expr {([lindex $chunk 0 0] + [lindex $chunk end 0]) / 2}]
        lassign [free_spot $middle $core_middle x] hub_x hub_y
        set hub [add_clock_buffer clock_hub_$hub_count $hub_buffer_cell $hub_x $hub_y $node_net($level,$index)]
        incr hub_count
        foreach item $chunk {
            set iterm [lindex $item 1]
            set inst [$iterm getInst]
            set name clock_branch_$branch_count
            lassign [$iterm getAvgXY] found x y
            if {[[$inst getMaster] isBlock]} {
                lassign [beside_pin $iterm $x $y] x y
            } else {
                lassign [free_spot $x $y x] x y
            }
            $iterm connect [add_clock_buffer $name $branch_buffer_cell $x $y $hub]
            incr branch_count
            if {[[$inst getMaster] isBlock]} {
                lappend groups [list sram $name [$inst getName]/[[$iterm getMTerm] getName]]
                continue
            }
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend groups [list gate $name [[$pin getNet] getName]]
                }
            }
        }
    }
}
puts "cts: $branch_count branches to gates and SRAMs through $hub_count hubs"
global_connect

# Legalize the trunk
detailed_placement

# Build leaf trees under the taps, the gates and apb_pclk
set leaf_nets {}
foreach group $groups {
    lassign $group kind entry root
    if {$kind ne "sram"} {
        lappend leaf_nets $root
    }
}
lappend leaf_nets [[[$block findBTerm $apb_clock_port] getNet] getName]
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $clock_buffer_cells \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -no_gate_clones

# Split the roots of the leaf trees to a fanout of 8
# The tree builder can hang more than 8 first-level buffers on a root that
# it did not place itself. The loads are cut into runs along the longer
# side of their spread, each behind a buffer of its own.
proc split_fanout {name} {
    set net [$::block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] <= $::clock_cluster_size} {
        return 0
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set runs [expr {int(ceil([llength $loads] / double($::clock_cluster_size)))}]
    set size [expr {int(ceil([llength $loads] / double($runs)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set run [lrange $loads $first [expr {$first + $size - 1}]]
        set x [expr {([tcl::mathfunc::min {*}[lmap load $run {lindex $load 0}]] + [tcl::mathfunc::max {*}[lmap load $run {lindex $load 0}]]) / 2.0}]
        set y [expr {([tcl::mathfunc::min {*}[lmap load $run {lindex $load 1}]] + [tcl::mathfunc::max {*}[lmap load $run {lindex $load 1}]]) / 2.0}]
        insert_buffer -buffer_cell $::split_buffer_cell -load_pins [get_pins [lmap load $run {lindex $load 2}]] \
            -location [list [expr {$x / [microns 1]}] [expr {$y / [microns 1]}]] \
            -buffer_name clock_split -net_name clock_split
    }
    return $runs
}
set split 0
foreach name $leaf_nets {
    incr split [split_fanout $name]
}
puts "cts: $split buffers split wide leaf roots"
detailed_placement
global_connect

# Time with the tree
# Port budgets follow the tree once clock_tree_built is set.
set clock_tree_built 1
read_sdc $design_sdc
estimate_parasitics -placement

# List the register clock pins under a net
proc clock_sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[lsearch -exact $::clock_buffer_cells [[$inst getMaster] getName]] >= 0} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend pins {*}[clock_sinks [$pin getNet]]
                }
            }
        } else {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}
foreach group $groups {
    lassign $group kind entry root
    if {$kind eq "sram"} {
        set measured($entry) [get_pins $root]
    } else {
        set measured($entry) [get_pins [clock_sinks [$block findNet $root]]]
    }
}

# Measure a group's mean arrival at the slow corner
proc group_arrival {entry} {
    set sum 0.0
    foreach pin $::measured($entry) {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $::measured($entry)]}]
}

# Pad every group up to the latest
# The aim for registers is the latest group before padding, and stays. The
# aim for SRAMs follows the mean register arrival of each round. Each round
# adds buffers ahead of a group's first cell, as many as its gap holds, and
# times the tree again.
proc register_mean {} {
    set sum 0.0
    set count 0
    foreach group $::groups {
        lassign $group kind entry root
        if {$kind ne "sram"} {
            set pins [llength $::measured($entry)]
            set sum [expr {$sum + $::arrival($entry) * $pins}]
            incr count $pins
        }
    }
    return [expr {$sum / $count}]
}
set target ""
foreach group $groups {
    set pads([lindex $group 1]) 0
}
for {set round 0} {$round < $balance_rounds} {incr round} {
    foreach group $groups {
        lassign $group kind entry root
        set arrival($entry) [group_arrival $entry]
        if {$round == 0 && $kind ne "sram"} {
            set target [expr {$target eq "" ? $arrival($entry) : max($target, $arrival($entry))}]
        }
    }
    set mean [register_mean]
    set added 0
    foreach group $groups {
        lassign $group kind entry root
        if {$kind eq "sram"} {
            set gap [expr {$mean - $sram_clock_early - $arrival($entry)}]
        } else {
            set gap [expr {$target - $arrival($entry)}]
        }
        set count [expr {int(round($gap / $pad_delay))}]
        if {$count < 1} continue
        lassign [[[$block findInst $entry] findITerm A] getAvgXY] found x y
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -buffer_cell $pad_buffer_cell -load_pins [get_pins $entry/A] \
                -location [list [expr {double($x) / [microns 1]}] [expr {double($y) / [microns 1]}]] \
                -buffer_name clock_pad -net_name clock_pad
        }
        incr added $count
        incr pads($entry) $count
    }
    puts [format "cts: balance round %d, aim %.3f ns, mean %.3f ns, %d pad buffers" $round $target $mean $added]
    if {$added == 0} break
    detailed_placement
    estimate_parasitics -placement
}

# Report each group against the mean register arrival
foreach group $groups {
    lassign $group kind entry root
    set arrival($entry) [group_arrival $entry]
}
set mean [register_mean]
puts [format "cts: mean register clock arrival %.3f ns at the slow corner" $mean]
foreach group $groups {
    lassign $group kind entry root
    set early [expr {$mean - $arrival($entry)}]
    puts [format "cts: %-4s %-18s %4d pins, %2d pads, arrival %.3f ns, %6.3f ns early" $kind $entry \
        [llength $measured($entry)] $pads($entry) $arrival($entry) $early]
    if {$kind eq "sram" && ($early > $sram_clock_early_limit || $early < 0)} {
        puts "cts: warning, $root clock outside 0 to $sram_clock_early_limit ns early"
    }
}
report_clock_latency
report_clock_skew

# Keep the trunk as built during repair
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]

# Buffer the ports
# The placed netlist leaves some ports straight on logic, and every port
# that switches needs a cell of its own between it and the logic.
buffer_ports
global_connect

# Repair limits, setup and hold at both corners
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $cts_max_utilization
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $cts_max_utilization
buffer_bare_ports
global_connect

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slacks cts
report_clock_skew
report_design_area

# Free the trunk for routing
unset_dont_touch [get_cells $trunk_cells]
unset_dont_touch [get_nets $trunk_nets]

save_stage cts
