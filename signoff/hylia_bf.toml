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
# strap, 8 um apart. The straps keep their place from the core's lower left corner, so the array holds while the
# partition's size settles. It covers the die less a 25 um margin at the north and east edges.
[power]
sources.VDD = [
    ["M9", 15.364, 17.0], ["M9", 15.364, 25.0], ["M9", 15.364, 33.0],
    ["M9", 15.364, 67.0], ["M9", 15.364, 75.0], ["M9", 15.364, 83.0],
    ["M9", 15.364, 117.0], ["M9", 15.364, 125.0], ["M9", 15.364, 133.0],
    ["M9", 15.364, 167.0], ["M9", 15.364, 175.0], ["M9", 15.364, 183.0],
    ["M9", 15.364, 217.0], ["M9", 15.364, 225.0], ["M9", 15.364, 233.0],
    ["M9", 15.364, 267.0], ["M9", 15.364, 275.0], ["M9", 15.364, 283.0],
    ["M9", 65.364, 17.0], ["M9", 65.364, 25.0], ["M9", 65.364, 33.0],
    ["M9", 65.364, 67.0], ["M9", 65.364, 75.0], ["M9", 65.364, 83.0],
    ["M9", 65.364, 117.0], ["M9", 65.364, 125.0], ["M9", 65.364, 133.0],
    ["M9", 65.364, 167.0], ["M9", 65.364, 175.0], ["M9", 65.364, 183.0],
    ["M9", 65.364, 217.0], ["M9", 65.364, 225.0], ["M9", 65.364, 233.0],
    ["M9", 65.364, 267.0], ["M9", 65.364, 275.0], ["M9", 65.364, 283.0],
    ["M9", 115.364, 17.0], ["M9", 115.364, 25.0], ["M9", 115.364, 33.0],
    ["M9", 115.364, 67.0], ["M9", 115.364, 75.0], ["M9", 115.364, 83.0],
    ["M9", 115.364, 117.0], ["M9", 115.364, 125.0], ["M9", 115.364, 133.0],
    ["M9", 115.364, 167.0], ["M9", 115.364, 175.0], ["M9", 115.364, 183.0],
    ["M9", 115.364, 217.0], ["M9", 115.364, 225.0], ["M9", 115.364, 233.0],
    ["M9", 115.364, 267.0], ["M9", 115.364, 275.0], ["M9", 115.364, 283.0],
    ["M9", 165.364, 17.0], ["M9", 165.364, 25.0], ["M9", 165.364, 33.0],
    ["M9", 165.364, 67.0], ["M9", 165.364, 75.0], ["M9", 165.364, 83.0],
    ["M9", 165.364, 117.0], ["M9", 165.364, 125.0], ["M9", 165.364, 133.0],
    ["M9", 165.364, 167.0], ["M9", 165.364, 175.0], ["M9", 165.364, 183.0],
    ["M9", 165.364, 217.0], ["M9", 165.364, 225.0], ["M9", 165.364, 233.0],
    ["M9", 165.364, 267.0], ["M9", 165.364, 275.0], ["M9", 165.364, 283.0],
    ["M9", 215.364, 17.0], ["M9", 215.364, 25.0], ["M9", 215.364, 33.0],
    ["M9", 215.364, 67.0], ["M9", 215.364, 75.0], ["M9", 215.364, 83.0],
    ["M9", 215.364, 117.0], ["M9", 215.364, 125.0], ["M9", 215.364, 133.0],
    ["M9", 215.364, 167.0], ["M9", 215.364, 175.0], ["M9", 215.364, 183.0],
    ["M9", 215.364, 217.0], ["M9", 215.364, 225.0], ["M9", 215.364, 233.0],
    ["M9", 215.364, 267.0], ["M9", 215.364, 275.0], ["M9", 215.364, 283.0],
    ["M9", 265.364, 17.0], ["M9", 265.364, 25.0], ["M9", 265.364, 33.0],
    ["M9", 265.364, 67.0], ["M9", 265.364, 75.0], ["M9", 265.364, 83.0],
    ["M9", 265.364, 117.0], ["M9", 265.364, 125.0], ["M9", 265.364, 133.0],
    ["M9", 265.364, 167.0], ["M9", 265.364, 175.0], ["M9", 265.364, 183.0],
    ["M9", 265.364, 217.0], ["M9", 265.364, 225.0], ["M9", 265.364, 233.0],
    ["M9", 265.364, 267.0], ["M9", 265.364, 275.0], ["M9", 265.364, 283.0],
    ["M9", 315.364, 17.0], ["M9", 315.364, 25.0], ["M9", 315.364, 33.0],
    ["M9", 315.364, 67.0], ["M9", 315.364, 75.0], ["M9", 315.364, 83.0],
    ["M9", 315.364, 117.0], ["M9", 315.364, 125.0], ["M9", 315.364, 133.0],
    ["M9", 315.364, 167.0], ["M9", 315.364, 175.0], ["M9", 315.364, 183.0],
    ["M9", 315.364, 217.0], ["M9", 315.364, 225.0], ["M9", 315.364, 233.0],
    ["M9", 315.364, 267.0], ["M9", 315.364, 275.0], ["M9", 315.364, 283.0],
    ["M9", 365.364, 17.0], ["M9", 365.364, 25.0], ["M9", 365.364, 33.0],
    ["M9", 365.364, 67.0], ["M9", 365.364, 75.0], ["M9", 365.364, 83.0],
    ["M9", 365.364, 117.0], ["M9", 365.364, 125.0], ["M9", 365.364, 133.0],
    ["M9", 365.364, 167.0], ["M9", 365.364, 175.0], ["M9", 365.364, 183.0],
    ["M9", 365.364, 217.0], ["M9", 365.364, 225.0], ["M9", 365.364, 233.0],
    ["M9", 365.364, 267.0], ["M9", 365.364, 275.0], ["M9", 365.364, 283.0],
    ["M9", 415.364, 17.0], ["M9", 415.364, 25.0], ["M9", 415.364, 33.0],
    ["M9", 415.364, 67.0], ["M9", 415.364, 75.0], ["M9", 415.364, 83.0],
    ["M9", 415.364, 117.0], ["M9", 415.364, 125.0], ["M9", 415.364, 133.0],
    ["M9", 415.364, 167.0], ["M9", 415.364, 175.0], ["M9", 415.364, 183.0],
    ["M9", 415.364, 217.0], ["M9", 415.364, 225.0], ["M9", 415.364, 233.0],
    ["M9", 415.364, 267.0], ["M9", 415.364, 275.0], ["M9", 415.364, 283.0],
]
sources.VSS = [
    ["M9", 27.864, 42.0], ["M9", 27.864, 50.0], ["M9", 27.864, 58.0],
    ["M9", 27.864, 92.0], ["M9", 27.864, 100.0], ["M9", 27.864, 108.0],
    ["M9", 27.864, 142.0], ["M9", 27.864, 150.0], ["M9", 27.864, 158.0],
    ["M9", 27.864, 192.0], ["M9", 27.864, 200.0], ["M9", 27.864, 208.0],
    ["M9", 27.864, 242.0], ["M9", 27.864, 250.0], ["M9", 27.864, 258.0],
    ["M9", 27.864, 292.0], ["M9", 27.864, 300.0], ["M9", 27.864, 308.0],
    ["M9", 77.864, 42.0], ["M9", 77.864, 50.0], ["M9", 77.864, 58.0],
    ["M9", 77.864, 92.0], ["M9", 77.864, 100.0], ["M9", 77.864, 108.0],
    ["M9", 77.864, 142.0], ["M9", 77.864, 150.0], ["M9", 77.864, 158.0],
    ["M9", 77.864, 192.0], ["M9", 77.864, 200.0], ["M9", 77.864, 208.0],
    ["M9", 77.864, 242.0], ["M9", 77.864, 250.0], ["M9", 77.864, 258.0],
    ["M9", 77.864, 292.0], ["M9", 77.864, 300.0], ["M9", 77.864, 308.0],
    ["M9", 127.864, 42.0], ["M9", 127.864, 50.0], ["M9", 127.864, 58.0],
    ["M9", 127.864, 92.0], ["M9", 127.864, 100.0], ["M9", 127.864, 108.0],
    ["M9", 127.864, 142.0], ["M9", 127.864, 150.0], ["M9", 127.864, 158.0],
    ["M9", 127.864, 192.0], ["M9", 127.864, 200.0], ["M9", 127.864, 208.0],
    ["M9", 127.864, 242.0], ["M9", 127.864, 250.0], ["M9", 127.864, 258.0],
    ["M9", 127.864, 292.0], ["M9", 127.864, 300.0], ["M9", 127.864, 308.0],
    ["M9", 177.864, 42.0], ["M9", 177.864, 50.0], ["M9", 177.864, 58.0],
    ["M9", 177.864, 92.0], ["M9", 177.864, 100.0], ["M9", 177.864, 108.0],
    ["M9", 177.864, 142.0], ["M9", 177.864, 150.0], ["M9", 177.864, 158.0],
    ["M9", 177.864, 192.0], ["M9", 177.864, 200.0], ["M9", 177.864, 208.0],
    ["M9", 177.864, 242.0], ["M9", 177.864, 250.0], ["M9", 177.864, 258.0],
    ["M9", 177.864, 292.0], ["M9", 177.864, 300.0], ["M9", 177.864, 308.0],
    ["M9", 227.864, 42.0], ["M9", 227.864, 50.0], ["M9", 227.864, 58.0],
    ["M9", 227.864, 92.0], ["M9", 227.864, 100.0], ["M9", 227.864, 108.0],
    ["M9", 227.864, 142.0], ["M9", 227.864, 150.0], ["M9", 227.864, 158.0],
    ["M9", 227.864, 192.0], ["M9", 227.864, 200.0], ["M9", 227.864, 208.0],
    ["M9", 227.864, 242.0], ["M9", 227.864, 250.0], ["M9", 227.864, 258.0],
    ["M9", 227.864, 292.0], ["M9", 227.864, 300.0], ["M9", 227.864, 308.0],
    ["M9", 277.864, 42.0], ["M9", 277.864, 50.0], ["M9", 277.864, 58.0],
    ["M9", 277.864, 92.0], ["M9", 277.864, 100.0], ["M9", 277.864, 108.0],
    ["M9", 277.864, 142.0], ["M9", 277.864, 150.0], ["M9", 277.864, 158.0],
    ["M9", 277.864, 192.0], ["M9", 277.864, 200.0], ["M9", 277.864, 208.0],
    ["M9", 277.864, 242.0], ["M9", 277.864, 250.0], ["M9", 277.864, 258.0],
    ["M9", 277.864, 292.0], ["M9", 277.864, 300.0], ["M9", 277.864, 308.0],
    ["M9", 327.864, 42.0], ["M9", 327.864, 50.0], ["M9", 327.864, 58.0],
    ["M9", 327.864, 92.0], ["M9", 327.864, 100.0], ["M9", 327.864, 108.0],
    ["M9", 327.864, 142.0], ["M9", 327.864, 150.0], ["M9", 327.864, 158.0],
    ["M9", 327.864, 192.0], ["M9", 327.864, 200.0], ["M9", 327.864, 208.0],
    ["M9", 327.864, 242.0], ["M9", 327.864, 250.0], ["M9", 327.864, 258.0],
    ["M9", 327.864, 292.0], ["M9", 327.864, 300.0], ["M9", 327.864, 308.0],
    ["M9", 377.864, 42.0], ["M9", 377.864, 50.0], ["M9", 377.864, 58.0],
    ["M9", 377.864, 92.0], ["M9", 377.864, 100.0], ["M9", 377.864, 108.0],
    ["M9", 377.864, 142.0], ["M9", 377.864, 150.0], ["M9", 377.864, 158.0],
    ["M9", 377.864, 192.0], ["M9", 377.864, 200.0], ["M9", 377.864, 208.0],
    ["M9", 377.864, 242.0], ["M9", 377.864, 250.0], ["M9", 377.864, 258.0],
    ["M9", 377.864, 292.0], ["M9", 377.864, 300.0], ["M9", 377.864, 308.0],
]

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave serves NONSEQ and SEQ transfers alike, so of htrans it reads only bit 1 (transfer or idle)"
