include = "signoff/onega_cs.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/onega_cs.v"
def = "build/flow/final/onega_cs.def"
gds = "build/flow/final/onega_cs.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/onega_cs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/onega_cs_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; scan_out is tied low in the RTL"
