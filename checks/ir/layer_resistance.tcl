# Sheet resistance of each layer (ohm a square) and resistance of each cut (ohm), from the
# platform's RC table ($FLOW_HOME/platforms/asap7/setRC.tcl) and the layers' minimum widths.
# The table gives a routing layer's resistance per micron at its minimum width, in kilo-ohms,
# and a cut's in kilo-ohms a cut. M8 and M9 have no entry and take M7's sheet resistance.

proc layer_resistances {} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set table [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  set result {}
  set m7_sheet ""
  while {[gets $table line] >= 0} {
    if {[regexp {^set_layer_rc -layer (M[0-9]) -resistance ([0-9.eE+-]+)} $line -> layer_name per_micron]} {
      set width [expr {double([[$tech findLayer $layer_name] getWidth]) / $dbu}]
      set sheet [expr {$per_micron * 1000.0 * $width}]
      lappend result $layer_name $sheet
      if {$layer_name eq "M7"} {
        set m7_sheet $sheet
      }
    } elseif {[regexp {^set_layer_rc -via (V[0-9]) -resistance ([0-9.eE+-]+)} $line -> layer_name per_cut]} {
      lappend result $layer_name [expr {$per_cut * 1000.0}]
    }
  }
  close $table
  if {$m7_sheet eq "" || [llength $result] < 30} {
    error "layer resistance: the platform's RC table gave [expr {[llength $result] / 2}] layers, M7 [expr {$m7_sheet eq "" ? "missing" : "read"}]"
  }
  lappend result M8 $m7_sheet M9 $m7_sheet
  return $result
}
