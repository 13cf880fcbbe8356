source checks/floorplan/load.tcl

# the specification's edges, by port pattern; the first match counts
# PIN_REVISION=B takes the shader core's revised floorplan, with the any-hit bus on the east edge.
set revision [expr {[info exists ::env(PIN_REVISION)] ? $::env(PIN_REVISION) : "A"}]
switch $level {
  hitbuf {
    set any_hit_edge [expr {$revision eq "B" ? "east" : "north"}]
    set edges [list \
      cand* west ray_* west dupd* west \
      ah_req_* $any_hit_edge ah_rsp_* $any_hit_edge \
      ret_* east \
      rp_* south clk south rst_n south reg_clk south reg_rst_n south scan_* south]
  }
  hitbuf_bank {
    set edges {xb_* south st_* south ahq_* south ahs_* south clk south rst_n south scan_* south \
      ret_* east du_* west}
  }
  hitbuf_anyhit {
    set edges {ahq0_* north ahs0_* north ahq1_* north ahs1_* north ah_req_* north ah_rsp_* north \
      ahq2_* south ahs2_* south ahq3_* south ahs3_* south \
      st_* west clk west rst_n west scan_* west}
  }
}

# the edge that a pin's shape touches
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set checked 0
set signals 0
set wrong {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signals
  set expected ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced $name
    continue
  }
  set actual [pin_edge $bterm]
  if {$actual ne $expected} {
    lappend wrong "$name on $actual, not [expr {$expected eq {} ? {any listed edge} : $expected}]"
  }
  incr checked
}
figure "signal ports placed" $checked "= $signals" [expr {[llength $unplaced] == 0}]
figure "ports on another edge" [llength $wrong] "= 0" [expr {[llength $wrong] == 0}]
foreach line [lrange $wrong 0 9] {
  puts "      $line"
}

# the top's ports beside the unit that serves them
if {$level eq "hitbuf"} {
  proc span_of {name axis} {
    set box [[$::block findInst $name] getBBox]
    if {$axis eq "y"} {
      return [list [microns [$box yMin]] [microns [$box yMax]]]
    }
    return [list [microns [$box xMin]] [microns [$box xMax]]]
  }
  proc count_outside {pattern axis from to} {
    set outside 0
    foreach bterm [$::block getBTerms] {
      if {![string match $pattern [$bterm getName]] || [llength [$bterm getBPins]] == 0} {
        continue
      }
      set box [$bterm getBBox]
      if {$axis eq "y"} {
        set at [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        set at [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
      if {$at < $from || $at > $to} {
        incr outside
      }
    }
    return $outside
  }

  # the middle row and its two channels count as mid-height
  lassign [span_of u_anyhit y] middle_low middle_high
  set mid_low [expr {$middle_low - $channel_width}]
  set mid_high [expr {$middle_high + $channel_width}]
  foreach pattern {cand* ray_* ret_*} {
    set outside [count_outside $pattern y $mid_low $mid_high]
    figure "$pattern outside mid-height" $outside "= 0" [expr {$outside == 0}]
  }
  foreach bank {0 1 2 3} {
    lassign [span_of u_bank$bank y] low high
    set outside [count_outside dupd${bank}_* y $low $high]
    figure "dupd${bank}_* not beside u_bank$bank" $outside "= 0" [expr {$outside == 0}]
  }
  if {$revision eq "A"} {
    lassign [span_of u_anyhit x] anyhit_low anyhit_high
    set outside [count_outside ah_* x [expr {($anyhit_low + $anyhit_high) / 2}] $die_width]
    figure "ah_* west of the any-hit partition's east half" $outside "= 0" [expr {$outside == 0}]
  }
}
finish
