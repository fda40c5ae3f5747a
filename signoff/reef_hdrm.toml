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
