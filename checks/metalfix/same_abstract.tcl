# A fixed partition's abstract against its base's: the same pins with the same shapes, and the same
# obstructions. The writer may list the pins in another order, so each PIN block is compared by
# name. Reads BASE_LEF and FIX_LEF; exits 1 on a miss.

proc read_lines {path} {
  set file [open $path]
  set lines [split [read -nonewline $file] \n]
  close $file
  return $lines
}

# PIN blocks by name, and every other line in order
proc parts {path} {
  set pins {}
  set rest {}
  set pin ""
  foreach line [read_lines $path] {
    set text [string trim $line]
    if {$pin eq "" && [regexp {^PIN (\S+)$} $text -> name]} {
      set pin $name
      dict set pins $pin [list $text]
      continue
    }
    if {$pin ne ""} {
      dict lappend pins $pin $text
      if {$text eq "END $pin"} {
        set pin ""
      }
      continue
    }
    lappend rest $text
  }
  if {$pin ne ""} {
    error "$path: PIN $pin has no end"
  }
  return [list $pins $rest]
}

lassign [parts $::env(BASE_LEF)] base_pins base_rest
lassign [parts $::env(FIX_LEF)] fix_pins fix_rest

set differing {}
foreach name [lsort -unique [concat [dict keys $base_pins] [dict keys $fix_pins]]] {
  if {![dict exists $base_pins $name] || ![dict exists $fix_pins $name] ||
      [dict get $base_pins $name] ne [dict get $fix_pins $name]} {
    lappend differing $name
  }
}
set misses 0
puts "pins [dict size $base_pins] in the base, [dict size $fix_pins] in the fix"
if {[dict size $base_pins] == 0} {
  puts "MISS  no pins in the base's abstract"
  incr misses
}
if {[llength $differing] > 0} {
  puts "MISS  pins that differ: [llength $differing] ([join [lrange $differing 0 9] {, }])"
  incr misses
} else {
  puts "pass  every pin the same"
}
if {$base_rest ne $fix_rest} {
  puts "MISS  outline, obstructions or header differ"
  incr misses
} else {
  puts "pass  outline and obstructions the same"
}
if {$misses > 0} {
  puts "same abstract: MISS"
  exit 1
}
puts "same abstract: pass"
