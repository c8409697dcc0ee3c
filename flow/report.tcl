# Placement reports

source [file join [file dirname [info script]] load.tcl]
load_stage placed
set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir
estimate_parasitics -placement

# Report setup at the slow corner
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > $report_dir/placed_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $report_dir/placed_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_limits.rpt
check_setup -verbose > $report_dir/placed_check_setup.rpt
puts "report: setup at the slow corner"
report_worst_slack -max
report_tns
foreach group {clk apb_pclk asynchronous} {
    set paths [find_timing_paths -path_delay max -path_group $group]
    if {[llength $paths] > 0} {
        puts [format "report: worst slack of %s %.3f ns" $group [get_property [lindex $paths 0] slack]]
    }
}

# List the worst paths by unit
# The unit is the first u_ level of the instance path, as the synthesized
# names keep it (g_stage_5.u_stage_5.u_vector...).
proc unit_of {name} {
    foreach part [split $name ./] {
        if {[string match u_* $part]} {
            return $part
        }
    }
    return top
}
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend rows [list [get_property $path slack] [unit_of $start] [unit_of $end] $start $end]
}
set out [open $report_dir/placed_worst_paths.tsv w]
puts $out "slack_ns\tstart_unit\tend_unit\tstartpoint\tendpoint"
foreach row [lsort -real -index 0 $rows] {
    puts $out [format "%.3f\t%s\t%s\t%s\t%s" {*}$row]
}
close $out

# Measure the scan enable tree
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set level 0
set nets [list $enable_net]
set buffers 0
set widest 0
set sinks 0
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match *buf* [$master getName]] || [string match *inv* [$master getName]]} {
                incr buffers
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend next [$pin getNet]
                    }
                }
            } else {
                incr sinks
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr level
}
puts "report: $scan_enable_port tree has $buffers buffers in [expr {$level - 1}] levels, $sinks sinks, widest fanout $widest"

# Report area
report_design_area
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cells
    }
}
puts "report: $cells placed cells"
