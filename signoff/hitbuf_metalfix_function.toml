# function of the metal fix (abort) on the patched copy of the sources that make
# metalfix-source writes: design, bench, coverage and mutants of the copy, for
# signoff run --only lock,design,bench,mutants,coverage while the metal fix's own
# configurations (signoff/*_metalfix.toml) follow the layout
include = ["signoff/hitbuf.limits.toml"]
design = "build/metalfix/source/design.json"

[files]
synth = "build/metalfix/synth/hitbuf/synth.v"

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
