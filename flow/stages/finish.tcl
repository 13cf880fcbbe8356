set corners {slow fast}
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/final_views.tcl

set_propagated_clock [all_clocks]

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

write_db $results/finish.odb
write_def $results/finish.def
write_final_views $results $platform_dir $partitions
