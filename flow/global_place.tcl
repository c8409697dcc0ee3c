# First global placement

source [file join [file dirname [info script]] load.tcl]
load_stage 3_grid
set block [ord::get_db_block]

# Spread the cells
global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
report_worst_slack -max
report_design_area

# Find the clock port behind each register
# Clock gates pass their CLK input on, and buffers or inverters their one
# input, so the walk goes back net by net to the port.
array set root_of_net {}
proc clock_root {net} {
    if {$net eq "NULL"} {
        return ""
    }
    set name [$net getName]
    if {[info exists ::root_of_net($name)]} {
        return $::root_of_net($name)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set inputs {}
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal]} {
                    lappend inputs $pin
                }
            }
            if {[[$driver getMaster] getName] in $::scan_clock_gate_cells} {
                set root [clock_root [[$driver findITerm CLK] getNet]]
            } elseif {[llength $inputs] == 1} {
                set root [clock_root [[lindex $inputs 0] getNet]]
            }
        }
    }
    set ::root_of_net($name) $root
    return $root
}

# List the scan flops for chain ordering
set flops {}
array set domain_of {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lappend flops $inst
    set domain_of([$inst getName]) [clock_root [[$inst findITerm CLK] getNet]]
}

# Mark flops that may not end a chain
# A chain must not end on the first stage of a synchronizer, found by name
# or by a D input straight from another clock, a port or a tie cell.
set units [$block getDbUnitsPerMicron]
set out [open $flow_dir/4_scan_flops.csv w]
puts $out "kind,name,x,y,domain,end_ok"
set counts [dict create]
foreach inst $flops {
    set name [$inst getName]
    set end_ok [expr {![regexp -- $scan_first_stage_pattern $name]}]
    set data_net [[$inst findITerm D] getNet]
    if {$data_net ne "NULL"} {
        if {[llength [$data_net getBTerms]] > 0} {
            set end_ok 0
        }
        foreach iterm [$data_net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {$master in $tie_cells} {
                set end_ok 0
            } elseif {[info exists domain_of([$driver getName])] \
                    && $domain_of([$driver getName]) ne $domain_of($name)} {
                set end_ok 0
            }
        }
    }
    set box [$inst getBBox]
    puts $out [format "flop,%s,%.3f,%.3f,%s,%d" $name \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] $domain_of($name) $end_ok]
    dict incr counts "$domain_of($name) end_ok=$end_ok"
}
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    puts $out [format "port,%s,%.3f,%.3f,," [$bterm getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}
close $out
dict for {key count} $counts {
    puts "global_place: $count scan flops, clock $key"
}

save_stage 4_global
