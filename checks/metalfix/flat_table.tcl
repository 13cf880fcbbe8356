# Flat timing of a fixed hierarchy beside its base's, from the reports of checks/flat_timing.tcl:
# worst setup and hold, insertion delay of the latest register and skew across the hierarchy, in
# each mode and corner. Reads FLAT_DIR with base_MODE_CORNER.txt and fix_MODE_CORNER.txt; a
# report without all four figures fails.

set directory $::env(FLAT_DIR)
set figures {
  setup "setup worst slack"
  hold "hold worst slack"
  insertion "insertion delay, latest register"
  skew "skew across the hierarchy"
}

proc figures_of {path} {
  set values {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    foreach {key text} $::figures {
      if {[regexp "^(pass|MISS)\\s+$text, .*?\\s(-?\[0-9.\]+) ps\\s" $line -> verdict value]} {
        dict set values $key $value
      }
    }
  }
  close $file
  foreach {key text} $::figures {
    if {![dict exists $values $key]} {
      error "$path: no $text"
    }
  }
  return $values
}

puts [format "%-6s %-5s  %-22s %-22s %-22s %-22s" mode corner "setup base / fix" "hold base / fix" "insertion base / fix" "skew base / fix"]
foreach mode {func shift} {
  foreach corner {slow fast} {
    set base [figures_of $directory/base_${mode}_$corner.txt]
    set fix [figures_of $directory/fix_${mode}_$corner.txt]
    set row [format "%-6s %-5s " $mode $corner]
    foreach {key text} $figures {
      append row [format " %9.1f / %9.1f ps" [dict get $base $key] [dict get $fix $key]]
    }
    puts $row
  }
}
