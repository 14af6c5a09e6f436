include = "signoff/prs_antenna.limits.toml"
design = "designs/prs_antenna.json"
patience = 3

[files]
synth = "build/prs_antenna/synth.v"
def = "build/prs_antenna/final.def"
gds = "build/prs_antenna/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prs_antenna/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_antenna/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/prs_antenna/bist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
