include = "signoff/pdu_slice.limits.toml"
design = "designs/pdu_slice.json"
patience = 3

# build folder, overridable with -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/pdu_slice/synth/synth.v"
def = "$build/pdu_slice/8_eco.def"
gds = "$build/pdu_slice/pdu_slice.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/pdu_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdu_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pdu_slice/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pdu_slice/mbist.sdc"]

# the slice's budgets are derived in its interface constraints from the top's timing
[[timing.port]]
name = ["*"]
input_pct = [0, 20]
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are inserted after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches end every scan segment at the slice's scan outputs"
