# one corner a session, as sign-off times them; the base and the fix are timed alike
source flow/common/libraries.tcl
set level $::env(LEVEL)
set_thread_count $::env(THREADS)
source flow/common/settings.tcl
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set label $::env(TIMING_LABEL)

foreach lib $corner_libs([dict get {slow SS fast FF} $corner]) {
  read_liberty $lib
}
foreach partition $partitions {
  read_liberty $flow_dir/$partition/views/${partition}_$corner.lib
}
read_db $::env(TIMING_DATABASE)

# port budgets count from the registers' mean clock arrival, as after the tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
if {[info exists ::env(TIMING_SPEF)]} {
  write_spef $::env(TIMING_SPEF)
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set line [format "%-5s %-5s %-6s setup %8.1f ps  hold %8.1f ps" $label $corner $mode $setup $hold]
puts $line
set file [open $::env(TIMING_REPORT) a]
puts $file $line
close $file
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
