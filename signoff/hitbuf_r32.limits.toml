# hitbuf_r32: the top level of the derivative with 32 rays per bank, at the
# release's rev A pins and budgets. The specification's limits; the project's
# configuration signoff/hitbuf_r32.toml includes this file and adds what follows
# the implementation.
kind = "block"
kit = "asap7"
# Ceiling on the top's own synthesised cells: twice its estimate of 12,000
# (crossbar, ray-slot allocation, return path, register port).
cells = 24000

[timing]

# Core clock: 1.067 GHz, the LPDDR5X-8533 command clock. Setup uncertainty
# 28 ps, hold 8 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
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

# Port budgets in functional mode. Each interface's figure binds both of its
# directions (the ready of an input interface, the ready of an output one).

# Candidate ports cand0..cand3: input delay 375 ps (40% of the period).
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
