source flow/common/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# scan pins are tied low until the chains are stitched
set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie_low findITerm L] connect $tie_net

# flops to their scan twins
# The scan flop has two more pins than the plain one, which swapMaster refuses, so each flop is
# made anew under its own name and takes the plain flop's nets.
set twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SI] connect $tie_net
  [$scan_flop findITerm SE] connect $tie_net
  incr swapped
}

# every flop must now be a scan flop
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "plain flop left: [$inst getName] [[$inst getMaster] getName]"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}
puts "scan swap: $swapped flops"
join_regions

global_connect
report_design_area
write_db $results/scan_swap.odb
write_def $results/scan_swap.def
