include = "signoff/furling_lwc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/furling_lwc.v"
def = "build/flow/final/furling_lwc.def"
gds = "build/flow/final/furling_lwc.gds"

[[mode]]
name = "FULL"
sdc = ["constraints/furling_lwc_full.sdc"]

[[mode]]
name = "HALF"
sdc = ["constraints/furling_lwc_half.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/furling_lwc_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
