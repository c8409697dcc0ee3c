# Timing of one mode on the routed layout

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
set mode [setting_from_env FLOW_MODE func]
set design_sdc [setting_from_env FLOW_MODE_SDC $design_sdc]
set clock_tree_built 1
puts "mode_timing: $mode mode from $design_sdc"
load_routing_stage final
set report_dir $flow_dir/reports
file mkdir $report_dir

# Time on extracted wires
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corner_slacks $mode
set timing_report $report_dir/final_${mode}_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $timing_report
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 >> $timing_report
report_checks -path_delay max -scenes fast -group_path_count 5 -digits 3 >> $timing_report
report_checks -path_delay max -scenes slow -format end -group_path_count 100 > $report_dir/final_${mode}_setup_endpoints.rpt
report_checks -path_delay min -scenes fast -format end -group_path_count 100 > $report_dir/final_${mode}_hold_endpoints.rpt

# Report the scan enable at its three kinds of load
# Scan flops and clock gates both take it on SCE, and each scan_out gate on B.
# Spare flops are the same cell with SCE tied, so they are left out.
set scan_flops {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_sdfrbp*"] {
    if {![string match spare_* [get_full_name $cell]]} {
        lappend scan_flops $cell
    }
}
set scan_en_loads [dict create \
    "scan muxes" [get_pins -of_objects $scan_flops -filter "name == SCE"] \
    "clock gate test enables" [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp*"] -filter "name == SCE"] \
    "scan_out gates" [get_pins {scan_out_gate_*/B}]]
set scan_en_report $report_dir/final_${mode}_scan_en.rpt
set channel [open $scan_en_report w]
dict for {kind pins} $scan_en_loads {
    foreach corner {slow fast} {
        set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay max -scenes $corner \
            -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            set line [format "%-24s %-5s %4d pins, no timed path" $kind $corner [llength $pins]]
        } else {
            set path [lindex $paths 0]
            set line [format "%-24s %-5s %4d pins, worst slack %.3f ns, arrival %.3f ns at %s" $kind $corner \
                [llength $pins] [get_property $path slack] [get_property $path arrival] \
                [get_full_name [get_property $path endpoint]]]
        }
        puts "mode_timing: scan_en $line"
        puts $channel $line
    }
}
close $channel

# Fail on a missed setup or hold
set missed {}
foreach corner {slow fast} {
    foreach {side label} {max setup min hold} {
        foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
            set slack [get_property $path slack]
            if {$slack < 0} {
                lappend missed [format "%s %s %.3f ns at %s" $corner $label $slack \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
    }
}
foreach item $missed {
    puts "mode_timing: $mode misses $item"
}
if {[llength $missed]} {
    error "mode_timing: the $mode mode misses setup or hold, see $timing_report"
}
puts "mode_timing: the $mode mode meets setup and hold at both corners"
