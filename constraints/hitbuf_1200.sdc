# 1.2 GHz grade of the top: the release's port budgets in picoseconds at an 833 ps period
set core_period 833
source [file join [file dirname [info script]] hitbuf.sdc]
