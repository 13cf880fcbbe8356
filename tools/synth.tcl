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
  set view [partition_dir $partition]/views/${partition}_slow.lib
  if {[file exists $view]} {
    read_liberty $view
  } else {
    read_rtl -blackbox $partition
  }
}

# rtl
# Modules come from rtl/ by name, one per file, so only the level's own files are read.
read_rtl -top $level -library_dir rtl rtl/hitbuf_pkg.sv rtl/$level.sv
# the derivative's sizing, as NAME=VALUE words
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    read_rtl -define $define
  }
}

# registers and clock gates
# Registers keep their names, values and polarity, so the RTL check can pair them. Enables of
# four or more flops become ICGx1 gates beside the RTL's own.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

# kept cells
# A metal fix reconnects the cells of the kept modules (u_keep_*) by name, so each stays as
# written: no merge into its fan-out, no resizing, and no constant taken through a kept tie.
set kept_cells {}
foreach cell [get_cells -hierarchical -quiet *u_keep_*] {
  dict set kept_cells [get_full_name $cell] [get_property $cell ref_name]
}
puts "kept cells: [dict size $kept_cells]"
if {[dict size $kept_cells] > 0} {
  set_dont_touch [get_cells -hierarchical *u_keep_*]
}

read_sdc -read_dir /opt/signoff $::env(SDC)
# the stages and hints guide the equivalence check past the inferred clock gates
synthesize -effort $synth_effort -stages $results/synth_stages

report_results
report_results > $results/reports/synth_results.txt
report_cell_usage > $results/reports/synth_cells.txt
report_estimate > $results/reports/synth_estimate.txt
report_checks -path_count 20 > $results/reports/synth_paths.txt
write_register_record $results/synth_registers.tsv
write_hints $results/synth_hints
write_netlist $results/synth.v

# every kept cell is still there, by name and type, and its output is read
# A kept tie whose loads took its constant, or a kept gate merged past, leaves an output that
# nothing reads. make check-kept checks the connections against the kept modules.
set kept_report [open $results/reports/synth_kept.txt w]
set kept_misses 0
dict for {name type} $kept_cells {
  set cell [get_cells -quiet $name]
  if {[llength $cell] == 0} {
    puts $kept_report "MISS $name ($type): not in the netlist"
    incr kept_misses
    continue
  }
  set found [get_property $cell ref_name]
  set line "$name $found"
  set misses {}
  if {$found ne $type} {
    lappend misses "MISS $name: $found, written as $type"
  }
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -of_objects $pin]
    set pin_name [get_property $pin lib_pin_name]
    append line " $pin_name=[get_full_name $net]"
    if {[get_property $pin direction] eq "output" && [llength [get_pins -of_objects $net]] < 2} {
      lappend misses "MISS $name: nothing reads $pin_name"
    }
  }
  puts $kept_report $line
  foreach miss $misses {
    puts $kept_report $miss
    incr kept_misses
  }
}
close $kept_report
if {$kept_misses > 0} {
  error "kept cells: $kept_misses misses, see $results/reports/synth_kept.txt"
}
puts "kept cells: [dict size $kept_cells] in the netlist, each output read"
