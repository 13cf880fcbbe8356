# 1.2 GHz grade of the top under the ECO's budgets, to which its layout is built so that the
# ECO would need no new flop
set core_period 833
source [file join [file dirname [info script]] hitbuf_revb.sdc]
