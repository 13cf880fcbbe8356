source checks/floorplan/load.tcl

# The plan's scan targets: every flop on a chain, chains of at most 1,600 flops, each chain on
# one clock. A chain runs from scan_in[i] through the SI pins of its flops, each QN feeding the
# next SI, to scan_out[i]; repair may have put buffers on the way. A chain that enters a
# partition belongs to that partition and is checked there.
set chain_limit 1600
figure "chain length setting" $scan_chain_limit "<= $chain_limit" [expr {$scan_chain_limit <= $chain_limit}]

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# where a net leads on the chain: {flop INST}, {port NAME}, {partition NAME} or {}; each
# repeater on the net is followed in turn, since repair may also have buffered the flop's
# functional loads
proc next_on_chain {net {depth 0}} {
  if {$net eq "NULL" || $depth > 32} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_flop $inst] && $pin eq "SI"} {
      return [list flop $inst]
    }
    if {[is_block $inst] && [string match scan_in* $pin]} {
      return [list partition [$inst getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [$iterm isInputSignal]} {
      set output [output_iterm $inst]
      if {$output ne "NULL"} {
        set step [next_on_chain [$output getNet] [expr {$depth + 1}]]
        if {$step ne {}} {
          return $step
        }
      }
    }
  }
  return {}
}

# the port that a clock pin's net comes from, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return "unknown"
}

set on_chains {}
set chains 0
foreach bterm [lsort -dictionary -index 0 [lmap b [$block getBTerms] {list [$b getName] $b}]] {
  lassign $bterm name bterm
  if {![string match scan_in* $name]} {
    continue
  }
  set step [next_on_chain [$bterm getNet]]
  if {[lindex $step 0] eq "partition"} {
    continue
  }
  set length 0
  set clocks {}
  while {[lindex $step 0] eq "flop"} {
    set flop [lindex $step 1]
    if {[dict exists $on_chains [$flop getName]]} {
      set step {loop}
      break
    }
    dict set on_chains [$flop getName] 1
    incr length
    dict set clocks [clock_root [[$flop findITerm CLK] getNet]] 1
    set step [next_on_chain [[$flop findITerm QN] getNet]]
  }
  set end [expr {[lindex $step 0] eq "port" ? [lindex $step 1] : "no scan_out"}]
  figure "chain $name to $end: flops" $length "<= $chain_limit" \
    [expr {$length > 0 && $length <= $chain_limit && [lindex $step 0] eq "port"}]
  figure "chain $name: clocks" [join [dict keys $clocks] ,] "one" [expr {[dict size $clocks] == 1}]
  incr chains
}

set flops 0
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    incr flops
  }
}
set off_chains [expr {$flops - [dict size $on_chains]}]
figure "chains of this level" $chains "> 0" [expr {$chains > 0}]
figure "flops on no chain" $off_chains "= 0" [expr {$off_chains == 0}]
finish
