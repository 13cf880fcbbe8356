# The touched nets' entries of the scratch DEF replace theirs in the patched DEF, whose other
# nets keep their regular wires as the base has them.
set results $::env(RESULTS)

proc read_lines {path} {
  set file [open $path]
  set lines [split [read -nonewline $file] \n]
  close $file
  return $lines
}

# a net's name as the database gives it: DEF escapes the bus brackets
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# section bounds: the line of "NAME count ;" and of "END NAME"
proc section {lines name} {
  set first [lsearch -regexp $lines "^$name \[0-9\]+ ;"]
  set last [lsearch -exact $lines "END $name"]
  if {$first < 0 || $last < $first} {
    error "splice: no $name section"
  }
  return [list $first $last]
}

# entries of a section, each from its "- NAME" line to the line before the next
proc entries {lines first last} {
  set result {}
  set name ""
  set text {}
  for {set index [expr {$first + 1}]} {$index < $last} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s+- (\S+)} $line -> next]} {
      if {$name ne ""} {
        dict set result [plain_name $name] $text
      }
      set name $next
      set text {}
    }
    lappend text $line
  }
  if {$name ne ""} {
    dict set result [plain_name $name] $text
  }
  return $result
}

set touched {}
foreach line [read_lines $results/touched_nets.txt] {
  if {[string trim $line] ne ""} {
    lappend touched [plain_name [string trim $line]]
  }
}
set patched [read_lines $results/patched.def]
set routed [read_lines $results/scratch.def]

lassign [section $patched NETS] nets_first nets_last
lassign [section $routed NETS] routed_first routed_last
set routed_nets [entries $routed $routed_first $routed_last]

# the patched DEF's nets, the touched ones replaced
set nets {}
set replaced 0
dict for {name text} [entries $patched $nets_first $nets_last] {
  if {$name in $touched} {
    if {![dict exists $routed_nets $name]} {
      error "splice: touched net $name is not among the routed nets"
    }
    set text [dict get $routed_nets $name]
    incr replaced
  }
  lappend nets {*}$text
}
if {$replaced != [llength $touched]} {
  error "splice: $replaced of [llength $touched] touched nets found in the patched DEF"
}

# vias that the touched nets use and the patched DEF lacks
lassign [section $patched VIAS] vias_first vias_last
set patched_vias [entries $patched $vias_first $vias_last]
lassign [section $routed VIAS] routed_vias_first routed_vias_last
set routed_vias [entries $routed $routed_vias_first $routed_vias_last]
set added_vias {}
foreach name $touched {
  foreach line [dict get $routed_nets $name] {
    foreach word [regexp -all -inline {\S+} $line] {
      if {[dict exists $routed_vias $word] && ![dict exists $patched_vias $word] && $word ni $added_vias} {
        lappend added_vias $word
      }
    }
  }
}
set via_lines {}
foreach name $added_vias {
  lappend via_lines {*}[dict get $routed_vias $name]
}

# the spliced file: vias, the sections between, then the nets
set via_count [expr {[dict size $patched_vias] + [llength $added_vias]}]
set output [lrange $patched 0 [expr {$vias_first - 1}]]
lappend output "VIAS $via_count ;"
lappend output {*}[lrange $patched [expr {$vias_first + 1}] [expr {$vias_last - 1}]]
lappend output {*}$via_lines
lappend output {*}[lrange $patched $vias_last $nets_first]
lappend output {*}$nets
lappend output {*}[lrange $patched $nets_last end]

set file [open $results/spliced.def w]
puts $file [join $output \n]
close $file
puts "spliced: $replaced touched nets, [llength $added_vias] vias added"
