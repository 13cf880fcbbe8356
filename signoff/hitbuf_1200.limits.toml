# hitbuf_1200: the top level of etrog-hitbuf in its 1.2 GHz speed grade, built
# from the released RTL. The specification's limits; the project's configuration
# signoff/hitbuf_1200.toml includes this file and adds what follows the
# implementation (modes, files, macros, drivers and loads, crossings).
kind = "block"
kit = "asap7"
# Ceiling on the top's own synthesised cells: twice its estimate of 12,000
# (crossbar, ray-slot allocation, return path, register port).
cells = 24000

[timing]

# Core clock: 1.2 GHz, the LPDDR5X-9600 command clock. Setup uncertainty
# 28 ps, hold 8 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

# Register port clock: 100 MHz, asynchronous to clk.
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Scan shift: every clock at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets in functional mode: the release's figures in picoseconds. The
# shader core's flops and wires outside the block are unchanged, so their share
# is not scaled with the period. Each interface's figure binds both of its
# directions (the ready of an input interface, the ready of an output one).

# Candidate ports cand0..cand3: input delay 375 ps (45% of the period).
[[timing.port]]
name = "cand*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Ray begin and ray end: 375 ps.
[[timing.port]]
name = "ray_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Distance updates to traversal: output delay 375 ps.
[[timing.port]]
name = "dupd*"
modes = ["func"]
output_ns = [0.0, 0.375]

# Any-hit responses: input delay 375 ps.
[[timing.port]]
name = "ah_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Any-hit requests: output delay 420 ps.
[[timing.port]]
name = "ah_req_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# Return port to the shader register file: output delay 330 ps.
[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Register port: 40% of its own period, on reg_clk.
[[timing.port]]
name = "rp_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The top routes signals on M1 to M7; M8 and M9 carry power.
[routing]
top_layer = "M7"

# Static IR drop: 2.5% per rail across the hierarchy, with each SRAM at 4 mW.
# The drops of the levels add, so the top takes 1.75% and each partition 0.75%.
[limits]
ir_drop_pct = 1.75

# Throughput and latency, from the bench's FIGURE lines (tb/ prints them from
# its throughput run): four candidates and four commits per cycle across the
# banks, one any-hit response and one return per cycle, each measured over a
# steady window; an opaque candidate's distance update within 7 cycles of its
# port handshake, without contention.
[[goal]]
figure = "bench_cand_per_cycle"
min = 4.0

[[goal]]
figure = "bench_commit_per_cycle"
min = 4.0

[[goal]]
figure = "bench_ahrsp_per_cycle"
min = 1.0

[[goal]]
figure = "bench_ret_per_cycle"
min = 1.0

[[goal]]
figure = "bench_dupd_latency_cycles"
max = 7

# Outline of release 1.0, kept by the grade: four banks at 52% and the any-hit
# partition at 55% starting utilization, the middle row and channels of at most
# 12 um, in a 3 by 2 rectangle (198.882 by 298.350 um, 59,336 um2).
[[goal]]
figure = "die_area_um2"
max = 59450
