# Version 1.4 metal edits on the routed layout of version 1.3

# Each line joins one pin of a spare or of a 1.3 cell to a net, given as
# {net NAME} (made when new), {pin INSTANCE PIN} (the net on that pin) or
# {port NAME}. A pin that the list does not name keeps its net, so the
# spares' unused inputs stay on their tie nets.

# Unit whose function the used spares carry, for the checks that group
# cells by unit
set eco_unit u_input

# The schedule copy stores slot_cycle inverted (its reset value is 127 and
# the flop resets to 0), so the comparator below takes y = ~slot_cycle.
set eco_slot_cycle_flops {
    {u_sched.sched_west[76]$_DFF_PP1_ 0}
    {u_sched.sched_west[77]$_DFF_PP1_ 1}
    {u_sched.sched_west[78]$_DFF_PP1_ 2}
    {u_sched.sched_west[79]$_DFF_PP1_ 3}
    {u_sched.sched_west[80]$_DFF_PP1_ 4}
    {u_sched.sched_west[81]$_DFF_PP1_ 5}
    {u_sched.sched_west[82]$_DFF_PP1_ 6}
}

set eco_connections {
    # error_echo, in the cluster beside the writer's state and error flops
    {spare_input_01_nor2 A {pin u_input.sync_error$_DFF_PP0_ Q}}
    {spare_input_01_nor2 B {pin u_input.underrun_error$_DFF_PP0_ Q}}
    {spare_input_01_nor2 Y {net eco4_error_none}}
    {spare_input_01_inv_0 A {net eco4_error_none}}
    {spare_input_01_inv_0 Y {net eco4_error_any}}
    {spare_input_01_flop D {net eco4_error_any}}
    {spare_input_01_flop CLK {pin u_input.read_load_select$_DFF_PP0_ CLK}}
    {spare_input_01_flop RESET_B {pin u_input.write_word[26]$_DFFE_PP0P_ RESET_B}}
    {spare_input_01_flop Q {net eco4_error_echo}}

    # state != ENDED, and the underrun that may end the writer's stream
    {spare_input_01_inv_1 A {pin u_input.state[0]$_DFF_PP0_ Q}}
    {spare_input_01_inv_1 Y {net eco4_state0_n}}
    {spare_input_01_nand2 A {pin u_input.state[1]$_DFF_PP0_ Q}}
    {spare_input_01_nand2 B {net eco4_state0_n}}
    {spare_input_01_nand2 Y {net eco4_ended_n}}
    {spare_input_01_mux2 S {net eco4_ended_n}}
    {spare_input_01_mux2 A1 {pin _102665_ A}}
    {spare_input_01_mux2 X {net eco4_underrun_open}}
    {_102665_ A {net eco4_underrun_open}}

    # enable and not ENDED, inverted
    {spare_input_01_aoi22 A1 {pin _073729_ B}}
    {spare_input_01_aoi22 A2 {net eco4_ended_n}}
    {spare_input_01_aoi22 Y {net eco4_writer_hold_n}}

    # slot_cycle < 99, registered beside the flush flop
    {spare_stage2_01_nor2 A {cycle 6}}
    {spare_stage2_01_nor2 B {cycle 5}}
    {spare_stage2_01_nor2 Y {net eco4_cycle_high}}
    {spare_stage2_01_oai21 A1 {cycle 1}}
    {spare_stage2_01_oai21 A2 {cycle 0}}
    {spare_stage2_01_oai21 B1 {cycle 2}}
    {spare_stage2_01_oai21 Y {net eco4_cycle_low_n}}
    {spare_stage2_01_nand2 A {cycle 4}}
    {spare_stage2_01_nand2 B {cycle 3}}
    {spare_stage2_01_nand2 Y {net eco4_cycle_mid_n}}
    {spare_stage2_01_aoi22 A1 {net eco4_cycle_high}}
    {spare_stage2_01_aoi22 A2 {net eco4_cycle_mid_n}}
    {spare_stage2_01_aoi22 B1 {net eco4_cycle_high}}
    {spare_stage2_01_aoi22 B2 {net eco4_cycle_low_n}}
    {spare_stage2_01_aoi22 Y {net eco4_slot_short_raw}}
    {spare_stage2_01_buf A {net eco4_slot_short_raw}}
    {spare_stage2_01_buf X {net eco4_slot_short_d}}
    {spare_gap1_01_flop D {net eco4_slot_short_d}}
    {spare_gap1_01_flop CLK {pin u_sched.sched_west[75]$_DFF_PP0_ CLK}}
    {spare_gap1_01_flop RESET_B {pin u_sched.sched_west[75]$_DFF_PP0_ RESET_B}}
    {spare_gap1_01_flop Q {net eco4_slot_short}}

    # restart_writer = (flush && !echo_alone) || !enable || state == ENDED
    {spare_gap1_01_nand2 A {pin u_sched.sched_west[83]$_DFF_PP0_ Q}}
    {spare_gap1_01_nand2 B {net eco4_slot_short}}
    {spare_gap1_01_nand2 Y {net eco4_strobe_early_n}}
    {spare_gap1_01_mux2 S {net eco4_error_echo}}
    {spare_gap1_01_mux2 A1 {net eco4_strobe_early_n}}
    {spare_gap1_01_mux2 X {net eco4_echo_alone}}
    {spare_gap1_01_inv_0 A {pin _073729_ A_N}}
    {spare_gap1_01_inv_0 Y {net eco4_flush_n}}
    {spare_gap1_01_inv_1 A {net eco4_writer_hold_n}}
    {spare_gap1_01_inv_1 Y {net eco4_writer_hold}}
    {spare_gap1_01_oai21 A1 {net eco4_flush_n}}
    {spare_gap1_01_oai21 A2 {net eco4_echo_alone}}
    {spare_gap1_01_oai21 B1 {net eco4_writer_hold}}
    {spare_gap1_01_oai21 Y {net eco4_restart_raw}}
    {spare_gap1_01_buf A {net eco4_restart_raw}}
    {spare_gap1_01_buf X {net eco4_restart_writer}}

    # the writer's loads of restart move to restart_writer
    {_073732_ A {net eco4_restart_writer}}
    {_073747_ A_N {net eco4_restart_writer}}
    {_102736_ C1 {net eco4_restart_writer}}
    {_086767_ A {net eco4_restart_writer}}
}
