include = "signoff/reef_hdrm.limits.toml"
design = "design.json"
patience = 2

[vars]
build = "build/reef_hdrm"

[files]
synth = "$build/synth/reef_hdrm.v"
def = "$build/final/reef_hdrm.def"
gds = "$build/final/reef_hdrm.gds"

[[mode]]
name = "func"
sdc = ["flow/reef_hdrm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/reef_hdrm_shift.sdc"]

# SUPPLY FEEDS
# Bumps on a 43.2 um grid for each net, where an M9 strap crosses an M8 strap
# of the same net. VDD and VSS bumps alternate by 21.6 um both ways.
[power]
sources.VDD = [
    ["M9", 10.76, 30.36], ["M9", 53.96, 30.36], ["M9", 97.16, 30.36], ["M9", 140.36, 30.36],
    ["M9", 183.56, 30.36], ["M9", 226.76, 30.36], ["M9", 269.96, 30.36], ["M9", 313.16, 30.36],
    ["M9", 10.76, 73.56], ["M9", 53.96, 73.56], ["M9", 97.16, 73.56], ["M9", 140.36, 73.56],
    ["M9", 183.56, 73.56], ["M9", 226.76, 73.56], ["M9", 269.96, 73.56], ["M9", 313.16, 73.56],
    ["M9", 10.76, 116.76], ["M9", 53.96, 116.76], ["M9", 97.16, 116.76], ["M9", 140.36, 116.76],
    ["M9", 183.56, 116.76], ["M9", 226.76, 116.76], ["M9", 269.96, 116.76], ["M9", 313.16, 116.76],
    ["M9", 10.76, 159.96], ["M9", 53.96, 159.96], ["M9", 97.16, 159.96], ["M9", 140.36, 159.96],
    ["M9", 183.56, 159.96], ["M9", 226.76, 159.96], ["M9", 269.96, 159.96], ["M9", 313.16, 159.96],
]
sources.VSS = [
    ["M9", 29.76, 49.36], ["M9", 72.96, 49.36], ["M9", 116.16, 49.36], ["M9", 159.36, 49.36],
    ["M9", 202.56, 49.36], ["M9", 245.76, 49.36], ["M9", 288.96, 49.36], ["M9", 332.16, 49.36],
    ["M9", 29.76, 92.56], ["M9", 72.96, 92.56], ["M9", 116.16, 92.56], ["M9", 159.36, 92.56],
    ["M9", 202.56, 92.56], ["M9", 245.76, 92.56], ["M9", 288.96, 92.56], ["M9", 332.16, 92.56],
    ["M9", 29.76, 135.76], ["M9", 72.96, 135.76], ["M9", 116.16, 135.76], ["M9", 159.36, 135.76],
    ["M9", 202.56, 135.76], ["M9", 245.76, 135.76], ["M9", 288.96, 135.76], ["M9", 332.16, 135.76],
    ["M9", 29.76, 178.96], ["M9", 72.96, 178.96], ["M9", 116.16, 178.96], ["M9", 159.36, 178.96],
    ["M9", 202.56, 178.96], ["M9", 245.76, 178.96], ["M9", 288.96, 178.96], ["M9", 332.16, 178.96],
]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only its own domain's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers so that scan controls the resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.commit_request"]
reason = "commit request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_shadow.commit_ack", "u_shadow.stripe_errors"]
reason = "commit acknowledge and the three stripe error bits, levels"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.black*", "u_ring_node.field*"]
reason = "ring register set, static while the commit request is pending and copied only under the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
