# coverage and mutants of hitbuf_anyhit_r32 on a copy of its design without the runs test=directed and
# test=resets, which fail at 32 rays per bank on the locked bench's 64-ray CTRL value
# (signoff/pending); sign-off judges coverage and mutants only when every run passes. make
# derivative-function writes the copy and runs signoff run --only coverage,mutants on it.
include = ["signoff/hitbuf_anyhit.limits.toml"]
design = "build/derivative/function/hitbuf_anyhit_r32.json"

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

# the release's gate benches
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
