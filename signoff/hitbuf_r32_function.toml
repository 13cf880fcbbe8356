# coverage and mutants of hitbuf_r32 on a copy of its design without the runs test=directed and
# test=resets, which fail at 32 rays per bank on the locked bench's 64-ray CTRL value
# (signoff/pending); sign-off judges coverage and mutants only when every run passes. make
# derivative-function writes the copy and runs signoff run --only coverage,mutants on it.
include = ["signoff/hitbuf_r32.limits.toml"]
design = "build/derivative/function/hitbuf_r32.json"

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

# the partitions, simulated as their RTL
[[macro]]
name = "hitbuf_bank"
lef = "build/flow_r32/hitbuf_bank/views/hitbuf_bank.lef"
gds = "build/flow_r32/hitbuf_bank/final.gds"
lib = { slow = "build/flow_r32/hitbuf_bank/views/hitbuf_bank_SS.lib", typical = "build/flow_r32/hitbuf_bank/views/hitbuf_bank_TT.lib", fast = "build/flow_r32/hitbuf_bank/views/hitbuf_bank_FF.lib" }

[[macro]]
name = "hitbuf_anyhit"
lef = "build/flow/hitbuf_anyhit/views/hitbuf_anyhit.lef"
gds = "build/flow/hitbuf_anyhit/final.gds"
lib = { slow = "build/flow/hitbuf_anyhit/views/hitbuf_anyhit_SS.lib", typical = "build/flow/hitbuf_anyhit/views/hitbuf_anyhit_TT.lib", fast = "build/flow/hitbuf_anyhit/views/hitbuf_anyhit_FF.lib" }

# Slots 32 to 63 beside live rays (Specification, Derivative r32)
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
