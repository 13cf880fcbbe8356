# Constraints of one mode read by the timer on the hand-off netlists: clock periods, scan_en held
# at the mode's value, and one port of each interface timed against its revision's budget.
source flow/common/libraries.tcl
source handoff/ports.tcl
set views $::env(HANDOFF_VIEWS)
set revision $::env(HANDOFF_REVISION)
set mode $::env(HANDOFF_MODE)

# budgets in ps, as the specification gives them for each revision
# The ready of an interface carries the budget of its valid, and the register port 40% of reg_clk.
set budgets {
  rev_a {cand0_valid 375 cand0_ready 375 ray_beg_valid 375 ray_end_ready 375 dupd0_valid 375
         ah_req_valid 420 ah_req_ready 420 ah_rsp_valid 375 ah_rsp_ready 375 ret_valid 330 ret_ready 330
         rp_req 4000 rp_ack 4000}
  rev_b {cand0_valid 469 cand0_ready 469 ray_beg_valid 375 ray_end_ready 375 dupd0_valid 375
         ah_req_valid 420 ah_req_ready 420 ah_rsp_valid 515 ah_rsp_ready 515 ret_valid 330 ret_ready 330
         rp_req 4000 rp_ack 4000}
}

# the 1.2 GHz grade keeps the base revision's budgets in ps at its own period
dict set budgets rev_a_1200 [dict get $budgets rev_a]
# the metal fix keeps each revision's budgets and period
dict set budgets rev_a_metalfix [dict get $budgets rev_a]
dict set budgets rev_b_metalfix [dict get $budgets rev_b]
# the 32-ray derivative has the base revision's pins, budgets and period
dict set budgets rev_a_r32 [dict get $budgets rev_a]
set core_periods {rev_a 937 rev_b 937 rev_a_1200 833 rev_a_metalfix 937 rev_b_metalfix 937 rev_a_r32 937}
set periods [dict create func [list clk [dict get $core_periods $revision] reg_clk 10000] shift {clk 10000 reg_clk 10000}]
set scan_enable {func 0 shift 1}

foreach lib $corner_libs(SS) {
  read_liberty $lib
}
foreach netlist {hitbuf_bank hitbuf_anyhit hitbuf} {
  read_verilog $views/$netlist.v
}
link_design hitbuf
read_sdc $views/hitbuf_$mode.sdc

set misses {}
dict for {clock period} [dict get $periods $mode] {
  set clocks [get_clocks -quiet $clock]
  if {[llength $clocks] != 1} {
    lappend misses "no clock $clock"
  } elseif {abs([get_property $clocks period] - $period) > 0.01} {
    lappend misses "$clock has a period of [get_property $clocks period] ps, not $period"
  }
}

set held [dict get $scan_enable $mode]
with_output_to_variable constant {report_constant [get_ports scan_en]}
if {![regexp "scan_en $held case=$held" $constant]} {
  lappend misses "scan_en is not held at $held: [string trim $constant]"
}

# each port's external delay, as the timer's path report gives it
dict for {port budget} [dict get $budgets $revision] {
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    with_output_to_variable report {report_checks -from [get_ports $port] -path_delay max -digits 1}
    set pattern {(-?[\d.]+)\s+[\d.]+ [v^] input external delay}
  } else {
    with_output_to_variable report {report_checks -to [get_ports $port] -path_delay max -digits 1}
    set pattern {(-?[\d.]+)\s+[\d.]+\s+output external delay}
  }
  if {![regexp $pattern $report -> delay]} {
    lappend misses "$port has no external delay in its path report"
  } elseif {abs(abs($delay) - $budget) > 0.05} {
    lappend misses "$port has an external delay of [expr {abs($delay)}] ps, not $budget"
  }
}

set summary "clk [dict get $periods $mode clk] ps, scan_en at $held, [dict size [dict get $budgets $revision]] port budgets as the revision's"
exit [report_view "sdc $mode" $misses $summary]
