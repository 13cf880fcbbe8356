# Timing model and parasitics of one corner, in a session of its own: with several corners
# loaded, the fast model takes the slow clock-to-output.
source handoff/session.tcl
set database $::env(HANDOFF_DATABASE)
set commit $::env(HANDOFF_COMMIT)

# constraints without driving cells
# A driving cell on the clock port would count its delay into every arc of the model. Files that
# the revision's SDC sources from its own folder are taken in too, so none of their lines escape.
proc constraint_lines {file} {
  set lines {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    set text [string trim $line]
    if {[string match "set_driving_cell*" $text]} {
      continue
    }
    if {[regexp {^source \[file join \[file dirname \[info script\]\] ([^]]+)\]$} $text -> name]} {
      lappend lines {*}[constraint_lines [file join [file dirname $file] $name]]
      continue
    }
    lappend lines $line
  }
  close $handle
  return $lines
}

if {$level eq "hitbuf"} {
  set model_sdc $::env(HANDOFF_WORK)/${level}_model.sdc
  set handle [open $model_sdc w]
  puts $handle [join [constraint_lines $::env(HANDOFF_SDC)] \n]
  close $handle
  set ::clock_tree_built 1
  read_sdc $model_sdc
}

source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

# parasitics
# The kit's extraction rules hold one process corner, so every corner's file has the same values.
if {$corner ne "typical"} {
  write_spef $out/${level}_$corner_name.spef
}

# timing model of the top, marked with its source
# The register file has a typical view only, which every corner reads; TT is no sign-off corner.
if {$level eq "hitbuf"} {
  set library ${level}_${revision}_$corner_name
  set model $out/${level}_$corner_name.lib
  write_timing_model -library_name $library -cell_name $level $model
  set note "$level $revision at $corner_name, written by handoff/corner_views.tcl at commit $commit from $database"
  if {$corner eq "typical"} {
    set note "ESTIMATE, not signed off: $note; the register files have a typical view only"
  }
  set handle [open $model]
  set text [read $handle]
  close $handle
  if {![regsub {comment : "";} $text "comment : \"$note\";" text]} {
    error "timing model $model has no comment line to mark"
  }
  set handle [open $model w]
  puts -nonewline $handle "/* $note */\n$text"
  close $handle
}
