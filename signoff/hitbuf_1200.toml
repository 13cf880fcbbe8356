# the grade keeps the release's grid plan, so the bump feed points are the
# release's; the grade's power-grid stage writes them to
# build/flow_1200/hitbuf/reports/power_sources.toml, and [[rebuilt]] holds the
# committed copy to that file
include = ["signoff/hitbuf_1200.limits.toml", "signoff/hitbuf_power.toml"]
design = "design.json"
patience = 4

# the grade's layouts and sign-off runs; make passes the build folder's own by -D
[vars]
flow = "build/flow_1200"
runs = "build/signoff_1200"

[files]
synth = "$flow/hitbuf/synth.v"
def = "$flow/hitbuf/final.def"
gds = "$flow/hitbuf/final.gds"

# the base revision's budgets; the layout is built under the ECO's, which bind tighter
[[mode]]
name = "func"
sdc = ["constraints/hitbuf_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hitbuf_1200.sdc"]

# the bench's workload at the grade's period; the bench's other runs keep the design's
[power]
workload = "test=workload +period_ns=0.833"

# drivers and loads on every port, both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# resets and scan are the project's own budgets (Specification, Timing plan):
# resets take 40% of the period, 333 ps at 833 ps, and scan ports in functional
# mode a tenth of it, since the bank chains run to the south edge
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.333]

[[timing.port]]
name = "reg_rst_n"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0833]
output_ns = [0.0, 0.0833]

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
built = "$flow/hitbuf/reports/power_sources.toml"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# the grade's partitions: their views, and the sign-off runs that judged them
[[macro]]
name = "hitbuf_bank"
lef = "$flow/hitbuf_bank/views/hitbuf_bank.lef"
gds = "$flow/hitbuf_bank/final.gds"
lib = { slow = "$flow/hitbuf_bank/views/hitbuf_bank_SS.lib", typical = "$flow/hitbuf_bank/views/hitbuf_bank_TT.lib", fast = "$flow/hitbuf_bank/views/hitbuf_bank_FF.lib" }
report = "$runs/hitbuf_bank_1200/report.json"

[[macro]]
name = "hitbuf_anyhit"
lef = "$flow/hitbuf_anyhit/views/hitbuf_anyhit.lef"
gds = "$flow/hitbuf_anyhit/final.gds"
lib = { slow = "$flow/hitbuf_anyhit/views/hitbuf_anyhit_SS.lib", typical = "$flow/hitbuf_anyhit/views/hitbuf_anyhit_TT.lib", fast = "$flow/hitbuf_anyhit/views/hitbuf_anyhit_FF.lib" }
report = "$runs/hitbuf_anyhit_1200/report.json"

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
