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

# SUPPLY FEEDS (written by scripts/power_sources.py; see there)
[power]
sources.VDD = [
    ["M9", 10.76, 23.16], ["M9", 10.76, 26.76], ["M9", 10.76, 30.36], ["M9", 10.76, 33.96], ["M9", 10.76, 37.56],
    ["M9", 53.96, 23.16], ["M9", 53.96, 26.76], ["M9", 53.96, 30.36], ["M9", 53.96, 33.96], ["M9", 53.96, 37.56],
    ["M9", 97.16, 23.16], ["M9", 97.16, 26.76], ["M9", 97.16, 30.36], ["M9", 97.16, 33.96], ["M9", 97.16, 37.56],
    ["M9", 140.36, 23.16], ["M9", 140.36, 26.76], ["M9", 140.36, 30.36], ["M9", 140.36, 33.96], ["M9", 140.36, 37.56],
    ["M9", 183.56, 23.16], ["M9", 183.56, 26.76], ["M9", 183.56, 30.36], ["M9", 183.56, 33.96], ["M9", 183.56, 37.56],
    ["M9", 226.76, 23.16], ["M9", 226.76, 26.76], ["M9", 226.76, 30.36], ["M9", 226.76, 33.96], ["M9", 226.76, 37.56],
    ["M9", 269.96, 23.16], ["M9", 269.96, 26.76], ["M9", 269.96, 30.36], ["M9", 269.96, 33.96], ["M9", 269.96, 37.56],
    ["M9", 313.16, 23.16], ["M9", 313.16, 26.76], ["M9", 313.16, 30.36], ["M9", 313.16, 33.96], ["M9", 313.16, 37.56],
    ["M9", 10.76, 66.36], ["M9", 10.76, 69.96], ["M9", 10.76, 73.56], ["M9", 10.76, 77.16], ["M9", 10.76, 80.76],
    ["M9", 53.96, 66.36], ["M9", 53.96, 69.96], ["M9", 53.96, 73.56], ["M9", 53.96, 77.16], ["M9", 53.96, 80.76],
    ["M9", 97.16, 66.36], ["M9", 97.16, 69.96], ["M9", 97.16, 73.56], ["M9", 97.16, 77.16], ["M9", 97.16, 80.76],
    ["M9", 140.36, 66.36], ["M9", 140.36, 69.96], ["M9", 140.36, 73.56], ["M9", 140.36, 77.16], ["M9", 140.36, 80.76],
    ["M9", 183.56, 66.36], ["M9", 183.56, 69.96], ["M9", 183.56, 73.56], ["M9", 183.56, 77.16], ["M9", 183.56, 80.76],
    ["M9", 226.76, 66.36], ["M9", 226.76, 69.96], ["M9", 226.76, 73.56], ["M9", 226.76, 77.16], ["M9", 226.76, 80.76],
    ["M9", 269.96, 66.36], ["M9", 269.96, 69.96], ["M9", 269.96, 73.56], ["M9", 269.96, 77.16], ["M9", 269.96, 80.76],
    ["M9", 313.16, 66.36], ["M9", 313.16, 69.96], ["M9", 313.16, 73.56], ["M9", 313.16, 77.16], ["M9", 313.16, 80.76],
    ["M9", 10.76, 109.56], ["M9", 10.76, 113.16], ["M9", 10.76, 116.76], ["M9", 10.76, 120.36], ["M9", 10.76, 123.96],
    ["M9", 53.96, 109.56], ["M9", 53.96, 113.16], ["M9", 53.96, 116.76], ["M9", 53.96, 120.36], ["M9", 53.96, 123.96],
    ["M9", 97.16, 109.56], ["M9", 97.16, 113.16], ["M9", 97.16, 116.76], ["M9", 97.16, 120.36], ["M9", 97.16, 123.96],
    ["M9", 140.36, 109.56], ["M9", 140.36, 113.16], ["M9", 140.36, 116.76], ["M9", 140.36, 120.36], ["M9", 140.36, 123.96],
    ["M9", 183.56, 109.56], ["M9", 183.56, 113.16], ["M9", 183.56, 116.76], ["M9", 183.56, 120.36], ["M9", 183.56, 123.96],
    ["M9", 226.76, 109.56], ["M9", 226.76, 113.16], ["M9", 226.76, 116.76], ["M9", 226.76, 120.36], ["M9", 226.76, 123.96],
    ["M9", 269.96, 109.56], ["M9", 269.96, 113.16], ["M9", 269.96, 116.76], ["M9", 269.96, 120.36], ["M9", 269.96, 123.96],
    ["M9", 313.16, 109.56], ["M9", 313.16, 113.16], ["M9", 313.16, 116.76], ["M9", 313.16, 120.36], ["M9", 313.16, 123.96],
    ["M9", 10.76, 152.76], ["M9", 10.76, 156.36], ["M9", 10.76, 159.96], ["M9", 10.76, 163.56], ["M9", 10.76, 167.16],
    ["M9", 53.96, 152.76], ["M9", 53.96, 156.36], ["M9", 53.96, 159.96], ["M9", 53.96, 163.56], ["M9", 53.96, 167.16],
    ["M9", 97.16, 152.76], ["M9", 97.16, 156.36], ["M9", 97.16, 159.96], ["M9", 97.16, 163.56], ["M9", 97.16, 167.16],
    ["M9", 140.36, 152.76], ["M9", 140.36, 156.36], ["M9", 140.36, 159.96], ["M9", 140.36, 163.56], ["M9", 140.36, 167.16],
    ["M9", 183.56, 152.76], ["M9", 183.56, 156.36], ["M9", 183.56, 159.96], ["M9", 183.56, 163.56], ["M9", 183.56, 167.16],
    ["M9", 226.76, 152.76], ["M9", 226.76, 156.36], ["M9", 226.76, 159.96], ["M9", 226.76, 163.56], ["M9", 226.76, 167.16],
    ["M9", 269.96, 152.76], ["M9", 269.96, 156.36], ["M9", 269.96, 159.96], ["M9", 269.96, 163.56], ["M9", 269.96, 167.16],
    ["M9", 313.16, 152.76], ["M9", 313.16, 156.36], ["M9", 313.16, 159.96], ["M9", 313.16, 163.56], ["M9", 313.16, 167.16],
]
sources.VSS = [
    ["M9", 29.76, 42.16], ["M9", 29.76, 45.76], ["M9", 29.76, 49.36], ["M9", 29.76, 52.96], ["M9", 29.76, 56.56],
    ["M9", 72.96, 42.16], ["M9", 72.96, 45.76], ["M9", 72.96, 49.36], ["M9", 72.96, 52.96], ["M9", 72.96, 56.56],
    ["M9", 116.16, 42.16], ["M9", 116.16, 45.76], ["M9", 116.16, 49.36], ["M9", 116.16, 52.96], ["M9", 116.16, 56.56],
    ["M9", 159.36, 42.16], ["M9", 159.36, 45.76], ["M9", 159.36, 49.36], ["M9", 159.36, 52.96], ["M9", 159.36, 56.56],
    ["M9", 202.56, 42.16], ["M9", 202.56, 45.76], ["M9", 202.56, 49.36], ["M9", 202.56, 52.96], ["M9", 202.56, 56.56],
    ["M9", 245.76, 42.16], ["M9", 245.76, 45.76], ["M9", 245.76, 49.36], ["M9", 245.76, 52.96], ["M9", 245.76, 56.56],
    ["M9", 288.96, 42.16], ["M9", 288.96, 45.76], ["M9", 288.96, 49.36], ["M9", 288.96, 52.96], ["M9", 288.96, 56.56],
    ["M9", 332.16, 42.16], ["M9", 332.16, 45.76], ["M9", 332.16, 49.36], ["M9", 332.16, 52.96], ["M9", 332.16, 56.56],
    ["M9", 29.76, 85.36], ["M9", 29.76, 88.96], ["M9", 29.76, 92.56], ["M9", 29.76, 96.16], ["M9", 29.76, 99.76],
    ["M9", 72.96, 85.36], ["M9", 72.96, 88.96], ["M9", 72.96, 92.56], ["M9", 72.96, 96.16], ["M9", 72.96, 99.76],
    ["M9", 116.16, 85.36], ["M9", 116.16, 88.96], ["M9", 116.16, 92.56], ["M9", 116.16, 96.16], ["M9", 116.16, 99.76],
    ["M9", 159.36, 85.36], ["M9", 159.36, 88.96], ["M9", 159.36, 92.56], ["M9", 159.36, 96.16], ["M9", 159.36, 99.76],
    ["M9", 202.56, 85.36], ["M9", 202.56, 88.96], ["M9", 202.56, 92.56], ["M9", 202.56, 96.16], ["M9", 202.56, 99.76],
    ["M9", 245.76, 85.36], ["M9", 245.76, 88.96], ["M9", 245.76, 92.56], ["M9", 245.76, 96.16], ["M9", 245.76, 99.76],
    ["M9", 288.96, 85.36], ["M9", 288.96, 88.96], ["M9", 288.96, 92.56], ["M9", 288.96, 96.16], ["M9", 288.96, 99.76],
    ["M9", 332.16, 85.36], ["M9", 332.16, 88.96], ["M9", 332.16, 92.56], ["M9", 332.16, 96.16], ["M9", 332.16, 99.76],
    ["M9", 29.76, 128.56], ["M9", 29.76, 132.16], ["M9", 29.76, 135.76], ["M9", 29.76, 139.36], ["M9", 29.76, 142.96],
    ["M9", 72.96, 128.56], ["M9", 72.96, 132.16], ["M9", 72.96, 135.76], ["M9", 72.96, 139.36], ["M9", 72.96, 142.96],
    ["M9", 116.16, 128.56], ["M9", 116.16, 132.16], ["M9", 116.16, 135.76], ["M9", 116.16, 139.36], ["M9", 116.16, 142.96],
    ["M9", 159.36, 128.56], ["M9", 159.36, 132.16], ["M9", 159.36, 135.76], ["M9", 159.36, 139.36], ["M9", 159.36, 142.96],
    ["M9", 202.56, 128.56], ["M9", 202.56, 132.16], ["M9", 202.56, 135.76], ["M9", 202.56, 139.36], ["M9", 202.56, 142.96],
    ["M9", 245.76, 128.56], ["M9", 245.76, 132.16], ["M9", 245.76, 135.76], ["M9", 245.76, 139.36], ["M9", 245.76, 142.96],
    ["M9", 288.96, 128.56], ["M9", 288.96, 132.16], ["M9", 288.96, 135.76], ["M9", 288.96, 139.36], ["M9", 288.96, 142.96],
    ["M9", 332.16, 128.56], ["M9", 332.16, 132.16], ["M9", 332.16, 135.76], ["M9", 332.16, 139.36], ["M9", 332.16, 142.96],
    ["M9", 29.76, 171.76], ["M9", 29.76, 175.36], ["M9", 29.76, 178.96], ["M9", 29.76, 182.56], ["M9", 29.76, 186.16],
    ["M9", 72.96, 171.76], ["M9", 72.96, 175.36], ["M9", 72.96, 178.96], ["M9", 72.96, 182.56], ["M9", 72.96, 186.16],
    ["M9", 116.16, 171.76], ["M9", 116.16, 175.36], ["M9", 116.16, 178.96], ["M9", 116.16, 182.56], ["M9", 116.16, 186.16],
    ["M9", 159.36, 171.76], ["M9", 159.36, 175.36], ["M9", 159.36, 178.96], ["M9", 159.36, 182.56], ["M9", 159.36, 186.16],
    ["M9", 202.56, 171.76], ["M9", 202.56, 175.36], ["M9", 202.56, 178.96], ["M9", 202.56, 182.56], ["M9", 202.56, 186.16],
    ["M9", 245.76, 171.76], ["M9", 245.76, 175.36], ["M9", 245.76, 178.96], ["M9", 245.76, 182.56], ["M9", 245.76, 186.16],
    ["M9", 288.96, 171.76], ["M9", 288.96, 175.36], ["M9", 288.96, 178.96], ["M9", 288.96, 182.56], ["M9", 288.96, 186.16],
    ["M9", 332.16, 171.76], ["M9", 332.16, 175.36], ["M9", 332.16, 178.96], ["M9", 332.16, 182.56], ["M9", 332.16, 186.16],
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
