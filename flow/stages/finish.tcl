set corners {slow fast}
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/final_views.tcl
source flow/common/buffer_trees.tcl

set_propagated_clock [all_clocks]

# timing repair on the routed design
# Levels that set routed_setup_margin repair setup and hold on extracted parasitics, route the
# changed nets again and keep a round only where it gains; the stage fails if the router is left
# with a violation.
if {[info exists routed_setup_margin]} {
  # buffers of the scan enable's tree
  # Case analysis holds scan_en constant, so the routed repair sees no slew on its tree and sized
  # its buffers down (BUFx10 to BUFx2), while sign-off judges that slew. Levels that set
  # keep_case_trees hold the tree's buffers as placement sized them, for the repair alone.
  set case_tree_cells {}
  if {[info exists keep_case_trees] && $keep_case_trees} {
    set case_tree_cells [get_cells [dict get [port_buffer_trees scan_en] cells]]
    set_dont_touch $case_tree_cells
    puts "scan_en tree: [llength $case_tree_cells] buffers held through the routed repair"
  }

  # port budgets from the routed clock arrivals
  # The SDC counts port budgets from the clock arrival of the register nearest the mean, which
  # setup.tcl picked before the routed parasitics were read. Levels that set
  # routed_repair_rereads_sdc pick it again on the extracted design, as sign-off does, so the
  # repair sees the port paths that sign-off sees.
  if {[info exists routed_repair_rereads_sdc] && $routed_repair_rereads_sdc} {
    extract_parasitics -for_timing
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  }
  set routed_repair_options {}
  if {[info exists routed_repair_skips_design] && $routed_repair_skips_design} {
    lappend routed_repair_options -skip_design
  }
  if {[info exists routed_repair_closes_reachable] && $routed_repair_closes_reachable} {
    set_opt_config -close_reachable 1
  }
  repair_routed_design $routed_setup_margin $hold_margin {*}$routed_repair_options
  if {[llength $case_tree_cells] > 0} {
    unset_dont_touch $case_tree_cells
  }
  set routed_violations [detailed_route_num_drvs]
  set summary [open $results/reports/finish_route_summary.txt w]
  puts $summary "router_violations $routed_violations"
  close $summary
  puts "router violations after the routed repair: $routed_violations"
  if {$routed_violations > 0} {
    error "$routed_violations router violations after the routed repair"
  }
}

# fill
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect

extract_parasitics -for_timing
report_stage
foreach {label constraints} $report_sdcs {
  read_sdc $constraints
  set_propagated_clock [all_clocks]
  report_checks -path_delay max -group_path_count 50 -format end > $results/reports/finish${label}_ends.txt
  report_checks -path_delay min -group_path_count 50 -format end > $results/reports/finish${label}_hold_ends.txt
  report_stage $label
}

# kept and spare cells
# Every cell listed by the floorplan stage (u_keep_*) and by the spares stage must reach the
# finished layout under its name with its master; the stage fails otherwise, after writing the
# database for diagnosis.
set block [ord::get_db_block]
set listed 0
set lost {}
foreach list_file [list $results/reports/kept_cells.txt $results/reports/spare_cells.txt] {
  set channel [open $list_file]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line name master_name
    incr listed
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend lost "$name ($master_name) is missing"
    } elseif {[[$inst getMaster] getName] ne $master_name} {
      lappend lost "$name is [[$inst getMaster] getName], was $master_name"
    }
  }
  close $channel
}
puts "kept and spare cells: [expr {$listed - [llength $lost]}] of $listed with their masters"

write_db $results/finish.odb
write_def $results/finish.def
write_final_views $results $platform_dir $partitions $flow_dir

if {[llength $lost] > 0} {
  puts [join $lost \n]
  error "[llength $lost] kept or spare cells lost or changed"
}
