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

# the register files have a typical view only, so they take 10%: 128 words in the release, 64 in
# the derivative
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# inputs from top flops
# A top flop launches these: 110 ps of clock-to-output at the slow corner and 70 ps for a
# repeater and 120 um of wire, the longest run from the crossbar region to a bank pin. The
# least arrival is the top flop's clock-to-output at the fast corner, 35 ps.
set from_top_flop_max 180
set from_top_flop_min 35
set top_flop_inputs [get_ports {rst_n xb_valid xb_cand* xb_beg* xb_end* ret_ready}]
set_input_delay {*}$outside -max $from_top_flop_max $top_flop_inputs
set_input_delay {*}$outside -min $from_top_flop_min $top_flop_inputs

# outputs to top flops
# 70 ps of repeater and wire, and 30 ps of setup at the top flop.
set to_top_flop 100
set top_flop_outputs [get_ports {du_* ret_valid ret_slot* ret_rec* st_*}]
set_output_delay {*}$outside -max $to_top_flop $top_flop_outputs
set_output_delay {*}$outside -min 0 $top_flop_outputs

# any-hit partition
# The any-hit ports meet the other partition with no top flop between. Of the 909 ps left after
# uncertainty, the launching partition takes 250 ps to its pin, the top's wire 150 ps for up to
# 160 um with repeaters, and the capturing partition the remaining 509 ps.
if {![info exists partition_launch]} {
  set partition_launch 250
  set from_partition_max 400
}
set from_partition_min 35
set to_partition [expr {$core_period - $partition_launch}]
set partition_inputs [get_ports {ahq_ready ahs_*}]
set partition_outputs [get_ports {ahq_valid ahq_slot* ahq_cslot* ahq_rec*}]
set_input_delay {*}$outside -max $from_partition_max $partition_inputs
set_input_delay {*}$outside -min $from_partition_min $partition_inputs
set_output_delay {*}$outside -max $to_partition $partition_outputs
set_output_delay {*}$outside -min 0 $partition_outputs

# crossbar ready
# The crossbar reads xb_ready in its own logic before a flop, so the bank keeps it to 250 ps at
# its pin, as on the ports that meet the other partition.
set_output_delay {*}$outside -max $to_partition [get_ports xb_ready]
set_output_delay {*}$outside -min 0 [get_ports xb_ready]

# scan
# The chains run straight to the top's scan ports, up to 330 um away: the port's own 94 ps in
# functional mode and 250 ps of wire.
set scan_budget 350
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
