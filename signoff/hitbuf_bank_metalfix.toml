# metal fix of the bank (abort): wires and vias of the base's finished layout change, made by
# make metalfix-hitbuf_bank. The design is the patched copy that make metalfix-source writes, and
# equiv compares with the patched RTL's synthesis (make metalfix-synth). The grid and its landing
# points are the base's.
include = ["signoff/hitbuf_bank.limits.toml", "signoff/hitbuf_bank_landings.toml"]
design = "$source/designs/hitbuf_bank.json"
patience = 2

# the base's layouts, the fix's and its patched sources; make passes others by -D
[vars]
base = "build/flow"
fix = "build/metalfix/layout"
source = "build/metalfix/source"
synth = "build/metalfix/synth"

[files]
synth = "$synth/hitbuf_bank/synth.v"
def = "$fix/hitbuf_bank/final.def"
gds = "$fix/hitbuf_bank/final.gds"

# metal only: the base's cells in their places, fill too, its pins and outline, and its tree
[frozen]
start = "$base/hitbuf_bank/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# IR drop is judged with each register file at no less than 4 mW
# (Specification, Power grid and IR drop): the gated workload draws less, so
# each register file gets 4 mW on top of its own figure. The workload's own
# power (internal, switching and leakage) leaves this allowance out.
[power]
macro_mw.fakeregfile_128x64 = 4.0

[[mode]]
name = "func"
sdc = ["constraints/hitbuf_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hitbuf_bank.sdc"]

# drivers and loads on every port, both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# port budgets in both modes, derived from the top's (Specification,
# Timing plan): a top flop's launch and wire on inputs, a top flop's capture
# on outputs, and the partition-to-partition split of 250 ps out, 150 ps of
# wire and the rest in
[[timing.port]]
name = "rst_n"
input_ns = [0.035, 0.18]

[[timing.port]]
name = "xb_*"
input_ns = [0.035, 0.18]
output_ns = [0.0, 0.687]

[[timing.port]]
name = "ret_*"
input_ns = [0.035, 0.18]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "ahq_*"
input_ns = [0.035, 0.4]
output_ns = [0.0, 0.687]

[[timing.port]]
name = "ahs_*"
input_ns = [0.035, 0.4]

[[timing.port]]
name = "du_*"
output_ns = [0.0, 0.1]

[[timing.port]]
name = "st_*"
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# scan flops, their chains and the scan ports are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[rebuilt]]
committed = "signoff/hitbuf_bank_landings.toml"
built = "build/flow/hitbuf/reports/landings_hitbuf_bank.toml"

# Each register file's clock pins pulse in every cycle whose clock enable is
# high, or in shift, and in no other: the wrapper alone, with every combination
# of its enables, and the whole partition, whose flattened netlists the mutant
# runs change. A probe bound into every macro watches its pins.
[[extra_bench]]
top = "regfile_gate_tb"
files = ["tests/regfile_gate/regfile_clock_probe.sv", "tests/regfile_gate/regfile_gate_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "bank_gate_tb"
files = ["tests/regfile_gate/regfile_clock_probe.sv", "tests/regfile_gate/bank_gate_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

# Every slot through two rays with the return port held, then a response of
# kind 3, on the bank alone. Each step checks the outcome that the
# specification gives at the bank's ports: a slot freed only once the half of
# its next ray has streamed out, an end that leaves its slot inactive, a new
# ray compared with its own tmax, and kind 3 as an ignore in the base and an
# abort with the metal fix (run record "Bank mutants for release 1.4").
[[extra_bench]]
top = "bank_faults_tb"
files = ["tests/bank_faults/bank_faults_tb.sv"]
plusargs = ["+kind3=abort"]
timescale = "1ns/1ps"
