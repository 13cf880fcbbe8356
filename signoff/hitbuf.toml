# the bump feed points come from the top's power-grid stage, which writes them
# to build/flow/hitbuf/reports/power_sources.toml; the committed copy is held
# to that file by [[rebuilt]]
include = ["signoff/hitbuf.limits.toml", "signoff/hitbuf_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/hitbuf/synth.v"
def = "build/flow/hitbuf/final.def"
gds = "build/flow/hitbuf/final.gds"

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
committed = "signoff/hitbuf_power.toml"
built = "build/flow/hitbuf/reports/power_sources.toml"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name = "hitbuf_bank"
lef = "build/flow/hitbuf_bank/views/hitbuf_bank.lef"
gds = "build/flow/hitbuf_bank/final.gds"
lib = { slow = "build/flow/hitbuf_bank/views/hitbuf_bank_SS.lib", typical = "build/flow/hitbuf_bank/views/hitbuf_bank_TT.lib", fast = "build/flow/hitbuf_bank/views/hitbuf_bank_FF.lib" }

[[macro]]
name = "hitbuf_anyhit"
lef = "build/flow/hitbuf_anyhit/views/hitbuf_anyhit.lef"
gds = "build/flow/hitbuf_anyhit/final.gds"
lib = { slow = "build/flow/hitbuf_anyhit/views/hitbuf_anyhit_SS.lib", typical = "build/flow/hitbuf_anyhit/views/hitbuf_anyhit_TT.lib", fast = "build/flow/hitbuf_anyhit/views/hitbuf_anyhit_FF.lib" }

# scan flops, their chains and the scan ports are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Begins from an empty unit at every steady spacing of 1 to 8 cycles and at
# random gaps go to successive banks (Specification, Top units)
[[extra_bench]]
top = "begin_spread_tb"
files = ["tests/begin_spread/begin_spread_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

# the allocator from before the mend, whose round-robin followed the offers:
# the begin-spread bench must fail on it
[[fault]]
name = "begins_follow_offers"
patch = "tests/cases/begin_spread/offers_rotate.patch"
command = "make begin-spread BEGIN_SPREAD_VARIANTS=release"
says = "BENCH FAIL"

# an allocator that offers a bank whose command word still holds a begin: the
# begin-spread bench sees begins go to the held bank and two rays lost
[[fault]]
name = "held_word_offered"
patch = "tests/cases/begin_spread/held_word_offered.patch"
command = "make begin-spread BEGIN_SPREAD_VARIANTS=release"
says = "BENCH FAIL"
