include = "signoff/vaduz_prs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/vaduz_prs/synth.v"
def = "build/vaduz_prs/final.def"
gds = "build/vaduz_prs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vaduz_prs/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vaduz_prs/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vaduz_prs/bist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "prs_antenna"
lef = "build/prs_antenna/abstract/prs_antenna.lef"
gds = "build/prs_antenna/final.gds"
lib = { slow = "build/prs_antenna/abstract/prs_antenna_SS.lib", typical = "build/prs_antenna/abstract/prs_antenna_TT.lib", fast = "build/prs_antenna/abstract/prs_antenna_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
