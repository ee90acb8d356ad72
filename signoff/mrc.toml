include = ["signoff/mrc.limits.toml", "signoff/mrc.feed.toml"]
design = "design.json"

[files]
synth = "build/mrc/synth/mrc.v"
def = "build/mrc/final/mrc.def"
gds = "build/mrc/final/mrc.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrc_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["model/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"
