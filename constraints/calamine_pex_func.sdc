# Calamine-PEX functional mode

# Clocks
set clk_period 6.45
set apb_period 20.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.19 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk apb_pclk}]

# Propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the test pins
# Sign-off holds scan_en and test_mode at their functional value. The flow
# reads this file with both pins free, so that scan paths and the reset
# bypass are timed and repaired with the rest.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]   ;# scan shift is off in functional use
    set_case_analysis 0 [get_ports test_mode] ;# reset synchronizers are in the path in functional use
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# West composite port
set comp_inputs [get_ports {comp_valid comp_sym_start comp_i[*] comp_q[*]}]
set_input_delay {*}$clk_outside -max 2.6 $comp_inputs
set_input_delay {*}$clk_outside -min 0.0 $comp_inputs
set_output_delay {*}$clk_outside -max 2.6 [get_ports comp_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports comp_ready]

# East polar port
set_input_delay {*}$clk_outside -max 3.1 [get_ports polar_strobe]
set_input_delay {*}$clk_outside -min 0.0 [get_ports polar_strobe]
set polar_outputs [get_ports {polar_env[*] polar_phase[*] polar_valid}]
set_output_delay {*}$clk_outside -max 3.1 $polar_outputs
set_output_delay {*}$clk_outside -min 0.0 $polar_outputs

# APB port
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Test pins, 40% of the clock that shifts them
set clk_test [expr {0.4 * $clk_period}]
set apb_test [expr {0.4 * $apb_period}]
set clk_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max $clk_test $clk_test_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_test_inputs
set_output_delay {*}$clk_outside -max $clk_test $clk_test_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_test_outputs
set_input_delay {*}$apb_outside -max $apb_test [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max $apb_test [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[15]}]

# Gates on the chain outputs
# scan_en reaches every scan_out through the gate that holds it low outside
# shift. With scan_en free in the flow, this test-only path is timed against
# the port budgets (and as a crossing for scan_out[15]) and can never meet
# them through the scan_en buffer tree. Sign-off's functional mode holds
# scan_en at 0, where the path does not exist, so the exception is for the
# flow alone. Each shift-mode file holds scan_en or bounds this path itself.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
}

# Asynchronous resets
# Both resets are asserted asynchronously and released through a
# synchronizer, so they have no clock. Bound their way to the synchronizers
# and give up the hold check, which has no edge to refer to.
set reset_inputs [get_ports {rst_n apb_presetn}]
set_max_delay $clk_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings between clk and apb_pclk
# From compute to APB, the configuration request and the clip and status
# event requests each pass a two-flop synchronizer. The clocks are
# asynchronous, so bound the path to one compute period and drop hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# From APB to compute, ENABLE and every acknowledge pass a synchronizer, and
# the LEVELS hold register is stable while the request is high. Bound the
# path to one compute period and drop hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
