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
set m7_width 0.544
foreach column [m7_free_columns $die_width] {
  lassign $column x0 x1
  set span [expr {$x1 - $x0 - 1.0 - $m7_width}]
  set sets [expr {int(round($span / 5.4 + 0.5))}]
  set pitch [expr {$span / ($sets - 0.5)}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $pitch \
    -offset [expr {$x0 + 0.5 - $core_left}] -number_of_straps $sets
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
