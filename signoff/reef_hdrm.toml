include = "signoff/reef_hdrm.limits.toml"
design = "design.json"

[files]
synth = "build/reef_hdrm/synth/reef_hdrm.v"
def = "build/reef_hdrm/final/reef_hdrm.def"
gds = "build/reef_hdrm/final/reef_hdrm.gds"

[[mode]]
name = "func"
sdc = ["flow/reef_hdrm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/reef_hdrm_shift.sdc"]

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
