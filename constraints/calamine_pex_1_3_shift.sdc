# Calamine-PEX scan shift and capture mode

# Clocks
set test_period 20.0
create_clock -name clk -period $test_period [get_ports clk]
create_clock -name apb_pclk -period $test_period [get_ports apb_pclk]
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

# Hold test_mode
# scan_en is left free, so that both shift and capture are timed here.
set_case_analysis 1 [get_ports test_mode] ;# resets come straight from their pins under test

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival, 40% of the test period
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]
set budget [expr {0.4 * $test_period}]

# Compute side ports and chains 0 to 14
set clk_inputs [get_ports {comp_valid comp_sym_start comp_i[*] comp_q[*] polar_strobe
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {comp_ready polar_env[*] polar_phase[*] polar_valid
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max $budget $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max $budget $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# APB ports and chain 15
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$apb_outside -max $budget $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max $budget $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Held test pin, timed like the other compute inputs
set_input_delay {*}$clk_outside -max $budget [get_ports test_mode]
set_input_delay {*}$clk_outside -min 0.0 [get_ports test_mode]

# Scan enable
# The tester changes scan_en only while both test clocks are stopped, so it
# is bound like an asynchronous input, with no clock of its own. Timed on
# clk, it would reach chain 15 and scan_out[15] as a crossing, which a bound
# of one compute period can't hold behind an input delay of 8 ns. Timed on
# both clocks, each cross pairing through it could only be taken out, and
# sign-off wants every path between the clocks bounded. Bound its way to
# every scan mux and clock gate test enable to one compute period, and give
# up the hold check, which has no edge to refer to.
set compute_period 6.45
set_max_delay $compute_period -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# End the same bound at the scan_en input of each scan_out gate. The output
# delays of scan_out count from a clock edge, which scan_en does not start
# from, so the timer cuts its way to the ports at the gate.
set_max_delay $compute_period -ignore_clock_latency -from [get_ports scan_en] \
    -to [get_pins {scan_out_gate_*/B}]

# Asynchronous resets
# Under test_mode the resets reach every register straight from their pins,
# with no clock of their own. Bound that way to one compute period, as in
# functional use, and give up the hold check, which has no edge to refer to.
set reset_inputs [get_ports {rst_n apb_presetn}]
set_max_delay $compute_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings between clk and apb_pclk
# The tester drives the two clocks apart and no chain crosses a domain, so
# paths from clk registers to apb_pclk registers are functional crossings
# through a synchronizer. Bound them to one compute period and drop hold.
# The bounds name registers rather than clocks. Bounds between the clocks
# would also take in a port timed on one clock that reaches the other's
# registers or ports, such as scan_en into chain 15 and scan_out[15] were
# it timed on clk.
set clk_registers [all_registers -clock clk]
set apb_registers [all_registers -clock apb_pclk]
set_max_delay $compute_period -ignore_clock_latency -from $clk_registers -to $apb_registers
set_false_path -hold -from $clk_registers -to $apb_registers

# The same holds from apb_pclk registers to clk registers, which pass a
# synchronizer or a hold register behind a synchronized request.
set_max_delay $compute_period -ignore_clock_latency -from $apb_registers -to $clk_registers
set_false_path -hold -from $apb_registers -to $clk_registers
