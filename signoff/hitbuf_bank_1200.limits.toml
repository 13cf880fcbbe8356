# hitbuf_bank_1200: a partition of etrog-hitbuf in its 1.2 GHz speed grade, hardened
# and placed in the top, built from the released RTL.
# The specification's limits; its port budgets follow from the top's and are
# the project's own.
kind = "block"
kit = "asap7"
# Twice the bank partition's estimate of 22,000 cells.
cells = 44000

[timing]

# Core clock: 1.2 GHz. Setup uncertainty 28 ps, hold 8 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Partitions route signals on M1 to M6.
[routing]
top_layer = "M6"

# Static IR drop: the partition's 0.75% share of the 2.5% per rail, with each
# SRAM at 4 mW.
[limits]
ir_drop_pct = 0.75

# Outline of release 1.0, kept by the grade: the bank's cells and six macros at 52% starting
# utilization (175.554 by 48.060 um, 8,437 um2).
[[goal]]
figure = "die_area_um2"
max = 8455

# Workload power after the register files' clock gating: the bench's workload
# run, whole, at the typical corner (the grade's period); internal, switching and leakage power,
# which leave out the IR allowance for the SRAMs. Half of release 1.2's 45.70 mW.
[[goal]]
figure = "workload_power_mw"
value = "internal_power_mw + switching_power_mw + leakage_power_mw"
max = 22.9

[power]
workload = "test=workload +period_ns=0.833"
