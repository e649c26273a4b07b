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
    ["M9", 34.114, 28.0], ["M9", 34.114, 36.0], ["M9", 34.114, 44.0],
    ["M9", 34.114, 78.0], ["M9", 34.114, 86.0], ["M9", 34.114, 94.0],
    ["M9", 34.114, 128.0], ["M9", 34.114, 136.0], ["M9", 34.114, 144.0],
    ["M9", 34.114, 178.0], ["M9", 34.114, 186.0], ["M9", 34.114, 194.0],
    ["M9", 34.114, 228.0], ["M9", 34.114, 236.0], ["M9", 34.114, 244.0],
    ["M9", 34.114, 278.0], ["M9", 34.114, 286.0], ["M9", 34.114, 294.0],
    ["M9", 34.114, 328.0], ["M9", 34.114, 336.0], ["M9", 34.114, 344.0],
    ["M9", 84.114, 28.0], ["M9", 84.114, 36.0], ["M9", 84.114, 44.0],
    ["M9", 84.114, 78.0], ["M9", 84.114, 86.0], ["M9", 84.114, 94.0],
    ["M9", 84.114, 128.0], ["M9", 84.114, 136.0], ["M9", 84.114, 144.0],
    ["M9", 84.114, 178.0], ["M9", 84.114, 186.0], ["M9", 84.114, 194.0],
    ["M9", 84.114, 228.0], ["M9", 84.114, 236.0], ["M9", 84.114, 244.0],
    ["M9", 84.114, 278.0], ["M9", 84.114, 286.0], ["M9", 84.114, 294.0],
    ["M9", 84.114, 328.0], ["M9", 84.114, 336.0], ["M9", 84.114, 344.0],
    ["M9", 134.114, 28.0], ["M9", 134.114, 36.0], ["M9", 134.114, 44.0],
    ["M9", 134.114, 78.0], ["M9", 134.114, 86.0], ["M9", 134.114, 94.0],
    ["M9", 134.114, 128.0], ["M9", 134.114, 136.0], ["M9", 134.114, 144.0],
    ["M9", 134.114, 178.0], ["M9", 134.114, 186.0], ["M9", 134.114, 194.0],
    ["M9", 134.114, 228.0], ["M9", 134.114, 236.0], ["M9", 134.114, 244.0],
    ["M9", 134.114, 278.0], ["M9", 134.114, 286.0], ["M9", 134.114, 294.0],
    ["M9", 134.114, 328.0], ["M9", 134.114, 336.0], ["M9", 134.114, 344.0],
    ["M9", 184.114, 28.0], ["M9", 184.114, 36.0], ["M9", 184.114, 44.0],
    ["M9", 184.114, 78.0], ["M9", 184.114, 86.0], ["M9", 184.114, 94.0],
    ["M9", 184.114, 128.0], ["M9", 184.114, 136.0], ["M9", 184.114, 144.0],
    ["M9", 184.114, 178.0], ["M9", 184.114, 186.0], ["M9", 184.114, 194.0],
    ["M9", 184.114, 228.0], ["M9", 184.114, 236.0], ["M9", 184.114, 244.0],
    ["M9", 184.114, 278.0], ["M9", 184.114, 286.0], ["M9", 184.114, 294.0],
    ["M9", 184.114, 328.0], ["M9", 184.114, 336.0], ["M9", 184.114, 344.0],
    ["M9", 234.114, 28.0], ["M9", 234.114, 36.0], ["M9", 234.114, 44.0],
    ["M9", 234.114, 78.0], ["M9", 234.114, 86.0], ["M9", 234.114, 94.0],
    ["M9", 234.114, 128.0], ["M9", 234.114, 136.0], ["M9", 234.114, 144.0],
    ["M9", 234.114, 178.0], ["M9", 234.114, 186.0], ["M9", 234.114, 194.0],
    ["M9", 234.114, 228.0], ["M9", 234.114, 236.0], ["M9", 234.114, 244.0],
    ["M9", 234.114, 278.0], ["M9", 234.114, 286.0], ["M9", 234.114, 294.0],
    ["M9", 234.114, 328.0], ["M9", 234.114, 336.0], ["M9", 234.114, 344.0],
    ["M9", 284.114, 28.0], ["M9", 284.114, 36.0], ["M9", 284.114, 44.0],
    ["M9", 284.114, 78.0], ["M9", 284.114, 86.0], ["M9", 284.114, 94.0],
    ["M9", 284.114, 128.0], ["M9", 284.114, 136.0], ["M9", 284.114, 144.0],
    ["M9", 284.114, 178.0], ["M9", 284.114, 186.0], ["M9", 284.114, 194.0],
    ["M9", 284.114, 228.0], ["M9", 284.114, 236.0], ["M9", 284.114, 244.0],
    ["M9", 284.114, 278.0], ["M9", 284.114, 286.0], ["M9", 284.114, 294.0],
    ["M9", 284.114, 328.0], ["M9", 284.114, 336.0], ["M9", 284.114, 344.0],
    ["M9", 334.114, 28.0], ["M9", 334.114, 36.0], ["M9", 334.114, 44.0],
    ["M9", 334.114, 78.0], ["M9", 334.114, 86.0], ["M9", 334.114, 94.0],
    ["M9", 334.114, 128.0], ["M9", 334.114, 136.0], ["M9", 334.114, 144.0],
    ["M9", 334.114, 178.0], ["M9", 334.114, 186.0], ["M9", 334.114, 194.0],
    ["M9", 334.114, 228.0], ["M9", 334.114, 236.0], ["M9", 334.114, 244.0],
    ["M9", 334.114, 278.0], ["M9", 334.114, 286.0], ["M9", 334.114, 294.0],
    ["M9", 334.114, 328.0], ["M9", 334.114, 336.0], ["M9", 334.114, 344.0],
    ["M9", 384.114, 28.0], ["M9", 384.114, 36.0], ["M9", 384.114, 44.0],
    ["M9", 384.114, 78.0], ["M9", 384.114, 86.0], ["M9", 384.114, 94.0],
    ["M9", 384.114, 128.0], ["M9", 384.114, 136.0], ["M9", 384.114, 144.0],
    ["M9", 384.114, 178.0], ["M9", 384.114, 186.0], ["M9", 384.114, 194.0],
    ["M9", 384.114, 228.0], ["M9", 384.114, 236.0], ["M9", 384.114, 244.0],
    ["M9", 384.114, 278.0], ["M9", 384.114, 286.0], ["M9", 384.114, 294.0],
    ["M9", 384.114, 328.0], ["M9", 384.114, 336.0], ["M9", 384.114, 344.0],
    ["M9", 434.114, 28.0], ["M9", 434.114, 36.0], ["M9", 434.114, 44.0],
    ["M9", 434.114, 78.0], ["M9", 434.114, 86.0], ["M9", 434.114, 94.0],
    ["M9", 434.114, 128.0], ["M9", 434.114, 136.0], ["M9", 434.114, 144.0],
    ["M9", 434.114, 178.0], ["M9", 434.114, 186.0], ["M9", 434.114, 194.0],
    ["M9", 434.114, 228.0], ["M9", 434.114, 236.0], ["M9", 434.114, 244.0],
    ["M9", 434.114, 278.0], ["M9", 434.114, 286.0], ["M9", 434.114, 294.0],
    ["M9", 434.114, 328.0], ["M9", 434.114, 336.0], ["M9", 434.114, 344.0],
]
sources.VSS = [
    ["M9", 15.364, 3.0], ["M9", 15.364, 11.0], ["M9", 15.364, 19.0],
    ["M9", 15.364, 53.0], ["M9", 15.364, 61.0], ["M9", 15.364, 69.0],
    ["M9", 15.364, 103.0], ["M9", 15.364, 111.0], ["M9", 15.364, 119.0],
    ["M9", 15.364, 153.0], ["M9", 15.364, 161.0], ["M9", 15.364, 169.0],
    ["M9", 15.364, 203.0], ["M9", 15.364, 211.0], ["M9", 15.364, 219.0],
    ["M9", 15.364, 253.0], ["M9", 15.364, 261.0], ["M9", 15.364, 269.0],
    ["M9", 15.364, 303.0], ["M9", 15.364, 311.0], ["M9", 15.364, 319.0],
    ["M9", 65.364, 3.0], ["M9", 65.364, 11.0], ["M9", 65.364, 19.0],
    ["M9", 65.364, 53.0], ["M9", 65.364, 61.0], ["M9", 65.364, 69.0],
    ["M9", 65.364, 103.0], ["M9", 65.364, 111.0], ["M9", 65.364, 119.0],
    ["M9", 65.364, 153.0], ["M9", 65.364, 161.0], ["M9", 65.364, 169.0],
    ["M9", 65.364, 203.0], ["M9", 65.364, 211.0], ["M9", 65.364, 219.0],
    ["M9", 65.364, 253.0], ["M9", 65.364, 261.0], ["M9", 65.364, 269.0],
    ["M9", 65.364, 303.0], ["M9", 65.364, 311.0], ["M9", 65.364, 319.0],
    ["M9", 115.364, 3.0], ["M9", 115.364, 11.0], ["M9", 115.364, 19.0],
    ["M9", 115.364, 53.0], ["M9", 115.364, 61.0], ["M9", 115.364, 69.0],
    ["M9", 115.364, 103.0], ["M9", 115.364, 111.0], ["M9", 115.364, 119.0],
    ["M9", 115.364, 153.0], ["M9", 115.364, 161.0], ["M9", 115.364, 169.0],
    ["M9", 115.364, 203.0], ["M9", 115.364, 211.0], ["M9", 115.364, 219.0],
    ["M9", 115.364, 253.0], ["M9", 115.364, 261.0], ["M9", 115.364, 269.0],
    ["M9", 115.364, 303.0], ["M9", 115.364, 311.0], ["M9", 115.364, 319.0],
    ["M9", 165.364, 3.0], ["M9", 165.364, 11.0], ["M9", 165.364, 19.0],
    ["M9", 165.364, 53.0], ["M9", 165.364, 61.0], ["M9", 165.364, 69.0],
    ["M9", 165.364, 103.0], ["M9", 165.364, 111.0], ["M9", 165.364, 119.0],
    ["M9", 165.364, 153.0], ["M9", 165.364, 161.0], ["M9", 165.364, 169.0],
    ["M9", 165.364, 203.0], ["M9", 165.364, 211.0], ["M9", 165.364, 219.0],
    ["M9", 165.364, 253.0], ["M9", 165.364, 261.0], ["M9", 165.364, 269.0],
    ["M9", 165.364, 303.0], ["M9", 165.364, 311.0], ["M9", 165.364, 319.0],
    ["M9", 215.364, 3.0], ["M9", 215.364, 11.0], ["M9", 215.364, 19.0],
    ["M9", 215.364, 53.0], ["M9", 215.364, 61.0], ["M9", 215.364, 69.0],
    ["M9", 215.364, 103.0], ["M9", 215.364, 111.0], ["M9", 215.364, 119.0],
    ["M9", 215.364, 153.0], ["M9", 215.364, 161.0], ["M9", 215.364, 169.0],
    ["M9", 215.364, 203.0], ["M9", 215.364, 211.0], ["M9", 215.364, 219.0],
    ["M9", 215.364, 253.0], ["M9", 215.364, 261.0], ["M9", 215.364, 269.0],
    ["M9", 215.364, 303.0], ["M9", 215.364, 311.0], ["M9", 215.364, 319.0],
    ["M9", 265.364, 3.0], ["M9", 265.364, 11.0], ["M9", 265.364, 19.0],
    ["M9", 265.364, 53.0], ["M9", 265.364, 61.0], ["M9", 265.364, 69.0],
    ["M9", 265.364, 103.0], ["M9", 265.364, 111.0], ["M9", 265.364, 119.0],
    ["M9", 265.364, 153.0], ["M9", 265.364, 161.0], ["M9", 265.364, 169.0],
    ["M9", 265.364, 203.0], ["M9", 265.364, 211.0], ["M9", 265.364, 219.0],
    ["M9", 265.364, 253.0], ["M9", 265.364, 261.0], ["M9", 265.364, 269.0],
    ["M9", 265.364, 303.0], ["M9", 265.364, 311.0], ["M9", 265.364, 319.0],
    ["M9", 315.364, 3.0], ["M9", 315.364, 11.0], ["M9", 315.364, 19.0],
    ["M9", 315.364, 53.0], ["M9", 315.364, 61.0], ["M9", 315.364, 69.0],
    ["M9", 315.364, 103.0], ["M9", 315.364, 111.0], ["M9", 315.364, 119.0],
    ["M9", 315.364, 153.0], ["M9", 315.364, 161.0], ["M9", 315.364, 169.0],
    ["M9", 315.364, 203.0], ["M9", 315.364, 211.0], ["M9", 315.364, 219.0],
    ["M9", 315.364, 253.0], ["M9", 315.364, 261.0], ["M9", 315.364, 269.0],
    ["M9", 315.364, 303.0], ["M9", 315.364, 311.0], ["M9", 315.364, 319.0],
    ["M9", 365.364, 3.0], ["M9", 365.364, 11.0], ["M9", 365.364, 19.0],
    ["M9", 365.364, 53.0], ["M9", 365.364, 61.0], ["M9", 365.364, 69.0],
    ["M9", 365.364, 103.0], ["M9", 365.364, 111.0], ["M9", 365.364, 119.0],
    ["M9", 365.364, 153.0], ["M9", 365.364, 161.0], ["M9", 365.364, 169.0],
    ["M9", 365.364, 203.0], ["M9", 365.364, 211.0], ["M9", 365.364, 219.0],
    ["M9", 365.364, 253.0], ["M9", 365.364, 261.0], ["M9", 365.364, 269.0],
    ["M9", 365.364, 303.0], ["M9", 365.364, 311.0], ["M9", 365.364, 319.0],
    ["M9", 415.364, 3.0], ["M9", 415.364, 11.0], ["M9", 415.364, 19.0],
    ["M9", 415.364, 53.0], ["M9", 415.364, 61.0], ["M9", 415.364, 69.0],
    ["M9", 415.364, 103.0], ["M9", 415.364, 111.0], ["M9", 415.364, 119.0],
    ["M9", 415.364, 153.0], ["M9", 415.364, 161.0], ["M9", 415.364, 169.0],
    ["M9", 415.364, 203.0], ["M9", 415.364, 211.0], ["M9", 415.364, 219.0],
    ["M9", 415.364, 253.0], ["M9", 415.364, 261.0], ["M9", 415.364, 269.0],
    ["M9", 415.364, 303.0], ["M9", 415.364, 311.0], ["M9", 415.364, 319.0],
]

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave serves NONSEQ and SEQ transfers alike, so of htrans it reads only bit 1 (transfer or idle)"

