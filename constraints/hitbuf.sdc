set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# rev B raises these two budgets; its own file sets them before sourcing this one
if {![info exists candidate_budget]} {
  set candidate_budget 375
}
if {![info exists response_budget]} {
  set response_budget 375
}

# clk and reg_clk
if {![info exists core_period]} {
  set core_period 937
}
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period $core_period
}
set reg_clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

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
set register_outside [at_mean_arrival reg_clk]

# candidates
set_input_delay {*}$outside -max $candidate_budget [get_ports {cand*_valid cand*_hit*}]
set_input_delay {*}$outside -min 0 [get_ports {cand*_valid cand*_hit*}]
set_output_delay {*}$outside -max $candidate_budget [get_ports cand*_ready]
set_output_delay {*}$outside -min 0 [get_ports cand*_ready]

# ray begin and end
set_input_delay {*}$outside -max 375 [get_ports {ray_beg_valid ray_beg_tmax* ray_end_valid ray_end_id*}]
set_input_delay {*}$outside -min 0 [get_ports {ray_beg_valid ray_beg_tmax* ray_end_valid ray_end_id*}]
set_output_delay {*}$outside -max 375 [get_ports {ray_beg_ready ray_beg_id* ray_end_ready}]
set_output_delay {*}$outside -min 0 [get_ports {ray_beg_ready ray_beg_id* ray_end_ready}]

# distance updates
set_output_delay {*}$outside -max 375 [get_ports dupd*]
set_output_delay {*}$outside -min 0 [get_ports dupd*]

# any-hit requests
set_output_delay {*}$outside -max 420 [get_ports {ah_req_valid ah_req_data*}]
set_output_delay {*}$outside -min 0 [get_ports {ah_req_valid ah_req_data*}]
set_input_delay {*}$outside -max 420 [get_ports ah_req_ready]
set_input_delay {*}$outside -min 0 [get_ports ah_req_ready]

# any-hit responses
set_input_delay {*}$outside -max $response_budget [get_ports {ah_rsp_valid ah_rsp_tag* ah_rsp_kind*}]
set_input_delay {*}$outside -min 0 [get_ports {ah_rsp_valid ah_rsp_tag* ah_rsp_kind*}]
set_output_delay {*}$outside -max $response_budget [get_ports ah_rsp_ready]
set_output_delay {*}$outside -min 0 [get_ports ah_rsp_ready]

# return
set_output_delay {*}$outside -max 330 [get_ports {ret_valid ret_data*}]
set_output_delay {*}$outside -min 0 [get_ports {ret_valid ret_data*}]
set_input_delay {*}$outside -max 330 [get_ports ret_ready]
set_input_delay {*}$outside -min 0 [get_ports ret_ready]

# register port, 40% of reg_clk
set register_budget [expr {0.4 * $reg_clk_period}]
set_input_delay {*}$register_outside -max $register_budget [get_ports {rp_req rp_we rp_addr* rp_wdata*}]
set_input_delay {*}$register_outside -min 0 [get_ports {rp_req rp_we rp_addr* rp_wdata*}]
set_output_delay {*}$register_outside -max $register_budget [get_ports {rp_ack rp_rdata*}]
set_output_delay {*}$register_outside -min 0 [get_ports {rp_ack rp_rdata*}]

# resets and scan
# Resets take 40% of their clock. Chain 3 is the reg_clk chain, and reg_rst_n is on reg_clk too.
# Scan ports carry nothing in functional mode, so there they keep a tenth of the period, which
# bounds them; in shift they take 40% of the 10 ns clock.
set reset_budget [expr {0.4 * $clk_period}]
set scan_share 0.1
if {$mode eq "shift"} {
  set scan_share 0.4
}
set scan_budget [expr {$scan_share * $clk_period}]
set register_scan_budget [expr {$scan_share * $reg_clk_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
  if {$chain != 3} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max $scan_budget $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $scan_budget $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$register_outside -max $register_budget [get_ports reg_rst_n]
set_input_delay {*}$register_outside -min 0 [get_ports reg_rst_n]
set_input_delay {*}$register_outside -max $register_scan_budget [get_ports {scan_in[3]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$register_outside -max $register_scan_budget [get_ports {scan_out[3]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[3]}]

# clk and reg_clk crossings
# The register port's request and acknowledge cross through two-flop synchronizers, and its
# address and data words are held while they cross. Each crossing is bounded to one clk period
# so that the bits of a word arrive together; hold is not checked between the two clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
