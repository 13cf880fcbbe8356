set level $::env(LEVEL)
set results $::env(RESULTS)
source flow/common/libraries.tcl
source flow/common/settings.tcl

set_thread_count $::env(THREADS)

# libraries
read_liberty -dont_use $dont_use_synthesis $slow_libs
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs
flow_source $platform_dir/setRC.tcl

# partitions at the top
# Each partition is a black box until its timing view exists; the view then gives its arcs.
foreach partition $partitions {
  set view $flow_dir/$partition/views/${partition}_slow.lib
  if {[file exists $view]} {
    read_liberty $view
  } else {
    read_rtl -blackbox $partition
  }
}

# rtl
# Modules come from rtl/ by name, one per file, so only the level's own files are read.
read_rtl -top $level -library_dir rtl rtl/hitbuf_pkg.sv rtl/$level.sv

# registers and clock gates
# Registers keep their names, values and polarity, so the RTL check can pair them. Enables of
# four or more flops become ICGx1 gates beside the RTL's own.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

read_sdc -read_dir /opt/signoff $::env(SDC)
# the stages and hints guide the equivalence check past the inferred clock gates
synthesize -stages $results/synth_stages

report_results
report_results > $results/reports/synth_results.txt
report_cell_usage > $results/reports/synth_cells.txt
report_estimate > $results/reports/synth_estimate.txt
report_checks -path_count 20 > $results/reports/synth_paths.txt
write_register_record $results/synth_registers.tsv
write_hints $results/synth_hints
write_netlist $results/synth.v
