# hitbuf_bank_r32: the bank partition of the derivative with 32 rays per bank,
# hardened and placed four times in hitbuf_r32.
# The specification's limits; its port budgets follow from the top's and are
# the project's own.
kind = "block"
kit = "asap7"
# Twice the derivative bank's estimate of 12,000 cells.
cells = 24000

[timing]

# Core clock: 1.067 GHz. Setup uncertainty 28 ps, hold 8 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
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

# Workload power: the bench's workload run, whole, at the typical corner;
# internal, switching and leakage power, which leave out the IR allowance for
# the SRAMs. At most the full bank's 9.75 mW of release 1.3: the same six
# register files at the same access rates, and less logic.
[[goal]]
figure = "workload_power_mw"
value = "internal_power_mw + switching_power_mw + leakage_power_mw"
max = 9.75

[power]
workload = "test=workload"
