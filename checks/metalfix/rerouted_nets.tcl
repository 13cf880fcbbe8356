# Rerouted nets of a metal fix against its base: every net whose wiring or pins differ between the
# two DEFs must be one of the touched nets, and every touched net must differ. Supply wiring must
# not differ at all. Reads BASE_DEF, FIX_DEF and TOUCHED (one net a line); exits 1 on a miss.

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

# each net of a section as two texts: its pins, and its wiring from the first "+ ROUTED" on
proc section_nets {lines name} {
  set first [lsearch -regexp $lines "^$name \[0-9\]+ ;"]
  set last [lsearch -exact $lines "END $name"]
  if {$first < 0 || $last < $first} {
    error "no $name section"
  }
  set nets {}
  set net ""
  for {set index [expr {$first + 1}]} {$index < $last} {incr index} {
    set line [string trim [lindex $lines $index]]
    if {[regexp {^- (\S+)} $line -> next]} {
      set net [plain_name $next]
      dict set nets $net [list {} {}]
      set part 0
    }
    if {$net eq ""} {
      error "$name: unparsed line: $line"
    }
    if {[regexp {\+ (ROUTED|FIXED|COVER|NOSHIELD|SHIELD)\M} $line]} {
      set part 1
    }
    set entry [dict get $nets $net]
    lset entry $part [concat [lindex $entry $part] [list $line]]
    dict set nets $net $entry
  }
  return $nets
}

set base [read_lines $::env(BASE_DEF)]
set fix [read_lines $::env(FIX_DEF)]
set touched {}
foreach line [read_lines $::env(TOUCHED)] {
  if {[string trim $line] ne ""} {
    lappend touched [plain_name [string trim $line]]
  }
}

set misses 0
proc judge {name value limit passed} {
  puts [format "%-5s %-44s %10s %10s" [expr {$passed ? "pass" : "MISS"}] $name $value $limit]
  if {!$passed} {
    incr ::misses
  }
}

# signal nets
set base_nets [section_nets $base NETS]
set fix_nets [section_nets $fix NETS]
set rewired {}
set repinned {}
foreach net [lsort -unique [concat [dict keys $base_nets] [dict keys $fix_nets]]] {
  if {![dict exists $base_nets $net] || ![dict exists $fix_nets $net]} {
    lappend rewired $net
    lappend repinned $net
    continue
  }
  lassign [dict get $base_nets $net] base_pins base_wiring
  lassign [dict get $fix_nets $net] fix_pins fix_wiring
  if {$base_wiring ne $fix_wiring} {
    lappend rewired $net
  }
  if {$base_pins ne $fix_pins} {
    lappend repinned $net
  }
}
set untouched_rewired [lmap net $rewired {expr {$net in $touched ? [continue] : $net}}]
set untouched_repinned [lmap net $repinned {expr {$net in $touched ? [continue] : $net}}]
set touched_kept [lmap net $touched {expr {$net in $rewired ? [continue] : $net}}]
puts "nets_rerouted [llength $rewired]"
puts "nets_touched [llength $touched]"
foreach net $rewired {
  puts "rerouted $net"
}
judge "nets rerouted that were not touched" [llength $untouched_rewired] 0 [expr {[llength $untouched_rewired] == 0}]
judge "nets with other pins that were not touched" [llength $untouched_repinned] 0 [expr {[llength $untouched_repinned] == 0}]
judge "touched nets not rerouted" [llength $touched_kept] 0 [expr {[llength $touched_kept] == 0}]
judge "touched nets" [llength $touched] "> 0" [expr {[llength $touched] > 0}]
foreach net [concat $untouched_rewired $untouched_repinned $touched_kept] {
  puts "  $net"
}

# supply nets
set base_supply [section_nets $base SPECIALNETS]
set fix_supply [section_nets $fix SPECIALNETS]
judge "supply nets with other wiring" [expr {$base_supply eq $fix_supply ? 0 : "some"}] 0 [expr {$base_supply eq $fix_supply}]

if {$misses > 0} {
  puts "rerouted nets: $misses misses"
  exit 1
}
puts "rerouted nets: pass"
