# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps over the rows
# The grid ends in M6 straps, which become the partition's supply pins for the top's M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 2.160 -offset 1.000
# A grade may widen the M6 straps for a higher current; their centres, where the top's M7 straps
# land, stay in place.
if {![info exists partition_m6_width]} {
  set partition_m6_width 0.544
}
set m6_offset [expr {1.000 - ($partition_m6_width - 0.544) / 2.0}]
add_pdn_stripe -grid core -layer M6 -width $partition_m6_width -pitch 2.880 -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# Their supply pins are horizontal M4 bars across the whole macro, crossed by M5 straps at twice
# the core's density; the core's M6 straps run on over them. An M7 band of the top can lie over
# a row of macros, whose current then runs sideways in M6 to the nearest M7 strap: that sets the
# M6 pitch. The macro grid keeps the rows' halo beside the pin edge but none above and below, so
# the rails of the rows next to a macro still meet core straps.
define_pdn_grid -name macro -macro -cells [register_file_masters] -voltage_domains CORE \
  -halo [list $macro_halo_x 0 $macro_halo_x 0]
add_pdn_stripe -grid macro -layer M5 -width 0.120 -pitch 1.080 -offset 0.300
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen
