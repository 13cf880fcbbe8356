set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk
if {![info exists core_period]} {
  set core_period 937
}
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period $core_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode: scan_en is held at 1 in scan shift and at 0 in functional timing
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register file macro has a typical view only, so it takes 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# inputs from top flops
# A top flop launches the reset: 110 ps of clock-to-output at the slow corner and 70 ps for a
# repeater and 120 um of wire. The least arrival is the top flop's clock-to-output at the fast
# corner, 35 ps.
set from_top_flop_max 180
set from_top_flop_min 35
set_input_delay {*}$outside -max $from_top_flop_max [get_ports rst_n]
set_input_delay {*}$outside -min $from_top_flop_min [get_ports rst_n]

# outputs to top flops
# 70 ps of repeater and wire, and 30 ps of setup at the top flop.
set to_top_flop 100
set_output_delay {*}$outside -max $to_top_flop [get_ports st_*]
set_output_delay {*}$outside -min 0 [get_ports st_*]

# banks
# The bank ports meet the other partition with no top flop between. Of the 909 ps left after
# uncertainty, the launching partition takes 250 ps to its pin, the top's wire 150 ps for up to
# 160 um with repeaters, and the capturing partition the remaining 509 ps.
if {![info exists partition_launch]} {
  set partition_launch 250
  set from_partition_max 400
}
set from_partition_min 35
set to_partition [expr {$core_period - $partition_launch}]
set partition_inputs [get_ports {ahq*_valid ahq*_slot* ahq*_cslot* ahq*_rec*}]
set partition_outputs [get_ports {ahq*_ready ahs*}]
set_input_delay {*}$outside -max $from_partition_max $partition_inputs
set_input_delay {*}$outside -min $from_partition_min $partition_inputs
set_output_delay {*}$outside -max $to_partition $partition_outputs
set_output_delay {*}$outside -min 0 $partition_outputs

# scan
# The chains run straight to the top's scan ports, up to 330 um away: the port's own 94 ps in
# functional mode and 250 ps of wire.
set scan_budget 350
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# shader side
# These pins reach the top's ports with no top flop between: 142 um from the north edge, which
# the first top placement crossed in 105 ps with four repeaters. Responses carry the rev B
# budget of 515 ps from the start, so the ECO needs no change inside the partition. Requests
# keep 420 ps in both revisions.
set shader_wire 105
set response_budget [expr {515 + $shader_wire}]
set request_budget [expr {420 + $shader_wire}]
set_input_delay {*}$outside -max $response_budget [get_ports {ah_rsp_valid ah_rsp_tag* ah_rsp_kind*}]
set_input_delay {*}$outside -min 0 [get_ports {ah_rsp_valid ah_rsp_tag* ah_rsp_kind*}]
set_output_delay {*}$outside -max $response_budget [get_ports ah_rsp_ready]
set_output_delay {*}$outside -min 0 [get_ports ah_rsp_ready]
set_input_delay {*}$outside -max $request_budget [get_ports ah_req_ready]
set_input_delay {*}$outside -min 0 [get_ports ah_req_ready]
set_output_delay {*}$outside -max $request_budget [get_ports {ah_req_valid ah_req_data*}]
set_output_delay {*}$outside -min 0 [get_ports {ah_req_valid ah_req_data*}]
