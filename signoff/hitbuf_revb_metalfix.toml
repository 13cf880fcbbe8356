# metal fix of the rev B top (abort): wires and vias of the rev B ECO's finished layout change,
# made by make metalfix-hitbuf_revb on the fixed partitions' views, whose abstracts and pins are
# the base's. The design is the patched copy that make metalfix-source writes, and equiv compares
# with the patched RTL's synthesis (make metalfix-synth), which both revisions share. The bump
# feed points are rev A's, which neither the ECO nor the fix touches.
include = ["signoff/hitbuf.limits.toml", "signoff/hitbuf_power.toml"]
design = "$source/design.json"
patience = 4

# the base's layouts, the fix's and its patched sources; make passes others by -D
[vars]
eco = "build/eco"
fix = "build/metalfix/layout"
source = "build/metalfix/source"
synth = "build/metalfix/synth"

[files]
synth = "$synth/hitbuf/synth.v"
def = "$fix/hitbuf_revb/final.def"
gds = "$fix/hitbuf_revb/final.gds"

# metal only: the ECO's cells in their places, fill too, its pins and outline, and its tree
[frozen]
start = "$eco/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/hitbuf_revb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hitbuf_revb.sdc"]

# rev B budgets: candidate ports 50% of the period, any-hit responses 55%
[[timing.port]]
name = "cand*"
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]

[[timing.port]]
name = "ah_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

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
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]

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
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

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
lef = "$fix/hitbuf_bank/views/hitbuf_bank.lef"
gds = "$fix/hitbuf_bank/final.gds"
lib = { slow = "$fix/hitbuf_bank/views/hitbuf_bank_SS.lib", typical = "$fix/hitbuf_bank/views/hitbuf_bank_TT.lib", fast = "$fix/hitbuf_bank/views/hitbuf_bank_FF.lib" }

[[macro]]
name = "hitbuf_anyhit"
lef = "$fix/hitbuf_anyhit/views/hitbuf_anyhit.lef"
gds = "$fix/hitbuf_anyhit/final.gds"
lib = { slow = "$fix/hitbuf_anyhit/views/hitbuf_anyhit_SS.lib", typical = "$fix/hitbuf_anyhit/views/hitbuf_anyhit_TT.lib", fast = "$fix/hitbuf_anyhit/views/hitbuf_anyhit_FF.lib" }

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
