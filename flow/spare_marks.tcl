# Spare cluster marks for the layout pictures

# At the scale of the whole block a cluster is a few pixels, so a ring
# marks its centre as well.
set spare_marks {}
if {[info exists spare_cells]} {
    set spare_marks [list {gui::set_display_controls "Misc/Labels" visible true} \
        {select -type Inst -name spare_* -highlight 1}]

    # Gather the cell centres of each cluster
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_(\w+?_\d\d)_} [$inst getName] -> label]} continue
        set box [$inst getBBox]
        lappend spare_points($label) [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    }

    # Ring each cluster's mean centre
    foreach label [lsort [array names spare_points]] {
        set x_sum 0.0
        set y_sum 0.0
        foreach {x y} $spare_points($label) {
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
        }
        set count [expr {[llength $spare_points($label)] / 2}]
        lappend spare_marks [list add_label -position [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]] \
            -anchor center -color yellow -size 16 o]
    }
}
