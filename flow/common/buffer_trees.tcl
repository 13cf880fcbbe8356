# buffers and inverters joined to the ports' nets through buffers and inverters alone
# Returns a dict of names: cells and nets, the ports' own nets included. The walk goes both ways
# through each such cell, since an input port's tree lies after its port and an output port's
# repeater chain before it.
proc port_buffer_trees {port_patterns} {
  set block [ord::get_db_block]
  set todo {}
  foreach pattern $port_patterns {
    foreach port [get_ports $pattern] {
      set net [[$block findBTerm [get_full_name $port]] getNet]
      if {$net ne "NULL"} {
        lappend todo $net
      }
    }
  }
  set nets [dict create]
  set cells [dict create]
  while {[llength $todo] > 0} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
      if {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"} {
          lappend todo $other_net
        }
      }
    }
  }
  return [dict create cells [dict keys $cells] nets [dict keys $nets]]
}
