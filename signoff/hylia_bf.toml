include = "signoff/hylia_bf.limits.toml"
design = "designs/hylia_bf.json"

[files]
synth = "build/hylia_bf/synth/hylia_bf.v"
def = "build/hylia_bf/place/hylia_bf.def"

[[mode]]
name = "func"
sdc = ["constraints/hylia_bf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hylia_bf.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched by placement, so the RTL leaves scan_in unread and ties scan_out low"

[[macro]]
name = "bf_part"
