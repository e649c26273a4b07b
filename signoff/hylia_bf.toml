include = "signoff/hylia_bf.limits.toml"
design = "designs/hylia_bf.json"

[files]
synth = "build/hylia_bf/synth/hylia_bf.v"
def = "build/hylia_bf/final/hylia_bf.def"
gds = "build/hylia_bf/final/hylia_bf.gds"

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
hold = { scan_en = 0, "u_part_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched by placement, so the RTL leaves scan_in unread and ties scan_out low; the stitching also joins each partition's scan inputs to the spine's chain segments, where the RTL ties them low, and a partition leaves its scan inputs unread with scan_en low (its own equivalence proves that), so they are held at the RTL's value"

# The routed partition, a hardened block with its abstract written one corner a session from the routed database
[[macro]]
name = "bf_part"
lef = "build/bf_part/final/abstract/bf_part.lef"
gds = "build/bf_part/final/bf_part.gds"
lib.slow = "build/bf_part/final/abstract/bf_part_slow.lib"
lib.fast = "build/bf_part/final/abstract/bf_part_fast.lib"
lib.typical = "build/bf_part/final/abstract/bf_part_typical.lib"
report = "build/signoff/bf_part_full/report.json"

# Clock-domain crossings of the AHB-Lite bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_fabric.req"]
to = ["u_ahb_core.u_req_sync.stage1"]
reason = "bridge request, a level held until the acknowledge is seen, into the core's two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_core.ack"]
to = ["u_ahb_fabric.u_ack_sync.stage1"]
reason = "bridge acknowledge, a level held until the request falls, into the fabric's two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.core_ready"]
to = ["u_ahb_fabric.u_ready_sync.stage1"]
reason = "core ready flag, low for at least 16 core cycles, into the fabric's two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_fabric.req_addr", "u_ahb_fabric.req_write", "u_ahb_fabric.req_wdata"]
gated_by = ["u_ahb_core.u_req_sync.stage2"]
reason = "held address, write flag and data of a request, stable from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_core.ack_data"]
gated_by = ["u_ahb_fabric.u_ack_sync.stage2"]
reason = "read data held by the core while the acknowledge is high"

# Supply bumps
# Each rail has a bump every 50 um on its own M9 straps, modelled as a 16 um pad: three feed points along the
# strap, 8 um apart. The arrays cover the whole die. The lists are printed by signoff/bumps.py.
[power]
sources.VDD = [
    ["M9", 34.114, 10.9], ["M9", 34.114, 18.9], ["M9", 34.114, 26.9],
    ["M9", 34.114, 60.9], ["M9", 34.114, 68.9], ["M9", 34.114, 76.9],
    ["M9", 34.114, 110.9], ["M9", 34.114, 118.9], ["M9", 34.114, 126.9],
    ["M9", 34.114, 160.9], ["M9", 34.114, 168.9], ["M9", 34.114, 176.9],
    ["M9", 34.114, 210.9], ["M9", 34.114, 218.9], ["M9", 34.114, 226.9],
    ["M9", 34.114, 260.9], ["M9", 34.114, 268.9], ["M9", 34.114, 276.9],
    ["M9", 34.114, 310.9], ["M9", 34.114, 318.9], ["M9", 34.114, 326.9],
    ["M9", 84.114, 10.9], ["M9", 84.114, 18.9], ["M9", 84.114, 26.9],
    ["M9", 84.114, 60.9], ["M9", 84.114, 68.9], ["M9", 84.114, 76.9],
    ["M9", 84.114, 110.9], ["M9", 84.114, 118.9], ["M9", 84.114, 126.9],
    ["M9", 84.114, 160.9], ["M9", 84.114, 168.9], ["M9", 84.114, 176.9],
    ["M9", 84.114, 210.9], ["M9", 84.114, 218.9], ["M9", 84.114, 226.9],
    ["M9", 84.114, 260.9], ["M9", 84.114, 268.9], ["M9", 84.114, 276.9],
    ["M9", 84.114, 310.9], ["M9", 84.114, 318.9], ["M9", 84.114, 326.9],
    ["M9", 134.114, 10.9], ["M9", 134.114, 18.9], ["M9", 134.114, 26.9],
    ["M9", 134.114, 60.9], ["M9", 134.114, 68.9], ["M9", 134.114, 76.9],
    ["M9", 134.114, 110.9], ["M9", 134.114, 118.9], ["M9", 134.114, 126.9],
    ["M9", 134.114, 160.9], ["M9", 134.114, 168.9], ["M9", 134.114, 176.9],
    ["M9", 134.114, 210.9], ["M9", 134.114, 218.9], ["M9", 134.114, 226.9],
    ["M9", 134.114, 260.9], ["M9", 134.114, 268.9], ["M9", 134.114, 276.9],
    ["M9", 134.114, 310.9], ["M9", 134.114, 318.9], ["M9", 134.114, 326.9],
    ["M9", 184.114, 10.9], ["M9", 184.114, 18.9], ["M9", 184.114, 26.9],
    ["M9", 184.114, 60.9], ["M9", 184.114, 68.9], ["M9", 184.114, 76.9],
    ["M9", 184.114, 110.9], ["M9", 184.114, 118.9], ["M9", 184.114, 126.9],
    ["M9", 184.114, 160.9], ["M9", 184.114, 168.9], ["M9", 184.114, 176.9],
    ["M9", 184.114, 210.9], ["M9", 184.114, 218.9], ["M9", 184.114, 226.9],
    ["M9", 184.114, 260.9], ["M9", 184.114, 268.9], ["M9", 184.114, 276.9],
    ["M9", 184.114, 310.9], ["M9", 184.114, 318.9], ["M9", 184.114, 326.9],
    ["M9", 234.114, 10.9], ["M9", 234.114, 18.9], ["M9", 234.114, 26.9],
    ["M9", 234.114, 60.9], ["M9", 234.114, 68.9], ["M9", 234.114, 76.9],
    ["M9", 234.114, 110.9], ["M9", 234.114, 118.9], ["M9", 234.114, 126.9],
    ["M9", 234.114, 160.9], ["M9", 234.114, 168.9], ["M9", 234.114, 176.9],
    ["M9", 234.114, 210.9], ["M9", 234.114, 218.9], ["M9", 234.114, 226.9],
    ["M9", 234.114, 260.9], ["M9", 234.114, 268.9], ["M9", 234.114, 276.9],
    ["M9", 234.114, 310.9], ["M9", 234.114, 318.9], ["M9", 234.114, 326.9],
    ["M9", 284.114, 10.9], ["M9", 284.114, 18.9], ["M9", 284.114, 26.9],
    ["M9", 284.114, 60.9], ["M9", 284.114, 68.9], ["M9", 284.114, 76.9],
    ["M9", 284.114, 110.9], ["M9", 284.114, 118.9], ["M9", 284.114, 126.9],
    ["M9", 284.114, 160.9], ["M9", 284.114, 168.9], ["M9", 284.114, 176.9],
    ["M9", 284.114, 210.9], ["M9", 284.114, 218.9], ["M9", 284.114, 226.9],
    ["M9", 284.114, 260.9], ["M9", 284.114, 268.9], ["M9", 284.114, 276.9],
    ["M9", 284.114, 310.9], ["M9", 284.114, 318.9], ["M9", 284.114, 326.9],
    ["M9", 334.114, 10.9], ["M9", 334.114, 18.9], ["M9", 334.114, 26.9],
    ["M9", 334.114, 60.9], ["M9", 334.114, 68.9], ["M9", 334.114, 76.9],
    ["M9", 334.114, 110.9], ["M9", 334.114, 118.9], ["M9", 334.114, 126.9],
    ["M9", 334.114, 160.9], ["M9", 334.114, 168.9], ["M9", 334.114, 176.9],
    ["M9", 334.114, 210.9], ["M9", 334.114, 218.9], ["M9", 334.114, 226.9],
    ["M9", 334.114, 260.9], ["M9", 334.114, 268.9], ["M9", 334.114, 276.9],
    ["M9", 334.114, 310.9], ["M9", 334.114, 318.9], ["M9", 334.114, 326.9],
    ["M9", 384.114, 10.9], ["M9", 384.114, 18.9], ["M9", 384.114, 26.9],
    ["M9", 384.114, 60.9], ["M9", 384.114, 68.9], ["M9", 384.114, 76.9],
    ["M9", 384.114, 110.9], ["M9", 384.114, 118.9], ["M9", 384.114, 126.9],
    ["M9", 384.114, 160.9], ["M9", 384.114, 168.9], ["M9", 384.114, 176.9],
    ["M9", 384.114, 210.9], ["M9", 384.114, 218.9], ["M9", 384.114, 226.9],
    ["M9", 384.114, 260.9], ["M9", 384.114, 268.9], ["M9", 384.114, 276.9],
    ["M9", 384.114, 310.9], ["M9", 384.114, 318.9], ["M9", 384.114, 326.9],
    ["M9", 434.114, 10.9], ["M9", 434.114, 18.9], ["M9", 434.114, 26.9],
    ["M9", 434.114, 60.9], ["M9", 434.114, 68.9], ["M9", 434.114, 76.9],
    ["M9", 434.114, 110.9], ["M9", 434.114, 118.9], ["M9", 434.114, 126.9],
    ["M9", 434.114, 160.9], ["M9", 434.114, 168.9], ["M9", 434.114, 176.9],
    ["M9", 434.114, 210.9], ["M9", 434.114, 218.9], ["M9", 434.114, 226.9],
    ["M9", 434.114, 260.9], ["M9", 434.114, 268.9], ["M9", 434.114, 276.9],
    ["M9", 434.114, 310.9], ["M9", 434.114, 318.9], ["M9", 434.114, 326.9],
]
sources.VSS = [
    ["M9", 27.864, 35.9], ["M9", 27.864, 43.9], ["M9", 27.864, 51.9],
    ["M9", 27.864, 85.9], ["M9", 27.864, 93.9], ["M9", 27.864, 101.9],
    ["M9", 27.864, 135.9], ["M9", 27.864, 143.9], ["M9", 27.864, 151.9],
    ["M9", 27.864, 185.9], ["M9", 27.864, 193.9], ["M9", 27.864, 201.9],
    ["M9", 27.864, 235.9], ["M9", 27.864, 243.9], ["M9", 27.864, 251.9],
    ["M9", 27.864, 285.9], ["M9", 27.864, 293.9], ["M9", 27.864, 301.9],
    ["M9", 27.864, 335.9], ["M9", 27.864, 343.9], ["M9", 27.864, 351.9],
    ["M9", 77.864, 35.9], ["M9", 77.864, 43.9], ["M9", 77.864, 51.9],
    ["M9", 77.864, 85.9], ["M9", 77.864, 93.9], ["M9", 77.864, 101.9],
    ["M9", 77.864, 135.9], ["M9", 77.864, 143.9], ["M9", 77.864, 151.9],
    ["M9", 77.864, 185.9], ["M9", 77.864, 193.9], ["M9", 77.864, 201.9],
    ["M9", 77.864, 235.9], ["M9", 77.864, 243.9], ["M9", 77.864, 251.9],
    ["M9", 77.864, 285.9], ["M9", 77.864, 293.9], ["M9", 77.864, 301.9],
    ["M9", 77.864, 335.9], ["M9", 77.864, 343.9], ["M9", 77.864, 351.9],
    ["M9", 127.864, 35.9], ["M9", 127.864, 43.9], ["M9", 127.864, 51.9],
    ["M9", 127.864, 85.9], ["M9", 127.864, 93.9], ["M9", 127.864, 101.9],
    ["M9", 127.864, 135.9], ["M9", 127.864, 143.9], ["M9", 127.864, 151.9],
    ["M9", 127.864, 185.9], ["M9", 127.864, 193.9], ["M9", 127.864, 201.9],
    ["M9", 127.864, 235.9], ["M9", 127.864, 243.9], ["M9", 127.864, 251.9],
    ["M9", 127.864, 285.9], ["M9", 127.864, 293.9], ["M9", 127.864, 301.9],
    ["M9", 127.864, 335.9], ["M9", 127.864, 343.9], ["M9", 127.864, 351.9],
    ["M9", 177.864, 35.9], ["M9", 177.864, 43.9], ["M9", 177.864, 51.9],
    ["M9", 177.864, 85.9], ["M9", 177.864, 93.9], ["M9", 177.864, 101.9],
    ["M9", 177.864, 135.9], ["M9", 177.864, 143.9], ["M9", 177.864, 151.9],
    ["M9", 177.864, 185.9], ["M9", 177.864, 193.9], ["M9", 177.864, 201.9],
    ["M9", 177.864, 235.9], ["M9", 177.864, 243.9], ["M9", 177.864, 251.9],
    ["M9", 177.864, 285.9], ["M9", 177.864, 293.9], ["M9", 177.864, 301.9],
    ["M9", 177.864, 335.9], ["M9", 177.864, 343.9], ["M9", 177.864, 351.9],
    ["M9", 227.864, 35.9], ["M9", 227.864, 43.9], ["M9", 227.864, 51.9],
    ["M9", 227.864, 85.9], ["M9", 227.864, 93.9], ["M9", 227.864, 101.9],
    ["M9", 227.864, 135.9], ["M9", 227.864, 143.9], ["M9", 227.864, 151.9],
    ["M9", 227.864, 185.9], ["M9", 227.864, 193.9], ["M9", 227.864, 201.9],
    ["M9", 227.864, 235.9], ["M9", 227.864, 243.9], ["M9", 227.864, 251.9],
    ["M9", 227.864, 285.9], ["M9", 227.864, 293.9], ["M9", 227.864, 301.9],
    ["M9", 227.864, 335.9], ["M9", 227.864, 343.9], ["M9", 227.864, 351.9],
    ["M9", 277.864, 35.9], ["M9", 277.864, 43.9], ["M9", 277.864, 51.9],
    ["M9", 277.864, 85.9], ["M9", 277.864, 93.9], ["M9", 277.864, 101.9],
    ["M9", 277.864, 135.9], ["M9", 277.864, 143.9], ["M9", 277.864, 151.9],
    ["M9", 277.864, 185.9], ["M9", 277.864, 193.9], ["M9", 277.864, 201.9],
    ["M9", 277.864, 235.9], ["M9", 277.864, 243.9], ["M9", 277.864, 251.9],
    ["M9", 277.864, 285.9], ["M9", 277.864, 293.9], ["M9", 277.864, 301.9],
    ["M9", 277.864, 335.9], ["M9", 277.864, 343.9], ["M9", 277.864, 351.9],
    ["M9", 327.864, 35.9], ["M9", 327.864, 43.9], ["M9", 327.864, 51.9],
    ["M9", 327.864, 85.9], ["M9", 327.864, 93.9], ["M9", 327.864, 101.9],
    ["M9", 327.864, 135.9], ["M9", 327.864, 143.9], ["M9", 327.864, 151.9],
    ["M9", 327.864, 185.9], ["M9", 327.864, 193.9], ["M9", 327.864, 201.9],
    ["M9", 327.864, 235.9], ["M9", 327.864, 243.9], ["M9", 327.864, 251.9],
    ["M9", 327.864, 285.9], ["M9", 327.864, 293.9], ["M9", 327.864, 301.9],
    ["M9", 327.864, 335.9], ["M9", 327.864, 343.9], ["M9", 327.864, 351.9],
    ["M9", 377.864, 35.9], ["M9", 377.864, 43.9], ["M9", 377.864, 51.9],
    ["M9", 377.864, 85.9], ["M9", 377.864, 93.9], ["M9", 377.864, 101.9],
    ["M9", 377.864, 135.9], ["M9", 377.864, 143.9], ["M9", 377.864, 151.9],
    ["M9", 377.864, 185.9], ["M9", 377.864, 193.9], ["M9", 377.864, 201.9],
    ["M9", 377.864, 235.9], ["M9", 377.864, 243.9], ["M9", 377.864, 251.9],
    ["M9", 377.864, 285.9], ["M9", 377.864, 293.9], ["M9", 377.864, 301.9],
    ["M9", 377.864, 335.9], ["M9", 377.864, 343.9], ["M9", 377.864, 351.9],
    ["M9", 427.864, 35.9], ["M9", 427.864, 43.9], ["M9", 427.864, 51.9],
    ["M9", 427.864, 85.9], ["M9", 427.864, 93.9], ["M9", 427.864, 101.9],
    ["M9", 427.864, 135.9], ["M9", 427.864, 143.9], ["M9", 427.864, 151.9],
    ["M9", 427.864, 185.9], ["M9", 427.864, 193.9], ["M9", 427.864, 201.9],
    ["M9", 427.864, 235.9], ["M9", 427.864, 243.9], ["M9", 427.864, 251.9],
    ["M9", 427.864, 285.9], ["M9", 427.864, 293.9], ["M9", 427.864, 301.9],
    ["M9", 427.864, 335.9], ["M9", 427.864, 343.9], ["M9", 427.864, 351.9],
]

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave serves NONSEQ and SEQ transfers alike, so of htrans it reads only bit 1 (transfer or idle)"
