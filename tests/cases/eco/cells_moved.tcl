# 900 more cells each move by one site, which takes the ECO over its 3% limit
read_db $::env(SOURCE)
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set moved 0
foreach inst [$block getInsts] {
  if {$moved == 900} {
    break
  }
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set signal 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
  incr moved
}
puts "moved $moved cells"

write_db $::env(RESULTS)/final.odb
