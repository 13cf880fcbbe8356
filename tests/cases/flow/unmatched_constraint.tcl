source flow/common/setup.tcl
source flow/common/checks.tcl

check_constraints_match tests/cases/flow/unmatched_constraint.sdc
