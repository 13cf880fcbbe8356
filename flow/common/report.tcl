# summary of a stage: cells, area, threshold voltage shares and slack, in reports/STAGE_summary.txt
proc report_stage {{label ""}} {
  global results stage
  set block [ord::get_db_block]
  set units [[$block getTech] getDbUnitsPerMicron]

  set cells 0
  set area 0.0
  set flops 0
  set buffers 0
  array set vt {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
      incr vt($flavor)
    }
    if {[string match SDFH* $name] || [string match DFF* $name]} {
      incr flops
    }
    if {[string match BUF* $name] || [string match HB* $name]} {
      incr buffers
    }
  }

  set lines {}
  lappend lines "stage $stage$label"
  lappend lines "cells $cells"
  lappend lines "flops $flops"
  lappend lines "buffers $buffers"
  lappend lines [format "cell_area_um2 %.1f" $area]
  foreach flavor {R L SL} {
    lappend lines [format "share_%s_pct %.1f" $flavor [expr {100.0 * $vt($flavor) / max($cells, 1)}]]
  }
  lappend lines [format "setup_wns_ps %.1f" [worst_slack -max]]
  lappend lines [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  if {[info exists ::clock_tree_built]} {
    lappend lines [format "hold_wns_ps %.1f" [worst_slack -min]]
    lappend lines [format "hold_tns_ps %.1f" [total_negative_slack -min]]
  }
  set summary [open $results/reports/${stage}${label}_summary.txt w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]

  # the specification's limit on SLVT cells
  set slvt_share [expr {100.0 * $vt(SL) / max($cells, 1)}]
  if {$slvt_share > 32.0} {
    error [format "SLVT is %.1f%% of cells, over the limit of 32%%" $slvt_share]
  }
}
