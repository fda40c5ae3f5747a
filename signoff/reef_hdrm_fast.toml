include = ["signoff/reef_hdrm_fast.limits.toml", "signoff/targets_fast_$targets.toml"]
# The 1.2 GHz grade of reef_hdrm (clk at 833 ps), in the outline, pins, macro
# placement, supply grid and feed points of the 1.06 GHz grade
# (signoff/reef_hdrm.toml). Each set of targets is a variant of its own
# (reef_hdrm_fast-layout, reef_hdrm_fast-placement).
name = "reef_hdrm_fast-$targets"
design = "design_fast.json"
patience = 2

[vars]
build = "build/reef_hdrm_fast"
# layout: the routed design and its targets; placement: a run on a detailed placement
targets = "layout"

[files]
synth = "$build/synth/reef_hdrm.v"
def = "$build/final/reef_hdrm.def"
gds = "$build/final/reef_hdrm.gds"

# The functional and shift constraints are the 1.06 GHz grade's, with the
# compute clock's period as the grade's own.
[[mode]]
name = "func"
sdc = ["flow/reef_hdrm_func.sdc"]
vars = { REEF_CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["flow/reef_hdrm_shift.sdc"]
vars = { REEF_CLK_PERIOD_PS = "833" }

# The workload runs the compute clock at the grade's period.
[power]
workload = "test=workload,period_ns=0.833"

# SUPPLY FEEDS (written by scripts/power_sources.py --pitch 43.2; see there)
sources.VDD = [
    ["M9", 10.76, 175.59], ["M9", 10.76, 179.19], ["M9", 10.76, 182.79],
    ["M9", 53.96, 175.59], ["M9", 53.96, 179.19], ["M9", 53.96, 182.79],
    ["M9", 97.16, 175.59], ["M9", 97.16, 179.19], ["M9", 97.16, 182.79],
    ["M9", 140.36, 175.59], ["M9", 140.36, 179.19], ["M9", 140.36, 182.79],
    ["M9", 183.56, 175.59], ["M9", 183.56, 179.19], ["M9", 183.56, 182.79],
    ["M9", 226.76, 175.59], ["M9", 226.76, 179.19], ["M9", 226.76, 182.79],
    ["M9", 269.96, 175.59], ["M9", 269.96, 179.19], ["M9", 269.96, 182.79],
    ["M9", 313.16, 175.59], ["M9", 313.16, 179.19], ["M9", 313.16, 182.79],
    ["M9", 10.76, 132.39], ["M9", 10.76, 135.99], ["M9", 10.76, 139.59],
    ["M9", 53.96, 132.39], ["M9", 53.96, 135.99], ["M9", 53.96, 139.59],
    ["M9", 97.16, 132.39], ["M9", 97.16, 135.99], ["M9", 97.16, 139.59],
    ["M9", 140.36, 132.39], ["M9", 140.36, 135.99], ["M9", 140.36, 139.59],
    ["M9", 183.56, 132.39], ["M9", 183.56, 135.99], ["M9", 183.56, 139.59],
    ["M9", 226.76, 132.39], ["M9", 226.76, 135.99], ["M9", 226.76, 139.59],
    ["M9", 269.96, 132.39], ["M9", 269.96, 135.99], ["M9", 269.96, 139.59],
    ["M9", 313.16, 132.39], ["M9", 313.16, 135.99], ["M9", 313.16, 139.59],
    ["M9", 10.76, 89.19], ["M9", 10.76, 92.79], ["M9", 10.76, 96.39],
    ["M9", 53.96, 89.19], ["M9", 53.96, 92.79], ["M9", 53.96, 96.39],
    ["M9", 97.16, 89.19], ["M9", 97.16, 92.79], ["M9", 97.16, 96.39],
    ["M9", 140.36, 89.19], ["M9", 140.36, 92.79], ["M9", 140.36, 96.39],
    ["M9", 183.56, 89.19], ["M9", 183.56, 92.79], ["M9", 183.56, 96.39],
    ["M9", 226.76, 89.19], ["M9", 226.76, 92.79], ["M9", 226.76, 96.39],
    ["M9", 269.96, 89.19], ["M9", 269.96, 92.79], ["M9", 269.96, 96.39],
    ["M9", 313.16, 89.19], ["M9", 313.16, 92.79], ["M9", 313.16, 96.39],
    ["M9", 10.76, 45.99], ["M9", 10.76, 49.59], ["M9", 10.76, 53.19],
    ["M9", 53.96, 45.99], ["M9", 53.96, 49.59], ["M9", 53.96, 53.19],
    ["M9", 97.16, 45.99], ["M9", 97.16, 49.59], ["M9", 97.16, 53.19],
    ["M9", 140.36, 45.99], ["M9", 140.36, 49.59], ["M9", 140.36, 53.19],
    ["M9", 183.56, 45.99], ["M9", 183.56, 49.59], ["M9", 183.56, 53.19],
    ["M9", 226.76, 45.99], ["M9", 226.76, 49.59], ["M9", 226.76, 53.19],
    ["M9", 269.96, 45.99], ["M9", 269.96, 49.59], ["M9", 269.96, 53.19],
    ["M9", 313.16, 45.99], ["M9", 313.16, 49.59], ["M9", 313.16, 53.19],
    ["M9", 10.76, 2.79], ["M9", 10.76, 6.39], ["M9", 10.76, 9.99],
    ["M9", 53.96, 2.79], ["M9", 53.96, 6.39], ["M9", 53.96, 9.99],
    ["M9", 97.16, 2.79], ["M9", 97.16, 6.39], ["M9", 97.16, 9.99],
    ["M9", 140.36, 2.79], ["M9", 140.36, 6.39], ["M9", 140.36, 9.99],
    ["M9", 183.56, 2.79], ["M9", 183.56, 6.39], ["M9", 183.56, 9.99],
    ["M9", 226.76, 2.79], ["M9", 226.76, 6.39], ["M9", 226.76, 9.99],
    ["M9", 269.96, 2.79], ["M9", 269.96, 6.39], ["M9", 269.96, 9.99],
    ["M9", 313.16, 2.79], ["M9", 313.16, 6.39], ["M9", 313.16, 9.99],
]
sources.VSS = [
    ["M9", 18.96, 175.59], ["M9", 18.96, 179.19], ["M9", 18.96, 182.79],
    ["M9", 62.16, 175.59], ["M9", 62.16, 179.19], ["M9", 62.16, 182.79],
    ["M9", 105.36, 175.59], ["M9", 105.36, 179.19], ["M9", 105.36, 182.79],
    ["M9", 148.56, 175.59], ["M9", 148.56, 179.19], ["M9", 148.56, 182.79],
    ["M9", 191.76, 175.59], ["M9", 191.76, 179.19], ["M9", 191.76, 182.79],
    ["M9", 234.96, 175.59], ["M9", 234.96, 179.19], ["M9", 234.96, 182.79],
    ["M9", 278.16, 175.59], ["M9", 278.16, 179.19], ["M9", 278.16, 182.79],
    ["M9", 321.36, 175.59], ["M9", 321.36, 179.19], ["M9", 321.36, 182.79],
    ["M9", 18.96, 132.39], ["M9", 18.96, 135.99], ["M9", 18.96, 139.59],
    ["M9", 62.16, 132.39], ["M9", 62.16, 135.99], ["M9", 62.16, 139.59],
    ["M9", 105.36, 132.39], ["M9", 105.36, 135.99], ["M9", 105.36, 139.59],
    ["M9", 148.56, 132.39], ["M9", 148.56, 135.99], ["M9", 148.56, 139.59],
    ["M9", 191.76, 132.39], ["M9", 191.76, 135.99], ["M9", 191.76, 139.59],
    ["M9", 234.96, 132.39], ["M9", 234.96, 135.99], ["M9", 234.96, 139.59],
    ["M9", 278.16, 132.39], ["M9", 278.16, 135.99], ["M9", 278.16, 139.59],
    ["M9", 321.36, 132.39], ["M9", 321.36, 135.99], ["M9", 321.36, 139.59],
    ["M9", 18.96, 89.19], ["M9", 18.96, 92.79], ["M9", 18.96, 96.39],
    ["M9", 62.16, 89.19], ["M9", 62.16, 92.79], ["M9", 62.16, 96.39],
    ["M9", 105.36, 89.19], ["M9", 105.36, 92.79], ["M9", 105.36, 96.39],
    ["M9", 148.56, 89.19], ["M9", 148.56, 92.79], ["M9", 148.56, 96.39],
    ["M9", 191.76, 89.19], ["M9", 191.76, 92.79], ["M9", 191.76, 96.39],
    ["M9", 234.96, 89.19], ["M9", 234.96, 92.79], ["M9", 234.96, 96.39],
    ["M9", 278.16, 89.19], ["M9", 278.16, 92.79], ["M9", 278.16, 96.39],
    ["M9", 321.36, 89.19], ["M9", 321.36, 92.79], ["M9", 321.36, 96.39],
    ["M9", 18.96, 45.99], ["M9", 18.96, 49.59], ["M9", 18.96, 53.19],
    ["M9", 62.16, 45.99], ["M9", 62.16, 49.59], ["M9", 62.16, 53.19],
    ["M9", 105.36, 45.99], ["M9", 105.36, 49.59], ["M9", 105.36, 53.19],
    ["M9", 148.56, 45.99], ["M9", 148.56, 49.59], ["M9", 148.56, 53.19],
    ["M9", 191.76, 45.99], ["M9", 191.76, 49.59], ["M9", 191.76, 53.19],
    ["M9", 234.96, 45.99], ["M9", 234.96, 49.59], ["M9", 234.96, 53.19],
    ["M9", 278.16, 45.99], ["M9", 278.16, 49.59], ["M9", 278.16, 53.19],
    ["M9", 321.36, 45.99], ["M9", 321.36, 49.59], ["M9", 321.36, 53.19],
    ["M9", 18.96, 2.79], ["M9", 18.96, 6.39], ["M9", 18.96, 9.99],
    ["M9", 62.16, 2.79], ["M9", 62.16, 6.39], ["M9", 62.16, 9.99],
    ["M9", 105.36, 2.79], ["M9", 105.36, 6.39], ["M9", 105.36, 9.99],
    ["M9", 148.56, 2.79], ["M9", 148.56, 6.39], ["M9", 148.56, 9.99],
    ["M9", 191.76, 2.79], ["M9", 191.76, 6.39], ["M9", 191.76, 9.99],
    ["M9", 234.96, 2.79], ["M9", 234.96, 6.39], ["M9", 234.96, 9.99],
    ["M9", 278.16, 2.79], ["M9", 278.16, 6.39], ["M9", 278.16, 9.99],
    ["M9", 321.36, 2.79], ["M9", 321.36, 6.39], ["M9", 321.36, 9.99],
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

# FAULTS
[[fault]]
patch = "tests/faults/ring_decode_in_reset.patch"
fails = "bench:run/test=reset_ring,period_ns=0.833"

[[fault]]
patch = "tests/faults/ready_reset_with_logic.patch"
fails = "bench:run/test=reset_compute,period_ns=0.833"
