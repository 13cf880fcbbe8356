# The revision's constraints in one mode, as the timer reads them on the final database, so
# that the file needs none of the project's scripts or helpers.
source handoff/session.tcl
set mode $::env(SIGNOFF_MODE)
set sdc $::env(HANDOFF_SDC)

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set constraints $out/${level}_$mode.sdc
# the compatible form keeps set_case_analysis, which the usual form leaves out
write_sdc -compatible -no_timestamp $constraints

set handle [open $constraints]
set text [read $handle]
close $handle
set handle [open $constraints w]
puts $handle "# $level $revision, mode $mode: written by handoff/constraints.tcl at commit $::env(HANDOFF_COMMIT)"
puts $handle "# from $sdc on $::env(HANDOFF_DATABASE); make handoff writes it again, so do not edit it"
puts -nonewline $handle $text
close $handle
