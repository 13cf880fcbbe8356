read_db $::env(SOURCE)

# the first cell with a power pin loses its net
set pin ""
foreach inst [[ord::get_db_block] getInsts] {
  if {$pin ne ""} {
    break
  }
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER"} {
      set pin $iterm
      break
    }
  }
}
$pin disconnect
puts "case pin: [[$pin getInst] getName]/[[$pin getMTerm] getName]"

write_db $::env(RESULTS)/scan_swap.odb
