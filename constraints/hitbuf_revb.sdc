# rev B: the shader core's revised budgets for the candidate ports and any-hit responses
set candidate_budget 469
set response_budget 515
source [file join [file dirname [info script]] hitbuf.sdc]
