include = "signoff/bf_part.limits.toml"
design = "designs/bf_part.json"

[files]
synth = "build/bf_part/synth/bf_part.v"
def = "build/bf_part/place/bf_part.def"

[[mode]]
name = "func"
sdc = ["constraints/bf_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bf_part.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]
