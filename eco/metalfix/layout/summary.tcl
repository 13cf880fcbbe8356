set results $::env(RESULTS)
set reports $results/reports

proc read_lines {path} {
  set file [open $path]
  set lines [split [read -nonewline $file] \n]
  close $file
  return $lines
}

puts "metal fix $::env(LEVEL)"
puts ""
puts "spares used by type"
foreach line [read_lines $reports/spares_used.txt] {
  if {[regexp {^spares_used (\S+) ([0-9]+)$} $line -> kind count] && ($count > 0 || $kind eq "total")} {
    puts [format "  %-8s %3d" $kind $count]
  }
  if {[regexp {^spare (\S+) (\S+) (\S+)$} $line -> kind name distance]} {
    puts [format "  %-8s     %s, %s from its loads" $kind $name [string map {_um " um"} $distance]]
  }
}

if {[file exists $results/excluded_spares.txt]} {
  foreach name [read_lines $results/excluded_spares.txt] {
    puts "  passed over: $name, its pin shut in by the held wiring"
  }
}

puts ""
puts "reconnections"
foreach line [lrange [read_lines $reports/reconnections.txt] 1 end] {
  puts "  $line"
}

puts ""
foreach line [read_lines $reports/rerouted_nets.txt] {
  if {[regexp {^(nets_rerouted|nets_touched|pass|MISS|rerouted nets:)} $line]} {
    puts $line
  }
}
foreach file {route_summary.txt finish_summary.txt} {
  if {[file exists $reports/$file]} {
    foreach line [read_lines $reports/$file] {
      puts "[file rootname $file]: $line"
    }
  }
}

if {[file exists $reports/abstract.txt]} {
  foreach line [read_lines $reports/abstract.txt] {
    puts "abstract: $line"
  }
}

# base against fix
set slacks {}
foreach line [read_lines $reports/timing.txt] {
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+setup\s+(\S+) ps\s+hold\s+(\S+) ps$} $line -> label corner mode setup hold]} {
    error "timing.txt: unparsed line: $line"
  }
  dict set slacks $corner,$mode $label [list $setup $hold]
}
puts ""
puts "worst slack (ps)      base setup  fix setup   base hold   fix hold"
dict for {key entry} $slacks {
  lassign [split $key ,] corner mode
  set row [format "  %-6s %-6s" $corner $mode]
  foreach what {0 1} {
    foreach label {base fix} {
      if {[dict exists $entry $label]} {
        append row [format " %10.1f" [lindex [dict get $entry $label] $what]]
      } else {
        append row [format " %10s" -]
      }
    }
  }
  puts $row
}
