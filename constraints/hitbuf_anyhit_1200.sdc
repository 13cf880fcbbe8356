# 1.2 GHz grade of the any-hit partition: the release's constraints at an 833 ps period
set core_period 833

# ports that meet the banks
# Of the 805 ps left after uncertainty, flat timing also pays the skew between the two
# partitions' registers and the derate on the clock branches that split. On the release's
# layouts these came to 102.5 ps at the slow corner (the any-hit partition's latest register
# at 494.6 ps against a bank's earliest at 392.1 ps, derates in), so 105 ps is held back. The
# launching partition takes 180 ps to its pin and the top's wire 150 ps, which leaves the
# capturing partition 805 - 105 - 152 - 150 = 398 ps.
set partition_launch 180
set from_partition_max [expr {$partition_launch - 28 + 150 + 105}]

source [file join [file dirname [info script]] hitbuf_anyhit.sdc]
