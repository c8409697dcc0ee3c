# Spare cells

if {![info exists spare_cells]} {
    return
}
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]

# List the placed registers
set register_list $flow_dir/spare_registers.csv
set out [open $register_list w]
puts $out "kind,name,x,y"
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set box [$inst getBBox]
    puts $out [format "flop,%s,%.3f,%.3f" [$inst getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}
close $out

# Plan one cluster in every tile, where its registers lie
exec python3 [file join [file dirname [info script]] spares.py] --floorplan $flow_dir/floorplan.json \
    --flops $register_list --tcl $flow_dir/spare_plan.tcl --csv $flow_dir/spare_plan.csv >@ stdout 2>@ stderr
source $flow_dir/spare_plan.tcl

# Build each cluster
set tie_master [$db findMaster $spare_tie_cell]
set row_step [microns $row_height]
set site_step [microns $site_width]
set row_limit [microns $spare_row_width]
set area 0
foreach cluster $spare_plan {
    lassign $cluster label x y
    set members {}
    set inputs {}
    foreach {role cell} $spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${label}_$role]
        lappend members $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }

    # Tie every input low, no tie cell past the fanout limit
    set ties [expr {int(ceil([llength $inputs] / double($spare_tie_fanout)))}]
    for {set index 0} {$index < $ties} {incr index} {
        set tie [odb::dbInst_create $block $tie_master spare_${label}_tie_$index]
        set net [odb::dbNet_create $block spare_${label}_tie_${index}_net]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        set first [expr {[llength $inputs] * $index / $ties}]
        set last [expr {[llength $inputs] * ($index + 1) / $ties - 1}]
        foreach iterm [lrange $inputs $first $last] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend members $tie
    }

    # Keep repair off the gates and ties
    # A dont_touch flop stops the tree builder (ODB-0370), so the flop stays
    # free. Its clock pin is tied, so no tree reaches it, and nothing reads
    # its output, so repair has no path through it.
    foreach inst $members {
        if {[$inst findITerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }

    # Stack the cells in rows around the point, for legalizing with the rest
    set rows {}
    set current {}
    set width 0
    foreach inst $members {
        set cell_width [[$inst getMaster] getWidth]
        if {$width > 0 && $width + $cell_width > $row_limit} {
            lappend rows [list $width $current]
            set current {}
            set width 0
        }
        lappend current $inst
        incr width $cell_width
        incr area [expr {$cell_width * [[$inst getMaster] getHeight]}]
    }
    lappend rows [list $width $current]
    set first_row [expr {round(([microns $y] - [$core yMin]) / double($row_step) - [llength $rows] / 2.0)}]
    foreach entry $rows {
        lassign $entry width row_cells
        set left [expr {[$core xMin] + round(([microns $x] - $width / 2.0 - [$core xMin]) / $site_step) * $site_step}]
        foreach inst $row_cells {
            $inst setOrient [expr {$first_row % 2 == 0 ? "R0" : "MX"}]
            $inst setLocation $left [expr {[$core yMin] + $first_row * $row_step}]
            $inst setPlacementStatus PLACED
            incr left [[$inst getMaster] getWidth]
        }
        incr first_row
    }
}
global_connect
puts [format "spares: %d clusters, %d cells, %.1f um2" [llength $spare_plan] \
    [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]] \
    [expr {double($area) / $units / $units}]]
