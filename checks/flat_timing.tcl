source flow/common/libraries.tcl

# one corner a session, as sign-off times them
set corner $::env(FLAT_CORNER)
set skew_limit 100.0
set insertion_limit 595.0
set partitions {hitbuf_bank hitbuf_anyhit}

# a speed grade's layouts and constraints, else the release's
set flow_dir build/flow
set sdc constraints/hitbuf.sdc
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set flow_dir build/flow_$::env(GRADE)
  set sdc constraints/hitbuf_$::env(GRADE).sdc
}
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}

# a derivative's top places some of the release's partitions as they are, from the release's folder
set partition_dirs {}
foreach partition $partitions {
  dict set partition_dirs $partition $flow_dir/$partition
}
if {[info exists ::env(RELEASED_PARTITIONS)]} {
  foreach partition $::env(RELEASED_PARTITIONS) {
    dict set partition_dirs $partition $::env(RELEASE_FLOW_DIR)/$partition
  }
}

# rev A's top and constraints in functional mode, unless another top, its constraints or scan
# shift are given; rev B's ECO gives its own top and is held to rev A's arrivals per clock pin
set top_dir $flow_dir/hitbuf
set mode func
set label $corner
if {[info exists ::env(FLAT_TOP)]} {
  set top_dir $::env(FLAT_TOP)
}
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
}
if {[info exists ::env(FLAT_MODE)]} {
  set mode $::env(FLAT_MODE)
  set label "$corner, $mode"
}
set arrival_tolerance 1.0

# libraries and netlists
# The partitions' timing views are not read, so each partition links as its own netlist.
foreach lib $corner_libs([dict get {slow SS fast FF} $corner]) {
  read_liberty $lib
}
foreach partition $partitions {
  read_verilog [dict get $partition_dirs $partition]/final.v
}
read_verilog $top_dir/final.v
link_design hitbuf

# parasitics, each partition copy under its instance
read_spef $top_dir/final.spef
foreach partition $partitions {
  foreach instance [get_cells -filter "ref_name == $partition"] {
    read_spef -path [get_full_name $instance] [dict get $partition_dirs $partition]/final.spef
    puts "parasitics of [get_full_name $instance]: $partition"
  }
}

# port budgets count from the registers' mean clock arrival, as after the tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set misses 0
proc judge {name value limit passed} {
  set verdict [expr {$passed ? "pass" : "MISS"}]
  puts [format "%-5s %-52s %12s %12s" $verdict $name $value $limit]
  if {!$passed} {
    incr ::misses
  }
}

# setup and hold
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
judge "setup worst slack, $label" [format "%.1f ps" $setup] ">= 0" [expr {$setup >= 0}]
judge "hold worst slack, $label" [format "%.1f ps" $hold] ">= 0" [expr {$hold >= 0}]

# registers of clk: flops and register file clocks, in the top and in every partition copy
# Clock gates are left out, since the tree reaches them ahead of their registers on purpose.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    lappend clock_pins $pin
  }
}
foreach macro [get_cells -hierarchical -filter "is_memory"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    }
  }
}

# Clock arrival at each register, by level (the top, or the partition copy that holds it): the
# earliest by early arrival and the latest by late arrival. The whole spread is last in the list.
proc arrivals {clock_pins} {
  set ranges {}
  foreach pin $clock_pins {
    set clock_names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"clk" ni $clock_names} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    set level top
    regexp {^(u_bank[0-9]|u_anyhit)/} [get_full_name $pin] -> level
    foreach key [list $level all] {
      if {![dict exists $ranges $key]} {
        dict set ranges $key [list $early $late 0]
      }
      lassign [dict get $ranges $key] low high count
      dict set ranges $key [list [expr {min($low, $early)}] [expr {max($high, $late)}] [incr count]]
    }
  }
  return $ranges
}

# With the derates, the spread is what a path between the earliest and the latest register sees
# without reconvergence credit. It is reported; skew and insertion delay are judged on the
# arrivals without derates, as the tree is built.
set derated [arrivals $clock_pins]
unset_timing_derate
set nominal [arrivals $clock_pins]

# arrivals without derates at every register's clock pin, of every clock, for the comparison of
# one revision with another
set pin_arrivals {}
foreach pin $clock_pins {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early ne "" && $late ne ""} {
    dict set pin_arrivals [get_full_name $pin] [list $early $late]
  }
}
if {[info exists ::env(FLAT_ARRIVALS)]} {
  set listing [open $::env(FLAT_ARRIVALS) w]
  foreach pin [lsort [dict keys $pin_arrivals]] {
    lassign [dict get $pin_arrivals $pin] early late
    puts $listing [format "%s %.3f %.3f" $pin $early $late]
  }
  close $listing
}

puts [format "%-9s %8s %22s %22s" level registers "arrivals (ps)" "with derates (ps)"]
foreach level [lsort [dict keys $nominal]] {
  lassign [dict get $nominal $level] low high count
  lassign [dict get $derated $level] derated_low derated_high
  puts [format "%-9s %8d %10.1f to %7.1f %10.1f to %7.1f" $level $count $low $high $derated_low $derated_high]
}
foreach pin [get_pins -of_objects [get_cells {u_bank* u_anyhit}] -filter "name == clk"] {
  puts [format "pin %-14s %7.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

if {[dict exists $nominal all]} {
  lassign [dict get $nominal all] low high count
  lassign [dict get $derated all] derated_low derated_high
  puts [format "spread with derates: %.1f ps" [expr {$derated_high - $derated_low}]]
  judge "insertion delay, latest register, $label" [format "%.1f ps" $high] "<= $insertion_limit ps" \
    [expr {$high <= $insertion_limit}]
  judge "skew across the hierarchy, $label" [format "%.1f ps" [expr {$high - $low}]] "<= $skew_limit ps" \
    [expr {$high - $low <= $skew_limit}]
} else {
  judge "registers of clk" 0 "> 0" 0
}

# the same arrival at every clock pin as the reference, early and late, within the tolerance
if {[info exists ::env(FLAT_REFERENCE)]} {
  set reference {}
  set listing [open $::env(FLAT_REFERENCE)]
  while {[gets $listing line] >= 0} {
    if {![regexp {^(\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> pin early late]} {
      error "$::env(FLAT_REFERENCE): unparsed line: $line"
    }
    dict set reference $pin [list $early $late]
  }
  close $listing
  set largest 0.0
  set worst_pin ""
  set missing 0
  dict for {pin times} $reference {
    if {![dict exists $pin_arrivals $pin]} {
      incr missing
      continue
    }
    foreach time $times other [dict get $pin_arrivals $pin] {
      set difference [expr {abs($other - $time)}]
      if {$difference > $largest || $worst_pin eq ""} {
        set largest $difference
        set worst_pin $pin
      }
    }
  }
  set matched [expr {[dict size $reference] - $missing}]
  set unmatched [expr {$missing + [dict size $pin_arrivals] - $matched}]
  puts [format "arrivals compared at %d clock pins, largest difference %.3f ps at %s" $matched $largest $worst_pin]
  judge "clock pins without a match in the reference, $label" $unmatched "0" \
    [expr {$unmatched == 0 && [dict size $reference] > 0}]
  judge "arrival against the reference, every clock pin, $label" [format "%.3f ps" $largest] \
    "<= $arrival_tolerance ps" [expr {$largest <= $arrival_tolerance}]
}

if {$misses > 0} {
  puts "flat timing: $misses misses"
  exit 1
}
puts "flat timing: pass"
