# the derivative's top, 32 rays per bank, at the release's rev A pins and budgets; the bump feed
# points come from the derivative top's power-grid stage, which writes them to
# $flow/hitbuf/reports/power_sources.toml, and the committed copy is held to that file
include = ["signoff/hitbuf_r32.limits.toml", "signoff/hitbuf_r32_power.toml"]
design = "designs/hitbuf_r32.json"
patience = 4

# the derivative's layouts and sign-off runs, which make passes by -D; the any-hit partition is the
# release's, hardened as it is
[vars]
flow = "build/flow_r32"
runs = "build/signoff_r32"
release_flow = "build/flow"

[files]
synth = "$flow/hitbuf/synth.v"
def = "$flow/hitbuf/final.def"
gds = "$flow/hitbuf/final.gds"

# rev A alone: the ECO is not built for the derivative
[[mode]]
name = "func"
sdc = ["constraints/hitbuf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hitbuf.sdc"]

# drivers and loads on every port, both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# resets and scan are the project's own budgets (Specification, Timing plan):
# resets take the candidate ports' 40%, and scan ports in functional mode a
# tenth of their clock's period, since the bank chains run to the south edge
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.375]

[[timing.port]]
name = "reg_rst_n"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0937]
output_ns = [0.0, 0.0937]

# scan shift keeps the functional budgets on every interface, and the scan
# ports take 40% of the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "cand*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "ray_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "dupd*"
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "ah_rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "ah_req_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "ret_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "rp_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# register port crossings between reg_clk and clk (Specification, Clocks,
# modes and resets): the request and its acknowledge pass two-flop
# synchronisers; address, write data and read data are held words that the
# synchronised handshake qualifies
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.done", "u_csr.u_reg_port.request"]
reason = "four-phase request and acknowledge of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_hold"]
to = ["u_csr.u_reg_port.rp_rdata"]
reason = "read data held on the clk side until the reg_clk side has seen the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_reg_port.held_wdata", "u_csr.u_reg_port.held_addr", "u_csr.u_reg_port.held_we"]
reason = "address, write data and direction held on the reg_clk side while the synchronised request is high"

[[rebuilt]]
committed = "signoff/hitbuf_r32_power.toml"
built = "$flow/hitbuf/reports/power_sources.toml"

# the banks' register files, and the any-hit partition's tag table in its RTL
[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# the derivative's bank and the release's any-hit partition: their views, and the derivative's
# sign-off runs that judged them
[[macro]]
name = "hitbuf_bank"
lef = "$flow/hitbuf_bank/views/hitbuf_bank.lef"
gds = "$flow/hitbuf_bank/final.gds"
lib = { slow = "$flow/hitbuf_bank/views/hitbuf_bank_SS.lib", typical = "$flow/hitbuf_bank/views/hitbuf_bank_TT.lib", fast = "$flow/hitbuf_bank/views/hitbuf_bank_FF.lib" }
report = "$runs/hitbuf_bank_r32/report.json"

[[macro]]
name = "hitbuf_anyhit"
lef = "$release_flow/hitbuf_anyhit/views/hitbuf_anyhit.lef"
gds = "$release_flow/hitbuf_anyhit/final.gds"
lib = { slow = "$release_flow/hitbuf_anyhit/views/hitbuf_anyhit_SS.lib", typical = "$release_flow/hitbuf_anyhit/views/hitbuf_anyhit_TT.lib", fast = "$release_flow/hitbuf_anyhit/views/hitbuf_anyhit_FF.lib" }
report = "$runs/hitbuf_anyhit_r32/report.json"

# scan flops, their chains and the scan ports are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Slots 32 to 63 beside live rays (Specification, Derivative r32): candidates and
# ends that name them are the slot error and change no ray, which the design's
# bench tries only on idle banks.
[[extra_bench]]
top = "bank_range_tb"
files = ["tests/derivative/bank_range_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

# Slot release, finish order and held returns, and kind 3 on a valid tag: the
# faults behind the derivative's surviving mutants (run record "Function of the
# derivative r32").
[[extra_bench]]
top = "bank_release_tb"
files = ["tests/derivative/bank_release_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

# Begins from an empty unit at every steady spacing of 1 to 8 cycles and at
# random gaps go to successive banks (Specification, Top units)
[[extra_bench]]
top = "begin_spread_tb"
files = ["tests/begin_spread/begin_spread_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

# the allocator from before the mend, whose round-robin followed the offers:
# the begin-spread bench must fail on it at 32 rays per bank
[[fault]]
name = "begins_follow_offers"
patch = "tests/cases/begin_spread/offers_rotate.patch"
command = "make begin-spread BEGIN_SPREAD_VARIANTS=r32"
says = "BENCH FAIL"
