include = "signoff/pue.limits.toml"
design = "design.json"

[files]
synth = "build/pue/synth.v"
def = "build/pue/final.def"
gds = "build/pue/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan chains are stitched in the layout flow, so the RTL leaves scan_in unread and ties scan_out to 0."

[[mode]]
name = "func"
sdc = "constraints/pue.sdc"

[[mode]]
name = "shift"
sdc = "constraints/pue_shift.sdc"
