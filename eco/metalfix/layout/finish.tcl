source eco/metalfix/layout/setup.tcl
source flow/common/final_views.tcl

# liberty of the slow corner
foreach lib $corner_libs(SS) {
  read_liberty $lib
}
foreach partition $partitions {
  read_liberty $flow_dir/$partition/views/${partition}_slow.lib
}

read_level_lefs
read_def $results/spliced.def
load_block
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# router check against the base's: none on a touched net, none added
set touched [read_names $results/touched_nets.txt]
check_routing $results/reports/finish_drc.rpt
lassign [count_violations $results/reports/finish_drc.rpt $touched] violations on_touched
lassign [count_violations $results/reports/base_drc.rpt $touched] base_violations base_on_touched
set file [open $results/reports/finish_summary.txt w]
puts $file "router_violations_base $base_violations"
puts $file "router_violations $violations"
puts $file "router_violations_on_touched_nets $on_touched"
close $file
puts "router violations: base $base_violations, fix $violations, $on_touched on touched nets"

extract_parasitics -for_timing
write_final_views $results $platform_dir $partitions $flow_dir

# the flow's views stage reads the finished database by this name
file copy -force $results/final.odb $results/finish.odb

if {$on_touched > 0 || $violations > $base_violations} {
  error "metal fix: $violations router violations against the base's $base_violations, $on_touched on touched nets"
}
