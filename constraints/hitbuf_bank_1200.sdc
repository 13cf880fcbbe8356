# 1.2 GHz grade of the bank: the release's constraints at an 833 ps period
set core_period 833

# ports that meet the any-hit partition
# Of the 805 ps left after uncertainty, flat timing also pays the skew between the two
# partitions' registers and the derate on the clock branches that split. On the release's
# layouts these came to 102.5 ps at the slow corner (the any-hit partition's latest register
# at 494.6 ps against a bank's earliest at 392.1 ps, derates in), so 105 ps is held back. The
# launching partition takes 200 ps to its pin (a flop's clock-to-output, the port buffer and the
# flop's clock arriving after the mean, with uncertainty) and the top's wire 150 ps, which leaves
# the capturing partition 805 - 105 - 172 - 150 = 378 ps.
set partition_launch 200
set from_partition_max [expr {$partition_launch - 28 + 150 + 105}]

source [file join [file dirname [info script]] hitbuf_bank.sdc]
