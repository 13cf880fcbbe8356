# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# rails and straps over the top's rows
# The partitions' obstructions on M1 to M6 keep these out of them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 4.320 -offset 1.000
add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch 5.760 -offset 1.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 straps in each free column, never in a band
# Each column gets its own pitch near 5.4 um, so that its outer straps stand 0.5 um from the
# band edges: the partitions' M6 straps under a band are fed from both sides.
# No strap may cross a partition's side edge, or stand outside it closer than 0.45 um, a little
# under the release's closest (0.48 um, west of the any-hit partition): the channel's M6 straps
# end there, and in the derivative's first top a strap over their ends left 43 router violations
# at the banks' east pins and the any-hit partition's west edge. Where one would, the outer
# margins grow by a site at a time, up to 2.16 um in all; only then does the count change by one.
set m7_width 0.544
set m7_edge_clearance 0.45
set partition_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partition_edges [list [expr {double([$box xMin]) / $dbu}] -1] [list [expr {double([$box xMax]) / $dbu}] 1]
  }
}

# edges as {x side}, side -1 for a west edge and 1 for an east one
proc m7_straps_clear {first pitch count} {
  set half [expr {$::m7_width / 2}]
  foreach edge $::partition_edges {
    lassign $edge edge_x side
    for {set index 0} {$index < 2 * $count} {incr index} {
      set centre [expr {$first + $index * $pitch / 2}]
      set outside [expr {($centre - $edge_x) * $side}]
      if {$outside > -$half && $outside < $half + $::m7_edge_clearance} {
        return 0
      }
    }
  }
  return 1
}

proc m7_column_straps {x0 x1} {
  set step 0.054
  set sets [expr {int(round(($x1 - $x0 - 1.0 - $::m7_width) / 5.4 + 0.5))}]
  foreach count [list $sets [expr {$sets + 1}] [expr {$sets - 1}]] {
    for {set extra 0} {$extra <= 40} {incr extra} {
      for {set left 0} {$left <= $extra} {incr left} {
        set margin_left [expr {0.5 + $left * $step}]
        set margin_right [expr {0.5 + ($extra - $left) * $step}]
        set span [expr {$x1 - $x0 - $margin_left - $margin_right - $::m7_width}]
        set pitch [expr {$span / ($count - 0.5)}]
        if {[m7_straps_clear [expr {$x0 + $margin_left}] $pitch $count]} {
          return [list [expr {$x0 + $margin_left}] $pitch $count]
        }
      }
    }
  }
  error "grid: no M7 straps between $x0 and $x1 um clear of the partitions' edges"
}

foreach column [m7_free_columns $die_width] {
  lassign [m7_column_straps {*}$column] first pitch sets
  puts [format "M7 straps from %.3f um: %d a net at %.3f um" $first $sets $pitch]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $pitch \
    -offset [expr {$first - $core_left}] -number_of_straps $sets
}

# M8 and M9 carry power alone
# 2.0 um straps at a 6.0 um pitch per net, 1.0 um apart, which the wide-metal spacing allows.
add_pdn_stripe -grid core -layer M8 -width 2.000 -pitch 6.000 -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -pitch 6.000 -offset 1.000

# vias above M6
# The cut pitches keep the deck's via spacing: V6 cuts stand 45 nm apart at least, and the
# default M8 to M9 arrays break the wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: the top's M7 straps land on their M6 supply pins
define_pdn_grid -name partitions -macro -cells {hitbuf_bank hitbuf_anyhit} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen


source flow/floorplan/bumps.tcl
