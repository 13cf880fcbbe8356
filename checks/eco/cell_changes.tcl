# Cells added or moved by the ECO stay within 3% of the top's instances at the start.
# Both listings come from list_layout.tcl; resized and removed cells are counted but not limited.
set start_listing $::env(START_LISTING)
set final_listing $::env(FINAL_LISTING)
set share 0.03

proc read_cells {file} {
  set cells {}
  set listing [open $file]
  while {[gets $listing line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      error "$file: unparsed line: $line"
    }
    lassign $fields name master x y orient
    dict set cells $name [list $master $x $y $orient]
  }
  close $listing
  if {[dict size $cells] == 0} {
    error "$file lists no cell"
  }
  return $cells
}

set start [read_cells $start_listing]
set final [read_cells $final_listing]

set added 0
set moved 0
set resized 0
dict for {name entry} $final {
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign $entry master x y orient
  lassign [dict get $start $name] start_master start_x start_y start_orient
  if {[list $x $y $orient] ne [list $start_x $start_y $start_orient]} {
    incr moved
  }
  if {$master ne $start_master} {
    incr resized
  }
}
set removed 0
dict for {name entry} $start {
  if {![dict exists $final $name]} {
    incr removed
  }
}

set instances [dict size $start]
set limit [expr {int(floor($share * $instances))}]
set changed [expr {$added + $moved}]
set verdict [expr {$changed <= $limit ? "pass" : "MISS"}]
puts [format "%-5s cells added and moved: %d (%d added, %d moved), limit %d, 3%% of %d top instances; %d resized and %d removed, not limited" \
  $verdict $changed $added $moved $limit $instances $resized $removed]
exit [expr {$verdict eq "pass" ? 0 : 1}]
