# The top's share of the static IR drop, with each partition drawn at its landing points
#
# The layout tool's static analysis of one supply net of the top. The supplies enter at the
# bump points of the top's sign-off configuration. The top's own cells draw the power that the
# top's sign-off run gave them. Each partition draws, at each landing point of the top's M7
# straps on its M6 pins, the current that its own sign-off run (fed at those landings) drew
# there; the partition instance itself draws nothing, and its M6 straps stay in the grid as
# wires. A sink is a small block of zero area with one M6 pin square on the landing, which
# the session reads from a LEF that this script writes into the run folder.
#
# Environment:
#   IR_DB         the top's routed database
#   IR_NET        VDD or VSS
#   IR_VOLTS      supply at the analysed corner (the typical corner, 0.7 V)
#   IR_TOP_POWER  the top's sign-off power of each instance (power/instances.tsv)
#   IR_SINKS      landing currents in the top's coordinates: instance,x_um,y_um,current_a
#   IR_SOURCES    bump points: x_um,y_um,size_um a line
#   IR_OUT        run folder
#   IR_PARTITIONS_AT_CENTRE  1 for the reference run: each partition draws its whole power
#                 through its own instance (IR_PARTITION_POWER: instance,power_w a line), as
#                 the sign-off command models it, so that this script can be compared with it

set net_name $::env(IR_NET)
set volts $::env(IR_VOLTS)
set out $::env(IR_OUT)
file mkdir $out

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]

# sheet resistance of each layer and resistance of each cut, from the platform's RC table
# The platform gives each routing layer's resistance per micron at its minimum width, in
# kilo-ohms; times that width it is the sheet resistance. M8 and M9 have no entry and take M7's
# sheet resistance; cuts take their value per cut.
source checks/ir/layer_resistance.tcl
foreach {layer_name ohms} [layer_resistances] {
  [$tech findLayer $layer_name] setResistance $ohms
}

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# the top's own cells
set power_file [open $::env(IR_TOP_POWER)]
gets $power_file header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "top drop: $::env(IR_TOP_POWER): unexpected header"
}
set set_count 0
set top_watts 0.0
while {[gets $power_file line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  set watts [lindex $fields end]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "top drop: instance $name of the power file is not in the database"
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set top_watts [expr {$top_watts + $watts}]
  incr set_count
}
close $power_file
puts "top drop: $set_count instances of the top with their sign-off power, [format %.3f [expr {$top_watts * 1e3}]] mW"

set partition_watts 0.0
if {[info exists ::env(IR_PARTITIONS_AT_CENTRE)] && $::env(IR_PARTITIONS_AT_CENTRE)} {
  # reference run: each partition through its own instance
  set partition_file [open $::env(IR_PARTITION_POWER)]
  while {[gets $partition_file line] >= 0} {
    lassign [split $line ,] name watts
    set_pdnsim_inst_power -inst $name -power $watts
    set partition_watts [expr {$partition_watts + $watts}]
  }
  close $partition_file
  puts "top drop: partitions drawn at their instances, [format %.3f [expr {$partition_watts * 1e3}]] mW"
} else {
  # each partition at its landings
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] in {hitbuf_bank hitbuf_anyhit}} {
      set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    }
  }
  set lef_path $out/landing_sink.lef
  set lef [open $lef_path w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  puts $lef "MACRO LANDING_SINK_$net_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.1 BY 0.1 ;"
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}] ;"
  puts $lef "    PORT\n      LAYER M6 ;\n        RECT 0 0 0.1 0.1 ;\n    END\n  END $net_name"
  puts $lef "END LANDING_SINK_$net_name\nEND LIBRARY"
  close $lef
  read_lef -library $lef_path
  set master [[ord::get_db] findMaster LANDING_SINK_$net_name]

  set sink_file [open $::env(IR_SINKS)]
  gets $sink_file header
  if {$header ne "instance,net,x_um,y_um,current_a"} {
    error "top drop: $::env(IR_SINKS): unexpected header $header"
  }
  set sinks 0
  while {[gets $sink_file line] >= 0} {
    lassign [split $line ,] partition sink_net x y amperes
    if {$sink_net ne $net_name} {
      continue
    }
    set name landing_sink_$sinks
    set sink [odb::dbInst_create $block $master $name]
    # the 0.1 um square is centred on the landing point
    $sink setLocation [expr {round($x * $dbu) - round(0.05 * $dbu)}] [expr {round($y * $dbu) - round(0.05 * $dbu)}]
    $sink setPlacementStatus FIRM
    [$sink findITerm $net_name] connect $net
    set_pdnsim_inst_power -inst $name -power [expr {$amperes * $volts}]
    set partition_watts [expr {$partition_watts + $amperes * $volts}]
    incr sinks
  }
  close $sink_file
  if {$sinks == 0} {
    error "top drop: no landing sinks for $net_name"
  }
  puts "top drop: $sinks landing sinks, [format %.3f [expr {$partition_watts * 1e3}]] mW"
}

# the bump points as sources
analyze_power_grid -net $net_name -vsrc $::env(IR_SOURCES) \
  -voltage_file $out/$net_name.voltage.csv -enable_em -em_outfile $out/$net_name.current.csv
