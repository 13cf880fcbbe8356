set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 937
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
# A top flop launches every input: 110 ps of clock-to-output at the slow corner and 70 ps for a
# repeater and 120 um of wire, the longest run from the crossbar region to a bank pin. The least
# arrival is the top flop's clock-to-output at the fast corner, 35 ps.
set from_top_flop_max 180
set from_top_flop_min 35
set top_flop_inputs [get_ports {rst_n xb_valid xb_cand* xb_beg* xb_end* ahq_ready ahs_* ret_ready scan_in*}]
set_input_delay {*}$outside -max $from_top_flop_max $top_flop_inputs
set_input_delay {*}$outside -min $from_top_flop_min $top_flop_inputs

# outputs to top flops
# 70 ps of repeater and wire, and 30 ps of setup at the top flop.
set to_top_flop 100
set_output_delay {*}$outside -max $to_top_flop [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
