# Metal-only edits and incremental routing on the routed database of 1.3

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow settings_route.tcl]
source [file join [file dirname [info script]] .. eco settings.tcl]
set clock_tree_built 1
set eco_start [setting_from_env ECO_START build/v1_3/flow/final.odb]
set eco_edits [setting_from_env ECO_EDITS v1_4/edits.tcl]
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
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $trunk_layers
set block [ord::get_db_block]
set db [ord::get_db]
source $eco_edits
report_corner_slacks eco_start

# Record the start
# Every cell and its place are noted, so that the end can show that only
# wires changed.
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Note every net's wire shapes, to find the ones that routing changes
# The router may move a net of the same length to other tracks, so the
# shapes themselves are compared, not only the length.
proc wire_shapes {wire} {
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set shapes {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list [$via getName] [$shape xMin] [$shape yMin]]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

set wire_before [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set wire_before [$net getName] [wire_shapes $wire]
    }
}
puts "eco: [dict size $start_cells] cells and [llength [$block getNets]] nets at the start"

global_route -start_incremental

# Name an instance or net as the database does
proc db_name {name} {
    return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $name/$pin"
    }
    return $iterm
}

# Find the net that an entry names, making a new one where needed
proc eco_source {reference} {
    lassign $reference kind first second
    switch $kind {
        net {
            set net [$::block findNet [db_name $first]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block [db_name $first]]
                puts "eco: new net $first"
            }
            return $net
        }
        pin {
            set net [[find_iterm $first $second] getNet]
            if {$net eq "NULL"} {
                error "eco: $first/$second has no net"
            }
            return $net
        }
        cycle {
            foreach entry $::eco_slot_cycle_flops {
                lassign $entry flop bit
                if {$bit == $first} {
                    return [[find_iterm $flop Q] getNet]
                }
            }
            error "eco: no flop for slot_cycle bit $first"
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

# Resolve every entry before any edit, since an entry may name the net
# that an earlier entry takes a pin from
# The list is read line by line, so that it can carry comments.
set edits {}
foreach line [split $eco_connections "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [lindex $line 0] name pin reference
    lappend edits [list [find_iterm $name $pin] $name $pin [eco_source $reference] $reference]
}

# Join the pins to their nets
# The spares and their tie nets are dont_touch, which the edit lifts for
# its own pins and then puts back, so that no later step resizes them.
set touched [dict create]
set used_cells [dict create]
foreach edit $edits {
    lassign $edit iterm name pin net reference
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched $old 1
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    dict set touched $net 1
    if {[string match spare_* $name]} {
        dict set used_cells $name 1
    }
    puts "eco: $name/$pin on [$net getName]"
}
puts "eco: [llength $edits] pins joined, [dict size $used_cells] spare cells used"

# Hold every touched net to the kit's fanout limit
proc net_readers {net} {
    set readers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode_cell} {
            incr readers
        }
    }
    return $readers
}

foreach net [dict keys $touched] {
    if {[net_readers $net] > $eco_max_fanout} {
        error "eco: [$net getName] has [net_readers $net] loads, over the limit of $eco_max_fanout"
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers + [llength [$net getBTerms]] == 0 && [net_readers $net] > 0} {
        error "eco: [$net getName] has loads and no driver"
    }
}

# Note the spare cells in use, for the final stage's reports
set cells_report [open $flow_dir/reports/eco_cells.tsv w]
puts $cells_report "name\tmaster\tx\ty\tunit"
foreach name [lsort [dict keys $used_cells]] {
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    puts $cells_report [format "%s\t%s\t%.3f\t%.3f\t%s" $name [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] $eco_unit]
}
close $cells_report

# The nets to route again, tie nets that lost every load aside
set reroute {}
foreach net [dict keys $touched] {
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    lappend reroute $net
}
set route_list [open $flow_dir/reports/eco_nets.txt w]
foreach net $reroute {
    puts $route_list [$net getName]
}
close $route_list
puts "eco: [llength $reroute] nets to route again"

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

# Find the nets whose wires changed
set changed_nets {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $wire_before $name] || [dict get $wire_before $name] ne [wire_shapes $wire]} {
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

# Show that no cell was added, removed, moved or turned
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} {
        puts "eco: cell $name differs from the start"
        incr changed_cells
    }
}
set changed_cells [expr {$changed_cells + [dict size $start_cells] - [llength [$block getInsts]]}]
puts "eco: $changed_cells cells differ from the start"
if {$changed_cells != 0} {
    error "eco: a metal-only change may not touch a cell"
}

# Count what is left
drt::check_drc -output_file $flow_dir/reports/eco_route_check.rpt
set category [$block findMarkerCategory DRC]
set violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "eco: $violations router violations"
puts "eco: [check_antennas -report_file $flow_dir/reports/eco_route_antennas.rpt] antenna violations"

save_stage eco_routed
