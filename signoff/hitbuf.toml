include = "signoff/hitbuf.limits.toml"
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

[limits]
ir_drop_pct = 1.75
