include = "signoff/hitbuf_bank.limits.toml"
design = "designs/hitbuf_bank.json"
patience = 2

[files]
synth = "build/flow/hitbuf_bank/synth.v"
def = "build/flow/hitbuf_bank/final.def"
gds = "build/flow/hitbuf_bank/final.gds"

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

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# scan flops, their chains and the scan ports are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[limits]
ir_drop_pct = 0.75
