# the release's any-hit partition in the derivative's hierarchy: the same layout, fed for IR drop
# only where the derivative top's M7 straps land on its M6 supply pins, and its bench the top's at
# 32 rays per bank (designs/hitbuf_anyhit_r32.json); the derivative top's grid writes the landing
# points to $flow/hitbuf/reports/landings_hitbuf_anyhit.toml, and [[rebuilt]] holds the committed
# copy to it
include = ["signoff/hitbuf_anyhit.limits.toml", "signoff/hitbuf_anyhit_r32_landings.toml"]
design = "designs/hitbuf_anyhit_r32.json"
patience = 2

# the derivative's layouts, which make passes by -D, and the release's, which hold this partition
[vars]
flow = "build/flow_r32"
release_flow = "build/flow"

[files]
synth = "$release_flow/hitbuf_anyhit/synth.v"
def = "$release_flow/hitbuf_anyhit/final.def"
gds = "$release_flow/hitbuf_anyhit/final.gds"

# IR drop is judged with each register file at no less than 4 mW
# (Specification, Power grid and IR drop): the gated workload draws less, so
# each register file gets 4 mW on top of its own figure. The workload's own
# power (internal, switching and leakage) leaves this allowance out.
[power]
macro_mw.fakeregfile_128x64 = 4.0

[[mode]]
name = "func"
sdc = ["constraints/hitbuf_anyhit.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hitbuf_anyhit.sdc"]

# drivers and loads on every port, both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# port budgets in both modes, derived from the top's (Specification,
# Timing plan): the shader side carries the rev B budgets from the start,
# since the partition is frozen for the ECO
[[timing.port]]
name = "rst_n"
input_ns = [0.035, 0.18]

[[timing.port]]
name = "ahq*"
input_ns = [0.035, 0.4]
output_ns = [0.0, 0.687]

[[timing.port]]
name = "ahs*"
output_ns = [0.0, 0.687]

[[timing.port]]
name = "st_*"
output_ns = [0.0, 0.1]

[[timing.port]]
name = "ah_rsp_*"
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]

[[timing.port]]
name = "ah_req_*"
input_ns = [0.0, 0.525]
output_ns = [0.0, 0.525]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# the tag table, and the register files of the bench's banks
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

# scan flops, their chains and the scan ports are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[rebuilt]]
committed = "signoff/hitbuf_anyhit_r32_landings.toml"
built = "$flow/hitbuf/reports/landings_hitbuf_anyhit.toml"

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
top = "anyhit_gate_tb"
files = ["tests/regfile_gate/regfile_clock_probe.sv", "tests/regfile_gate/anyhit_gate_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"
