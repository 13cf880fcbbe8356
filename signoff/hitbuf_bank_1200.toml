# the partition's IR drop is fed only where the top's M7 straps land on its M6 supply pins; the
# grade's wider M6 straps move the via arrays, and so the landing points, by 0.048 um in y;
# make GRADE=1200 ir-landings writes them from the grade's top to
# build/flow_1200/hitbuf/reports/landings_hitbuf_bank.toml, and [[rebuilt]] holds the committed copy to it
include = ["signoff/hitbuf_bank_1200.limits.toml", "signoff/hitbuf_bank_1200_landings.toml"]
design = "designs/hitbuf_bank.json"
patience = 2

# the grade's layouts and sign-off runs; make passes the build folder's own by -D
[vars]
flow = "build/flow_1200"

[files]
synth = "$flow/hitbuf_bank/synth.v"
def = "$flow/hitbuf_bank/final.def"
gds = "$flow/hitbuf_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hitbuf_bank_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hitbuf_bank_1200.sdc"]

# IR drop is judged with each register file at no less than 4 mW
# (Specification, Power grid and IR drop): the gated workload draws less, so
# each register file gets 4 mW on top of its own figure. The workload's own
# power (internal, switching and leakage) leaves this allowance out.
[power]
macro_mw.fakeregfile_128x64 = 4.0

# drivers and loads on every port, both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# port budgets in both modes, derived from the top's (Specification,
# Timing plan): a top flop's launch and wire on inputs, a top flop's capture
# on outputs, both as in the release, and the partition-to-partition split at
# 833 ps of 200 ps out, 150 ps of wire, 105 ps held back for the skew and
# derate between the two partitions' registers, and the rest in: an input
# delay of 200 - 28 + 150 + 105 = 427 ps and an output delay of
# 833 - 200 = 633 ps
[[timing.port]]
name = "rst_n"
input_ns = [0.035, 0.18]

[[timing.port]]
name = "xb_*"
input_ns = [0.035, 0.18]
output_ns = [0.0, 0.633]

[[timing.port]]
name = "ret_*"
input_ns = [0.035, 0.18]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "ahq_*"
input_ns = [0.035, 0.427]
output_ns = [0.0, 0.633]

[[timing.port]]
name = "ahs_*"
input_ns = [0.035, 0.427]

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
committed = "signoff/hitbuf_bank_1200_landings.toml"
built = "$flow/hitbuf/reports/landings_hitbuf_bank.toml"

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
plusargs = ["+kind3=ignore"]
timescale = "1ns/1ps"
