# One level at one corner, loaded from its final database.
source flow/common/libraries.tcl
set level $::env(HANDOFF_LEVEL)
source flow/settings/$level.tcl
set_thread_count $::env(THREADS)
set corner $::env(HANDOFF_CORNER)
set corner_name [dict get {slow SS fast FF typical TT} $corner]
set revision $::env(HANDOFF_REVISION)
set out $::env(HANDOFF_OUT)

# liberty of this corner alone
# The cell libraries have a typical set beside SS and FF; the register file has one view for all.
if {$corner eq "typical"} {
  set libs [lmap lib $corner_libs(SS) {string map {_SS_ _TT_} $lib}]
} else {
  set libs $corner_libs($corner_name)
}
foreach lib $libs {
  read_liberty $lib
}
# a partition that a derivative's top places as released comes from the release's folder
set released_partitions {}
if {[info exists ::env(RELEASED_PARTITIONS)]} {
  set released_partitions $::env(RELEASED_PARTITIONS)
}
foreach partition $partitions {
  set partition_flow $::env(HANDOFF_FLOW)
  if {$partition in $released_partitions} {
    set partition_flow $::env(RELEASE_FLOW_DIR)
  }
  read_liberty $partition_flow/$partition/views/${partition}_$corner_name.lib
}

read_db $::env(HANDOFF_DATABASE)
