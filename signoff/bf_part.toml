include = "signoff/bf_part.limits.toml"
design = "designs/bf_part.json"

[files]
synth = "build/bf_part/synth/bf_part.v"
def = "build/bf_part/final/bf_part.def"
gds = "build/bf_part/final/bf_part.gds"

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

# The spine's memories appear only in the bench, which tests the partitions where they stand in the top.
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

# Partition port budgets
# Every partition port is registered on both sides of the boundary, so the spine's register and wire take half
# the period in each direction, in all four placements.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
