# the derivative's bank, 32 rays, from the release's RTL under RAYS_PER_BANK=32 (designs/hitbuf_bank_r32.json)
# the partition's IR drop is fed only where the derivative top's M7 straps land on its M6 supply pins;
# the derivative's top grid writes those points to $flow/hitbuf/reports/landings_hitbuf_bank.toml,
# and [[rebuilt]] holds the committed copy to it
include = ["signoff/hitbuf_bank_r32.limits.toml", "signoff/hitbuf_bank_r32_landings.toml"]
design = "designs/hitbuf_bank_r32.json"
patience = 2

# the derivative's layouts; make passes the build folder's own by -D
[vars]
flow = "build/flow_r32"

[files]
synth = "$flow/hitbuf_bank/synth.v"
def = "$flow/hitbuf_bank/final.def"
gds = "$flow/hitbuf_bank/final.gds"

# IR drop is judged with each register file at no less than 4 mW
# (Specification, Power grid and IR drop): the gated workload draws less, so
# each register file gets 4 mW on top of its own figure. The workload's own
# power (internal, switching and leakage) leaves this allowance out.
[power]
macro_mw.fakeregfile_64x64 = 4.0

# the release's rev A budgets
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

# port budgets in both modes, the release's bank's (Specification, Timing
# plan): a top flop's launch and wire on inputs, a top flop's capture on
# outputs, and the partition-to-partition split of 250 ps out, 150 ps of wire
# and the rest in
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

# the bank's six register files; the bench's any-hit partition keeps its 128-word tag table
[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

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
committed = "signoff/hitbuf_bank_r32_landings.toml"
built = "$flow/hitbuf/reports/landings_hitbuf_bank.toml"

# Each register file's clock pins pulse in every cycle whose clock enable is
# high, or in shift, and in no other: the wrapper alone at the bank's 64 words,
# with every combination of its enables, and the whole partition, whose
# flattened netlists the mutant runs change. A probe bound into every macro
# watches its pins.
[[extra_bench]]
top = "regfile_gate_tb"
files = ["tests/regfile_gate/regfile_clock_probe.sv", "tests/regfile_gate/regfile_gate_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"
defines = { REGFILE_WORDS = 64 }

[[extra_bench]]
top = "bank_gate_tb"
files = ["tests/regfile_gate/regfile_clock_probe.sv", "tests/regfile_gate/bank_gate_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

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
