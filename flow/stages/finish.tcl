set corners {slow fast}
source flow/common/setup.tcl
source flow/common/report.tcl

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
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_spef $results/final.spef

# gds
# The register files have no layout; a partition's GDS comes from its own finish stage.
set gds_files [list \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
foreach partition $partitions {
  lappend gds_files build/flow/$partition/final.gds
}
write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $gds_files -allow_empty {fakeregfile_128x64} \
  -blocks $partitions $results/final.gds
