# tclsh checks/kept/kept_cells.tcl LEVEL NETLIST
# Lists the kept cells (u_keep_*) of a level's flat netlist and checks each against the RTL's
# kept modules: name, type and connections. The output of every kept cell must be read, so a
# tie whose constant synthesis has taken to its loads, or a decode output that lost its loads,
# is a miss. Exits 1 on a miss and on any netlist statement that it cannot read.

source [file join [file dirname [info script]] kept_modules.tcl]

proc fail {text} {
  puts "kept cells: MISS, $text"
  exit 1
}

if {[llength $argv] != 2} {
  fail "usage: kept_cells.tcl LEVEL NETLIST"
}
lassign $argv level netlist
if {![dict exists $kept_levels $level]} {
  fail "no kept modules are known for level $level"
}
if {![file readable $netlist]} {
  fail "no netlist $netlist"
}

# net names without escapes and blanks, so that "\a.b [3]" and "a.b[3]" match
proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return [string map {" " "" "\t" "" "\n" ""} $text]
}

proc net_list {expression} {
  set nets {}
  foreach part [split [string map {"\{" "" "\}" ""} $expression] ","] {
    set name [net_name $part]
    if {$name ne ""} {
      lappend nets $name
    }
  }
  return $nets
}

proc is_constant {name} {
  return [regexp {^[0-9]*'[bhdoBHDO][0-9a-fA-FxXzZ_]+$} $name]
}

# read the netlist: every statement is a declaration, an assign or an instance
set file [open $netlist r]
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text "" text
regsub -all {//[^\n]*} $text "" text

set cell_type [dict create]
set cell_pins [dict create]
set references [dict create]
set tie_driven [dict create]
set statements 0

foreach statement [split $text ";"] {
  set statement [string trim $statement]
  while {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
    set statement [string trim $rest]
  }
  if {$statement eq ""} {
    continue
  }
  incr statements
  if {[regexp {^(module|input|output|inout|wire|reg|supply0|supply1|tri)\M} $statement]} {
    continue
  }
  if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
    foreach net [concat [net_list $left] [net_list $right]] {
      dict incr references $net
    }
    continue
  }
  if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> type name body]} {
    fail "statement not read: [string range $statement 0 120]"
  }
  set name [net_name $name]
  set pins [dict create]
  foreach {- pin expression} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)} $body] {
    set nets [net_list $expression]
    dict set pins $pin $nets
    foreach net $nets {
      dict incr references $net
    }
    if {[string match TIE* $type] && $pin in {H L}} {
      foreach net $nets {
        dict set tie_driven $net $name
      }
    }
  }
  if {[string match *u_keep_* $name]} {
    dict set cell_type $name $type
    dict set cell_pins $name $pins
  }
}
if {$statements == 0} {
  fail "no statement in $netlist"
}

# each expected cell, its type and its pins
set misses {}
set expected_names {}
set local_nets [dict create]

puts "kept cells of $level in $netlist"
foreach {instance module} [dict get $kept_levels $level] {
  set net_of_local [dict create]
  set local_of_net [dict create]
  dict for {cell spec} [dict get $kept_modules $module] {
    lassign $spec type pin_nets
    set name $instance.$cell
    lappend expected_names $name
    if {![dict exists $cell_type $name]} {
      lappend misses "$name ($type) is not in the netlist"
      continue
    }
    set found_type [dict get $cell_type $name]
    set found_pins [dict get $cell_pins $name]
    set line "$name $found_type"
    dict for {pin nets} $found_pins {
      append line " $pin=[join $nets ,]"
    }
    if {$found_type ne $type} {
      lappend misses "$name is $found_type, not $type"
    }
    if {[lsort [dict keys $found_pins]] ne [lsort [dict keys $pin_nets]]} {
      lappend misses "$name has pins [lsort [dict keys $found_pins]], not [lsort [dict keys $pin_nets]]"
      puts $line
      continue
    }
    dict for {pin local} $pin_nets {
      set nets [dict get $found_pins $pin]
      if {[llength $nets] != 1} {
        lappend misses "$name/$pin is on [llength $nets] nets, not 1"
        continue
      }
      set net [lindex $nets 0]
      if {[is_constant $net]} {
        lappend misses "$name/$pin is tied to the constant $net, not on $module's net $local"
        continue
      }

      # one netlist net for each net of the module, and no two modules' nets on one
      if {[dict exists $net_of_local $local] && [dict get $net_of_local $local] ne $net} {
        lappend misses "$name/$pin is on $net, but $module's net $local is [dict get $net_of_local $local]"
      }
      if {[dict exists $local_of_net $net] && [dict get $local_of_net $net] ne $local} {
        lappend misses "$name/$pin is on $net, which already carries $module's net [dict get $local_of_net $net], not $local"
      }
      dict set net_of_local $local $net
      dict set local_of_net $net $local

      # an output must be read; an input must not come from a tie
      if {$pin in $kept_outputs} {
        set readers [expr {[dict get $references $net] - 1}]
        append line " ($pin read $readers times)"
        if {$readers < 1} {
          lappend misses "$name/$pin drives $net, which nothing reads: its loads lost it (a constant taken through a kept tie, or logic merged past the cell)"
        }
      } elseif {$local in $kept_inputs && [dict exists $tie_driven $net]} {
        lappend misses "$name/$pin is on $net, which the tie [dict get $tie_driven $net] drives: a constant, not $module's input $local"
      }
    }
    puts $line
  }
}

# no kept cell beyond the list, such as a copy
foreach name [lsort [dict keys $cell_type]] {
  if {$name ni $expected_names} {
    lappend misses "$name ([dict get $cell_type $name]) is not a cell of the kept modules"
  }
}

foreach miss $misses {
  puts "MISS $miss"
}
if {[llength $misses] > 0} {
  puts "kept cells of $level: MISS, [llength $misses] faults in [llength $expected_names] cells"
  exit 1
}
puts "kept cells of $level: pass, [llength $expected_names] cells with their names and connections"
