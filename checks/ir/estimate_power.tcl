# The top's own cells with an estimated power, for an IR estimate before the top has a sign-off
# run: a given total spread over the standard cells in proportion to their area. Taps, fill and
# decaps draw nothing, as in a sign-off run.
#
# Environment: IR_DB (the top's database), IR_TOP_MW (the total), IR_OUT_TSV (written in the
# layout of a sign-off run's power/instances.tsv)

read_db $::env(IR_DB)
set block [ord::get_db_block]

set cells {}
set area_sum 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lappend cells [list [$inst getName] [$master getName] $area]
  set area_sum [expr {$area_sum + $area}]
}
if {[llength $cells] == 0} {
  error "estimate power: no standard cells in $::env(IR_DB)"
}

set watts [expr {$::env(IR_TOP_MW) / 1000.0}]
set out [open $::env(IR_OUT_TSV) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell $cells {
  lassign $cell name master area
  puts $out "$name\t$master\t0.0\t0.0\t0.0\t[expr {$watts * $area / $area_sum}]"
}
close $out
puts "estimate power: [llength $cells] cells share $::env(IR_TOP_MW) mW by area"
