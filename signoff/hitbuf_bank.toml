# the partition's IR drop is fed only where the top's M7 straps land on its M6 supply pins;
# make ir-landings writes those points from the top's power grid to
# build/flow/hitbuf/reports/landings_hitbuf_bank.toml, and the committed copy is held to it by [[rebuilt]]
include = ["signoff/hitbuf_bank.limits.toml", "signoff/hitbuf_bank_landings.toml"]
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
