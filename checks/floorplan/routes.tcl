proc via_layers {name} {
  if {[dict exists $::via_layer_cache $name]} {
    return [dict get $::via_layer_cache $name]
  }
  set via [[ord::get_db_tech] findVia $name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia $name]
  }
  set layers {}
  if {$via ne "NULL"} {
    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  dict set ::via_layer_cache $name $layers
  return $layers
}
set via_layer_cache {}

# Calls the command with each shape of the regular wiring, {layer x0 y0 x1 y1} in database units:
# each wire segment, and each via as a point on both of its metal layers. The file is read line
# by line, since a routed top runs to tens of megabytes.
proc for_each_route_shape {path command} {
  set file [open $path]
  set in_nets 0
  set layer ""
  set last ""
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      if {[string match "NETS *" $line]} {
        set in_nets 1
      }
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    set tokens [regexp -all -inline {\S+} $line]
    set count [llength $tokens]
    for {set index 0} {$index < $count} {incr index} {
      set token [lindex $tokens $index]
      switch -- $token {
        - - ; {
          set layer ""
          set last ""
        }
        ROUTED - NEW - FIXED - COVER - NOSHIELD {
          set layer [lindex $tokens [incr index]]
          set last ""
        }
        ( {
          if {$layer eq ""} {
            continue
          }
          set x [lindex $tokens [incr index]]
          set y [lindex $tokens [incr index]]
          while {$index < $count && [lindex $tokens $index] ne ")"} {
            incr index
          }
          if {$last ne ""} {
            if {$x eq "*"} { set x [lindex $last 0] }
            if {$y eq "*"} { set y [lindex $last 1] }
            {*}$command [list $layer [lindex $last 0] [lindex $last 1] $x $y]
          }
          set last [list $x $y]
        }
        RECT - VIRTUAL {
          while {$index < $count && [lindex $tokens $index] ne ")"} {
            incr index
          }
        }
        MASK - STYLE - TAPERRULE - SHAPE {
          incr index
        }
        default {
          set layers [via_layers $token]
          if {[llength $layers] == 2 && $last ne ""} {
            lassign $last x y
            foreach via_layer $layers {
              {*}$command [list $via_layer $x $y $x $y]
            }
            if {$layer eq [lindex $layers 0]} {
              set layer [lindex $layers 1]
            } else {
              set layer [lindex $layers 0]
            }
          }
        }
      }
    }
  }
  close $file
}
