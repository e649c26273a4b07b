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
    ["M9", 34.114, 34.0], ["M9", 34.114, 42.0], ["M9", 34.114, 50.0],
    ["M9", 34.114, 84.0], ["M9", 34.114, 92.0], ["M9", 34.114, 100.0],
    ["M9", 34.114, 134.0], ["M9", 34.114, 142.0], ["M9", 34.114, 150.0],
    ["M9", 34.114, 184.0], ["M9", 34.114, 192.0], ["M9", 34.114, 200.0],
    ["M9", 34.114, 234.0], ["M9", 34.114, 242.0], ["M9", 34.114, 250.0],
    ["M9", 34.114, 284.0], ["M9", 34.114, 292.0], ["M9", 34.114, 300.0],
    ["M9", 34.114, 334.0], ["M9", 34.114, 342.0], ["M9", 34.114, 350.0],
    ["M9", 84.114, 34.0], ["M9", 84.114, 42.0], ["M9", 84.114, 50.0],
    ["M9", 84.114, 84.0], ["M9", 84.114, 92.0], ["M9", 84.114, 100.0],
    ["M9", 84.114, 134.0], ["M9", 84.114, 142.0], ["M9", 84.114, 150.0],
    ["M9", 84.114, 184.0], ["M9", 84.114, 192.0], ["M9", 84.114, 200.0],
    ["M9", 84.114, 234.0], ["M9", 84.114, 242.0], ["M9", 84.114, 250.0],
    ["M9", 84.114, 284.0], ["M9", 84.114, 292.0], ["M9", 84.114, 300.0],
    ["M9", 84.114, 334.0], ["M9", 84.114, 342.0], ["M9", 84.114, 350.0],
    ["M9", 134.114, 34.0], ["M9", 134.114, 42.0], ["M9", 134.114, 50.0],
    ["M9", 134.114, 84.0], ["M9", 134.114, 92.0], ["M9", 134.114, 100.0],
    ["M9", 134.114, 134.0], ["M9", 134.114, 142.0], ["M9", 134.114, 150.0],
    ["M9", 134.114, 184.0], ["M9", 134.114, 192.0], ["M9", 134.114, 200.0],
    ["M9", 134.114, 234.0], ["M9", 134.114, 242.0], ["M9", 134.114, 250.0],
    ["M9", 134.114, 284.0], ["M9", 134.114, 292.0], ["M9", 134.114, 300.0],
    ["M9", 134.114, 334.0], ["M9", 134.114, 342.0], ["M9", 134.114, 350.0],
    ["M9", 184.114, 34.0], ["M9", 184.114, 42.0], ["M9", 184.114, 50.0],
    ["M9", 184.114, 84.0], ["M9", 184.114, 92.0], ["M9", 184.114, 100.0],
    ["M9", 184.114, 134.0], ["M9", 184.114, 142.0], ["M9", 184.114, 150.0],
    ["M9", 184.114, 184.0], ["M9", 184.114, 192.0], ["M9", 184.114, 200.0],
    ["M9", 184.114, 234.0], ["M9", 184.114, 242.0], ["M9", 184.114, 250.0],
    ["M9", 184.114, 284.0], ["M9", 184.114, 292.0], ["M9", 184.114, 300.0],
    ["M9", 184.114, 334.0], ["M9", 184.114, 342.0], ["M9", 184.114, 350.0],
    ["M9", 234.114, 34.0], ["M9", 234.114, 42.0], ["M9", 234.114, 50.0],
    ["M9", 234.114, 84.0], ["M9", 234.114, 92.0], ["M9", 234.114, 100.0],
    ["M9", 234.114, 134.0], ["M9", 234.114, 142.0], ["M9", 234.114, 150.0],
    ["M9", 234.114, 184.0], ["M9", 234.114, 192.0], ["M9", 234.114, 200.0],
    ["M9", 234.114, 234.0], ["M9", 234.114, 242.0], ["M9", 234.114, 250.0],
    ["M9", 234.114, 284.0], ["M9", 234.114, 292.0], ["M9", 234.114, 300.0],
    ["M9", 234.114, 334.0], ["M9", 234.114, 342.0], ["M9", 234.114, 350.0],
    ["M9", 284.114, 34.0], ["M9", 284.114, 42.0], ["M9", 284.114, 50.0],
    ["M9", 284.114, 84.0], ["M9", 284.114, 92.0], ["M9", 284.114, 100.0],
    ["M9", 284.114, 134.0], ["M9", 284.114, 142.0], ["M9", 284.114, 150.0],
    ["M9", 284.114, 184.0], ["M9", 284.114, 192.0], ["M9", 284.114, 200.0],
    ["M9", 284.114, 234.0], ["M9", 284.114, 242.0], ["M9", 284.114, 250.0],
    ["M9", 284.114, 284.0], ["M9", 284.114, 292.0], ["M9", 284.114, 300.0],
    ["M9", 284.114, 334.0], ["M9", 284.114, 342.0], ["M9", 284.114, 350.0],
    ["M9", 334.114, 34.0], ["M9", 334.114, 42.0], ["M9", 334.114, 50.0],
    ["M9", 334.114, 84.0], ["M9", 334.114, 92.0], ["M9", 334.114, 100.0],
    ["M9", 334.114, 134.0], ["M9", 334.114, 142.0], ["M9", 334.114, 150.0],
    ["M9", 334.114, 184.0], ["M9", 334.114, 192.0], ["M9", 334.114, 200.0],
    ["M9", 334.114, 234.0], ["M9", 334.114, 242.0], ["M9", 334.114, 250.0],
    ["M9", 334.114, 284.0], ["M9", 334.114, 292.0], ["M9", 334.114, 300.0],
    ["M9", 334.114, 334.0], ["M9", 334.114, 342.0], ["M9", 334.114, 350.0],
    ["M9", 384.114, 34.0], ["M9", 384.114, 42.0], ["M9", 384.114, 50.0],
    ["M9", 384.114, 84.0], ["M9", 384.114, 92.0], ["M9", 384.114, 100.0],
    ["M9", 384.114, 134.0], ["M9", 384.114, 142.0], ["M9", 384.114, 150.0],
    ["M9", 384.114, 184.0], ["M9", 384.114, 192.0], ["M9", 384.114, 200.0],
    ["M9", 384.114, 234.0], ["M9", 384.114, 242.0], ["M9", 384.114, 250.0],
    ["M9", 384.114, 284.0], ["M9", 384.114, 292.0], ["M9", 384.114, 300.0],
    ["M9", 384.114, 334.0], ["M9", 384.114, 342.0], ["M9", 384.114, 350.0],
    ["M9", 434.114, 34.0], ["M9", 434.114, 42.0], ["M9", 434.114, 50.0],
    ["M9", 434.114, 84.0], ["M9", 434.114, 92.0], ["M9", 434.114, 100.0],
    ["M9", 434.114, 134.0], ["M9", 434.114, 142.0], ["M9", 434.114, 150.0],
    ["M9", 434.114, 184.0], ["M9", 434.114, 192.0], ["M9", 434.114, 200.0],
    ["M9", 434.114, 234.0], ["M9", 434.114, 242.0], ["M9", 434.114, 250.0],
    ["M9", 434.114, 284.0], ["M9", 434.114, 292.0], ["M9", 434.114, 300.0],
    ["M9", 434.114, 334.0], ["M9", 434.114, 342.0], ["M9", 434.114, 350.0],
]
sources.VSS = [
    ["M9", 15.364, 9.0], ["M9", 15.364, 17.0], ["M9", 15.364, 25.0],
    ["M9", 15.364, 59.0], ["M9", 15.364, 67.0], ["M9", 15.364, 75.0],
    ["M9", 15.364, 109.0], ["M9", 15.364, 117.0], ["M9", 15.364, 125.0],
    ["M9", 15.364, 159.0], ["M9", 15.364, 167.0], ["M9", 15.364, 175.0],
    ["M9", 15.364, 209.0], ["M9", 15.364, 217.0], ["M9", 15.364, 225.0],
    ["M9", 15.364, 259.0], ["M9", 15.364, 267.0], ["M9", 15.364, 275.0],
    ["M9", 15.364, 309.0], ["M9", 15.364, 317.0], ["M9", 15.364, 325.0],
    ["M9", 65.364, 9.0], ["M9", 65.364, 17.0], ["M9", 65.364, 25.0],
    ["M9", 65.364, 59.0], ["M9", 65.364, 67.0], ["M9", 65.364, 75.0],
    ["M9", 65.364, 109.0], ["M9", 65.364, 117.0], ["M9", 65.364, 125.0],
    ["M9", 65.364, 159.0], ["M9", 65.364, 167.0], ["M9", 65.364, 175.0],
    ["M9", 65.364, 209.0], ["M9", 65.364, 217.0], ["M9", 65.364, 225.0],
    ["M9", 65.364, 259.0], ["M9", 65.364, 267.0], ["M9", 65.364, 275.0],
    ["M9", 65.364, 309.0], ["M9", 65.364, 317.0], ["M9", 65.364, 325.0],
    ["M9", 115.364, 9.0], ["M9", 115.364, 17.0], ["M9", 115.364, 25.0],
    ["M9", 115.364, 59.0], ["M9", 115.364, 67.0], ["M9", 115.364, 75.0],
    ["M9", 115.364, 109.0], ["M9", 115.364, 117.0], ["M9", 115.364, 125.0],
    ["M9", 115.364, 159.0], ["M9", 115.364, 167.0], ["M9", 115.364, 175.0],
    ["M9", 115.364, 209.0], ["M9", 115.364, 217.0], ["M9", 115.364, 225.0],
    ["M9", 115.364, 259.0], ["M9", 115.364, 267.0], ["M9", 115.364, 275.0],
    ["M9", 115.364, 309.0], ["M9", 115.364, 317.0], ["M9", 115.364, 325.0],
    ["M9", 165.364, 9.0], ["M9", 165.364, 17.0], ["M9", 165.364, 25.0],
    ["M9", 165.364, 59.0], ["M9", 165.364, 67.0], ["M9", 165.364, 75.0],
    ["M9", 165.364, 109.0], ["M9", 165.364, 117.0], ["M9", 165.364, 125.0],
    ["M9", 165.364, 159.0], ["M9", 165.364, 167.0], ["M9", 165.364, 175.0],
    ["M9", 165.364, 209.0], ["M9", 165.364, 217.0], ["M9", 165.364, 225.0],
    ["M9", 165.364, 259.0], ["M9", 165.364, 267.0], ["M9", 165.364, 275.0],
    ["M9", 165.364, 309.0], ["M9", 165.364, 317.0], ["M9", 165.364, 325.0],
    ["M9", 215.364, 9.0], ["M9", 215.364, 17.0], ["M9", 215.364, 25.0],
    ["M9", 215.364, 59.0], ["M9", 215.364, 67.0], ["M9", 215.364, 75.0],
    ["M9", 215.364, 109.0], ["M9", 215.364, 117.0], ["M9", 215.364, 125.0],
    ["M9", 215.364, 159.0], ["M9", 215.364, 167.0], ["M9", 215.364, 175.0],
    ["M9", 215.364, 209.0], ["M9", 215.364, 217.0], ["M9", 215.364, 225.0],
    ["M9", 215.364, 259.0], ["M9", 215.364, 267.0], ["M9", 215.364, 275.0],
    ["M9", 215.364, 309.0], ["M9", 215.364, 317.0], ["M9", 215.364, 325.0],
    ["M9", 265.364, 9.0], ["M9", 265.364, 17.0], ["M9", 265.364, 25.0],
    ["M9", 265.364, 59.0], ["M9", 265.364, 67.0], ["M9", 265.364, 75.0],
    ["M9", 265.364, 109.0], ["M9", 265.364, 117.0], ["M9", 265.364, 125.0],
    ["M9", 265.364, 159.0], ["M9", 265.364, 167.0], ["M9", 265.364, 175.0],
    ["M9", 265.364, 209.0], ["M9", 265.364, 217.0], ["M9", 265.364, 225.0],
    ["M9", 265.364, 259.0], ["M9", 265.364, 267.0], ["M9", 265.364, 275.0],
    ["M9", 265.364, 309.0], ["M9", 265.364, 317.0], ["M9", 265.364, 325.0],
    ["M9", 315.364, 9.0], ["M9", 315.364, 17.0], ["M9", 315.364, 25.0],
    ["M9", 315.364, 59.0], ["M9", 315.364, 67.0], ["M9", 315.364, 75.0],
    ["M9", 315.364, 109.0], ["M9", 315.364, 117.0], ["M9", 315.364, 125.0],
    ["M9", 315.364, 159.0], ["M9", 315.364, 167.0], ["M9", 315.364, 175.0],
    ["M9", 315.364, 209.0], ["M9", 315.364, 217.0], ["M9", 315.364, 225.0],
    ["M9", 315.364, 259.0], ["M9", 315.364, 267.0], ["M9", 315.364, 275.0],
    ["M9", 315.364, 309.0], ["M9", 315.364, 317.0], ["M9", 315.364, 325.0],
    ["M9", 365.364, 9.0], ["M9", 365.364, 17.0], ["M9", 365.364, 25.0],
    ["M9", 365.364, 59.0], ["M9", 365.364, 67.0], ["M9", 365.364, 75.0],
    ["M9", 365.364, 109.0], ["M9", 365.364, 117.0], ["M9", 365.364, 125.0],
    ["M9", 365.364, 159.0], ["M9", 365.364, 167.0], ["M9", 365.364, 175.0],
    ["M9", 365.364, 209.0], ["M9", 365.364, 217.0], ["M9", 365.364, 225.0],
    ["M9", 365.364, 259.0], ["M9", 365.364, 267.0], ["M9", 365.364, 275.0],
    ["M9", 365.364, 309.0], ["M9", 365.364, 317.0], ["M9", 365.364, 325.0],
    ["M9", 415.364, 9.0], ["M9", 415.364, 17.0], ["M9", 415.364, 25.0],
    ["M9", 415.364, 59.0], ["M9", 415.364, 67.0], ["M9", 415.364, 75.0],
    ["M9", 415.364, 109.0], ["M9", 415.364, 117.0], ["M9", 415.364, 125.0],
    ["M9", 415.364, 159.0], ["M9", 415.364, 167.0], ["M9", 415.364, 175.0],
    ["M9", 415.364, 209.0], ["M9", 415.364, 217.0], ["M9", 415.364, 225.0],
    ["M9", 415.364, 259.0], ["M9", 415.364, 267.0], ["M9", 415.364, 275.0],
    ["M9", 415.364, 309.0], ["M9", 415.364, 317.0], ["M9", 415.364, 325.0],
]

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave serves NONSEQ and SEQ transfers alike, so of htrans it reads only bit 1 (transfer or idle)"
