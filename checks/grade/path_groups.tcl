# Worst setup paths of one level's layout under given constraints, grouped by the units that they
# run between, with the worst path of each group split into clock, cell and wire delay.
# Environment: GROUP_DB (a routed database), GROUP_SPEF, GROUP_SDC, and GROUP_LIBERTY (the
# partitions' slow views, for the top).
source flow/common/libraries.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
foreach view [split [expr {[info exists ::env(GROUP_LIBERTY)] ? $::env(GROUP_LIBERTY) : ""}]] {
  read_liberty $view
}
read_db $::env(GROUP_DB)
read_spef $::env(GROUP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# unit of a pin: its first level of hierarchy, or the port's interface name
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z_]+)[.\[/]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[a-z_]+[0-9]*)/} $name -> unit]} {
    return $unit
  }
  if {[regexp {^([a-z]+)[0-9]*_} $name -> prefix]} {
    return "port $prefix"
  }
  return "port $name"
}

# clock arrival at a register's clock pin, or empty for a port
proc clock_arrival {pin} {
  set object [get_full_name $pin]
  set cells [get_cells -quiet -of_objects [get_pins -quiet $object]]
  if {[llength $cells] == 0} {
    return ""
  }
  foreach clock_pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
    if {[get_property $clock_pin is_clock]} {
      return [get_property $clock_pin arrival_max_rise]
    }
  }
  return ""
}

puts [format "worst setup slack %.1f ps, failing endpoints %d" [sta::worst_slack -max] \
  [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]]

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 40 -sort_by_slack]
set groups {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[unit_of $start] -> [unit_of $end]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list $path 0]
  }
  lassign [dict get $groups $key] worst count
  if {[get_property $path slack] < 0} {
    incr count
  }
  dict set groups $key [list $worst $count]
}

puts [format "%-44s %9s %6s %8s %8s %8s %8s %8s" group slack failing launch cells wires capture levels]
foreach key [dict keys $groups] {
  lassign [dict get $groups $key] path count
  set points [get_property $path points]
  set cells 0.0
  set wires 0.0
  set levels 0
  set previous ""
  set previous_arrival 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      if {[get_name [get_cells -quiet -of_objects $pin]] eq [get_name [get_cells -quiet -of_objects $previous]] && [get_cells -quiet -of_objects $pin] ne ""} {
        set cells [expr {$cells + $step}]
        incr levels
      } else {
        set wires [expr {$wires + $step}]
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
  set launch [clock_arrival [get_property $path startpoint]]
  set capture [clock_arrival [get_property $path endpoint]]
  set first_arrival [get_property [lindex $points 0] arrival]
  if {$launch ne ""} {
    set cells [expr {$cells + $first_arrival - $launch}]
  }
  puts [format "%-44s %9.1f %6d %8s %8.1f %8.1f %8s %8d" $key [get_property $path slack] $count \
    [expr {$launch eq "" ? "port" : [format %.1f $launch]}] $cells $wires \
    [expr {$capture eq "" ? "port" : [format %.1f $capture]}] $levels]
}
