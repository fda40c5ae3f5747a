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
    ["M9", 10.76, 175.59], ["M9", 10.76, 179.19], ["M9", 10.76, 182.79],
    ["M9", 32.36, 175.59], ["M9", 32.36, 179.19], ["M9", 32.36, 182.79],
    ["M9", 53.96, 175.59], ["M9", 53.96, 179.19], ["M9", 53.96, 182.79],
    ["M9", 75.56, 175.59], ["M9", 75.56, 179.19], ["M9", 75.56, 182.79],
    ["M9", 97.16, 175.59], ["M9", 97.16, 179.19], ["M9", 97.16, 182.79],
    ["M9", 118.76, 175.59], ["M9", 118.76, 179.19], ["M9", 118.76, 182.79],
    ["M9", 140.36, 175.59], ["M9", 140.36, 179.19], ["M9", 140.36, 182.79],
    ["M9", 161.96, 175.59], ["M9", 161.96, 179.19], ["M9", 161.96, 182.79],
    ["M9", 183.56, 175.59], ["M9", 183.56, 179.19], ["M9", 183.56, 182.79],
    ["M9", 205.16, 175.59], ["M9", 205.16, 179.19], ["M9", 205.16, 182.79],
    ["M9", 226.76, 175.59], ["M9", 226.76, 179.19], ["M9", 226.76, 182.79],
    ["M9", 248.36, 175.59], ["M9", 248.36, 179.19], ["M9", 248.36, 182.79],
    ["M9", 269.96, 175.59], ["M9", 269.96, 179.19], ["M9", 269.96, 182.79],
    ["M9", 291.56, 175.59], ["M9", 291.56, 179.19], ["M9", 291.56, 182.79],
    ["M9", 313.16, 175.59], ["M9", 313.16, 179.19], ["M9", 313.16, 182.79],
    ["M9", 10.76, 153.99], ["M9", 10.76, 157.59], ["M9", 10.76, 161.19],
    ["M9", 32.36, 153.99], ["M9", 32.36, 157.59], ["M9", 32.36, 161.19],
    ["M9", 53.96, 153.99], ["M9", 53.96, 157.59], ["M9", 53.96, 161.19],
    ["M9", 75.56, 153.99], ["M9", 75.56, 157.59], ["M9", 75.56, 161.19],
    ["M9", 97.16, 153.99], ["M9", 97.16, 157.59], ["M9", 97.16, 161.19],
    ["M9", 118.76, 153.99], ["M9", 118.76, 157.59], ["M9", 118.76, 161.19],
    ["M9", 140.36, 153.99], ["M9", 140.36, 157.59], ["M9", 140.36, 161.19],
    ["M9", 161.96, 153.99], ["M9", 161.96, 157.59], ["M9", 161.96, 161.19],
    ["M9", 183.56, 153.99], ["M9", 183.56, 157.59], ["M9", 183.56, 161.19],
    ["M9", 205.16, 153.99], ["M9", 205.16, 157.59], ["M9", 205.16, 161.19],
    ["M9", 226.76, 153.99], ["M9", 226.76, 157.59], ["M9", 226.76, 161.19],
    ["M9", 248.36, 153.99], ["M9", 248.36, 157.59], ["M9", 248.36, 161.19],
    ["M9", 269.96, 153.99], ["M9", 269.96, 157.59], ["M9", 269.96, 161.19],
    ["M9", 291.56, 153.99], ["M9", 291.56, 157.59], ["M9", 291.56, 161.19],
    ["M9", 313.16, 153.99], ["M9", 313.16, 157.59], ["M9", 313.16, 161.19],
    ["M9", 10.76, 132.39], ["M9", 10.76, 135.99], ["M9", 10.76, 139.59],
    ["M9", 32.36, 132.39], ["M9", 32.36, 135.99], ["M9", 32.36, 139.59],
    ["M9", 53.96, 132.39], ["M9", 53.96, 135.99], ["M9", 53.96, 139.59],
    ["M9", 75.56, 132.39], ["M9", 75.56, 135.99], ["M9", 75.56, 139.59],
    ["M9", 97.16, 132.39], ["M9", 97.16, 135.99], ["M9", 97.16, 139.59],
    ["M9", 118.76, 132.39], ["M9", 118.76, 135.99], ["M9", 118.76, 139.59],
    ["M9", 140.36, 132.39], ["M9", 140.36, 135.99], ["M9", 140.36, 139.59],
    ["M9", 161.96, 132.39], ["M9", 161.96, 135.99], ["M9", 161.96, 139.59],
    ["M9", 183.56, 132.39], ["M9", 183.56, 135.99], ["M9", 183.56, 139.59],
    ["M9", 205.16, 132.39], ["M9", 205.16, 135.99], ["M9", 205.16, 139.59],
    ["M9", 226.76, 132.39], ["M9", 226.76, 135.99], ["M9", 226.76, 139.59],
    ["M9", 248.36, 132.39], ["M9", 248.36, 135.99], ["M9", 248.36, 139.59],
    ["M9", 269.96, 132.39], ["M9", 269.96, 135.99], ["M9", 269.96, 139.59],
    ["M9", 291.56, 132.39], ["M9", 291.56, 135.99], ["M9", 291.56, 139.59],
    ["M9", 313.16, 132.39], ["M9", 313.16, 135.99], ["M9", 313.16, 139.59],
    ["M9", 10.76, 110.79], ["M9", 10.76, 114.39], ["M9", 10.76, 117.99],
    ["M9", 32.36, 110.79], ["M9", 32.36, 114.39], ["M9", 32.36, 117.99],
    ["M9", 53.96, 110.79], ["M9", 53.96, 114.39], ["M9", 53.96, 117.99],
    ["M9", 75.56, 110.79], ["M9", 75.56, 114.39], ["M9", 75.56, 117.99],
    ["M9", 97.16, 110.79], ["M9", 97.16, 114.39], ["M9", 97.16, 117.99],
    ["M9", 118.76, 110.79], ["M9", 118.76, 114.39], ["M9", 118.76, 117.99],
    ["M9", 140.36, 110.79], ["M9", 140.36, 114.39], ["M9", 140.36, 117.99],
    ["M9", 161.96, 110.79], ["M9", 161.96, 114.39], ["M9", 161.96, 117.99],
    ["M9", 183.56, 110.79], ["M9", 183.56, 114.39], ["M9", 183.56, 117.99],
    ["M9", 205.16, 110.79], ["M9", 205.16, 114.39], ["M9", 205.16, 117.99],
    ["M9", 226.76, 110.79], ["M9", 226.76, 114.39], ["M9", 226.76, 117.99],
    ["M9", 248.36, 110.79], ["M9", 248.36, 114.39], ["M9", 248.36, 117.99],
    ["M9", 269.96, 110.79], ["M9", 269.96, 114.39], ["M9", 269.96, 117.99],
    ["M9", 291.56, 110.79], ["M9", 291.56, 114.39], ["M9", 291.56, 117.99],
    ["M9", 313.16, 110.79], ["M9", 313.16, 114.39], ["M9", 313.16, 117.99],
    ["M9", 10.76, 89.19], ["M9", 10.76, 92.79], ["M9", 10.76, 96.39],
    ["M9", 32.36, 89.19], ["M9", 32.36, 92.79], ["M9", 32.36, 96.39],
    ["M9", 53.96, 89.19], ["M9", 53.96, 92.79], ["M9", 53.96, 96.39],
    ["M9", 75.56, 89.19], ["M9", 75.56, 92.79], ["M9", 75.56, 96.39],
    ["M9", 97.16, 89.19], ["M9", 97.16, 92.79], ["M9", 97.16, 96.39],
    ["M9", 118.76, 89.19], ["M9", 118.76, 92.79], ["M9", 118.76, 96.39],
    ["M9", 140.36, 89.19], ["M9", 140.36, 92.79], ["M9", 140.36, 96.39],
    ["M9", 161.96, 89.19], ["M9", 161.96, 92.79], ["M9", 161.96, 96.39],
    ["M9", 183.56, 89.19], ["M9", 183.56, 92.79], ["M9", 183.56, 96.39],
    ["M9", 205.16, 89.19], ["M9", 205.16, 92.79], ["M9", 205.16, 96.39],
    ["M9", 226.76, 89.19], ["M9", 226.76, 92.79], ["M9", 226.76, 96.39],
    ["M9", 248.36, 89.19], ["M9", 248.36, 92.79], ["M9", 248.36, 96.39],
    ["M9", 269.96, 89.19], ["M9", 269.96, 92.79], ["M9", 269.96, 96.39],
    ["M9", 291.56, 89.19], ["M9", 291.56, 92.79], ["M9", 291.56, 96.39],
    ["M9", 313.16, 89.19], ["M9", 313.16, 92.79], ["M9", 313.16, 96.39],
    ["M9", 10.76, 67.59], ["M9", 10.76, 71.19], ["M9", 10.76, 74.79],
    ["M9", 32.36, 67.59], ["M9", 32.36, 71.19], ["M9", 32.36, 74.79],
    ["M9", 53.96, 67.59], ["M9", 53.96, 71.19], ["M9", 53.96, 74.79],
    ["M9", 75.56, 67.59], ["M9", 75.56, 71.19], ["M9", 75.56, 74.79],
    ["M9", 97.16, 67.59], ["M9", 97.16, 71.19], ["M9", 97.16, 74.79],
    ["M9", 118.76, 67.59], ["M9", 118.76, 71.19], ["M9", 118.76, 74.79],
    ["M9", 140.36, 67.59], ["M9", 140.36, 71.19], ["M9", 140.36, 74.79],
    ["M9", 161.96, 67.59], ["M9", 161.96, 71.19], ["M9", 161.96, 74.79],
    ["M9", 183.56, 67.59], ["M9", 183.56, 71.19], ["M9", 183.56, 74.79],
    ["M9", 205.16, 67.59], ["M9", 205.16, 71.19], ["M9", 205.16, 74.79],
    ["M9", 226.76, 67.59], ["M9", 226.76, 71.19], ["M9", 226.76, 74.79],
    ["M9", 248.36, 67.59], ["M9", 248.36, 71.19], ["M9", 248.36, 74.79],
    ["M9", 269.96, 67.59], ["M9", 269.96, 71.19], ["M9", 269.96, 74.79],
    ["M9", 291.56, 67.59], ["M9", 291.56, 71.19], ["M9", 291.56, 74.79],
    ["M9", 313.16, 67.59], ["M9", 313.16, 71.19], ["M9", 313.16, 74.79],
    ["M9", 10.76, 45.99], ["M9", 10.76, 49.59], ["M9", 10.76, 53.19],
    ["M9", 32.36, 45.99], ["M9", 32.36, 49.59], ["M9", 32.36, 53.19],
    ["M9", 53.96, 45.99], ["M9", 53.96, 49.59], ["M9", 53.96, 53.19],
    ["M9", 75.56, 45.99], ["M9", 75.56, 49.59], ["M9", 75.56, 53.19],
    ["M9", 97.16, 45.99], ["M9", 97.16, 49.59], ["M9", 97.16, 53.19],
    ["M9", 118.76, 45.99], ["M9", 118.76, 49.59], ["M9", 118.76, 53.19],
    ["M9", 140.36, 45.99], ["M9", 140.36, 49.59], ["M9", 140.36, 53.19],
    ["M9", 161.96, 45.99], ["M9", 161.96, 49.59], ["M9", 161.96, 53.19],
    ["M9", 183.56, 45.99], ["M9", 183.56, 49.59], ["M9", 183.56, 53.19],
    ["M9", 205.16, 45.99], ["M9", 205.16, 49.59], ["M9", 205.16, 53.19],
    ["M9", 226.76, 45.99], ["M9", 226.76, 49.59], ["M9", 226.76, 53.19],
    ["M9", 248.36, 45.99], ["M9", 248.36, 49.59], ["M9", 248.36, 53.19],
    ["M9", 269.96, 45.99], ["M9", 269.96, 49.59], ["M9", 269.96, 53.19],
    ["M9", 291.56, 45.99], ["M9", 291.56, 49.59], ["M9", 291.56, 53.19],
    ["M9", 313.16, 45.99], ["M9", 313.16, 49.59], ["M9", 313.16, 53.19],
    ["M9", 10.76, 24.39], ["M9", 10.76, 27.99], ["M9", 10.76, 31.59],
    ["M9", 32.36, 24.39], ["M9", 32.36, 27.99], ["M9", 32.36, 31.59],
    ["M9", 53.96, 24.39], ["M9", 53.96, 27.99], ["M9", 53.96, 31.59],
    ["M9", 75.56, 24.39], ["M9", 75.56, 27.99], ["M9", 75.56, 31.59],
    ["M9", 97.16, 24.39], ["M9", 97.16, 27.99], ["M9", 97.16, 31.59],
    ["M9", 118.76, 24.39], ["M9", 118.76, 27.99], ["M9", 118.76, 31.59],
    ["M9", 140.36, 24.39], ["M9", 140.36, 27.99], ["M9", 140.36, 31.59],
    ["M9", 161.96, 24.39], ["M9", 161.96, 27.99], ["M9", 161.96, 31.59],
    ["M9", 183.56, 24.39], ["M9", 183.56, 27.99], ["M9", 183.56, 31.59],
    ["M9", 205.16, 24.39], ["M9", 205.16, 27.99], ["M9", 205.16, 31.59],
    ["M9", 226.76, 24.39], ["M9", 226.76, 27.99], ["M9", 226.76, 31.59],
    ["M9", 248.36, 24.39], ["M9", 248.36, 27.99], ["M9", 248.36, 31.59],
    ["M9", 269.96, 24.39], ["M9", 269.96, 27.99], ["M9", 269.96, 31.59],
    ["M9", 291.56, 24.39], ["M9", 291.56, 27.99], ["M9", 291.56, 31.59],
    ["M9", 313.16, 24.39], ["M9", 313.16, 27.99], ["M9", 313.16, 31.59],
    ["M9", 10.76, 2.79], ["M9", 10.76, 6.39], ["M9", 10.76, 9.99],
    ["M9", 32.36, 2.79], ["M9", 32.36, 6.39], ["M9", 32.36, 9.99],
    ["M9", 53.96, 2.79], ["M9", 53.96, 6.39], ["M9", 53.96, 9.99],
    ["M9", 75.56, 2.79], ["M9", 75.56, 6.39], ["M9", 75.56, 9.99],
    ["M9", 97.16, 2.79], ["M9", 97.16, 6.39], ["M9", 97.16, 9.99],
    ["M9", 118.76, 2.79], ["M9", 118.76, 6.39], ["M9", 118.76, 9.99],
    ["M9", 140.36, 2.79], ["M9", 140.36, 6.39], ["M9", 140.36, 9.99],
    ["M9", 161.96, 2.79], ["M9", 161.96, 6.39], ["M9", 161.96, 9.99],
    ["M9", 183.56, 2.79], ["M9", 183.56, 6.39], ["M9", 183.56, 9.99],
    ["M9", 205.16, 2.79], ["M9", 205.16, 6.39], ["M9", 205.16, 9.99],
    ["M9", 226.76, 2.79], ["M9", 226.76, 6.39], ["M9", 226.76, 9.99],
    ["M9", 248.36, 2.79], ["M9", 248.36, 6.39], ["M9", 248.36, 9.99],
    ["M9", 269.96, 2.79], ["M9", 269.96, 6.39], ["M9", 269.96, 9.99],
    ["M9", 291.56, 2.79], ["M9", 291.56, 6.39], ["M9", 291.56, 9.99],
    ["M9", 313.16, 2.79], ["M9", 313.16, 6.39], ["M9", 313.16, 9.99],
]
sources.VSS = [
    ["M9", 18.96, 175.59], ["M9", 18.96, 179.19], ["M9", 18.96, 182.79],
    ["M9", 40.56, 175.59], ["M9", 40.56, 179.19], ["M9", 40.56, 182.79],
    ["M9", 62.16, 175.59], ["M9", 62.16, 179.19], ["M9", 62.16, 182.79],
    ["M9", 83.76, 175.59], ["M9", 83.76, 179.19], ["M9", 83.76, 182.79],
    ["M9", 105.36, 175.59], ["M9", 105.36, 179.19], ["M9", 105.36, 182.79],
    ["M9", 126.96, 175.59], ["M9", 126.96, 179.19], ["M9", 126.96, 182.79],
    ["M9", 148.56, 175.59], ["M9", 148.56, 179.19], ["M9", 148.56, 182.79],
    ["M9", 170.16, 175.59], ["M9", 170.16, 179.19], ["M9", 170.16, 182.79],
    ["M9", 191.76, 175.59], ["M9", 191.76, 179.19], ["M9", 191.76, 182.79],
    ["M9", 213.36, 175.59], ["M9", 213.36, 179.19], ["M9", 213.36, 182.79],
    ["M9", 234.96, 175.59], ["M9", 234.96, 179.19], ["M9", 234.96, 182.79],
    ["M9", 256.56, 175.59], ["M9", 256.56, 179.19], ["M9", 256.56, 182.79],
    ["M9", 278.16, 175.59], ["M9", 278.16, 179.19], ["M9", 278.16, 182.79],
    ["M9", 299.76, 175.59], ["M9", 299.76, 179.19], ["M9", 299.76, 182.79],
    ["M9", 18.96, 153.99], ["M9", 18.96, 157.59], ["M9", 18.96, 161.19],
    ["M9", 40.56, 153.99], ["M9", 40.56, 157.59], ["M9", 40.56, 161.19],
    ["M9", 62.16, 153.99], ["M9", 62.16, 157.59], ["M9", 62.16, 161.19],
    ["M9", 83.76, 153.99], ["M9", 83.76, 157.59], ["M9", 83.76, 161.19],
    ["M9", 105.36, 153.99], ["M9", 105.36, 157.59], ["M9", 105.36, 161.19],
    ["M9", 126.96, 153.99], ["M9", 126.96, 157.59], ["M9", 126.96, 161.19],
    ["M9", 148.56, 153.99], ["M9", 148.56, 157.59], ["M9", 148.56, 161.19],
    ["M9", 170.16, 153.99], ["M9", 170.16, 157.59], ["M9", 170.16, 161.19],
    ["M9", 191.76, 153.99], ["M9", 191.76, 157.59], ["M9", 191.76, 161.19],
    ["M9", 213.36, 153.99], ["M9", 213.36, 157.59], ["M9", 213.36, 161.19],
    ["M9", 234.96, 153.99], ["M9", 234.96, 157.59], ["M9", 234.96, 161.19],
    ["M9", 256.56, 153.99], ["M9", 256.56, 157.59], ["M9", 256.56, 161.19],
    ["M9", 278.16, 153.99], ["M9", 278.16, 157.59], ["M9", 278.16, 161.19],
    ["M9", 299.76, 153.99], ["M9", 299.76, 157.59], ["M9", 299.76, 161.19],
    ["M9", 18.96, 132.39], ["M9", 18.96, 135.99], ["M9", 18.96, 139.59],
    ["M9", 40.56, 132.39], ["M9", 40.56, 135.99], ["M9", 40.56, 139.59],
    ["M9", 62.16, 132.39], ["M9", 62.16, 135.99], ["M9", 62.16, 139.59],
    ["M9", 83.76, 132.39], ["M9", 83.76, 135.99], ["M9", 83.76, 139.59],
    ["M9", 105.36, 132.39], ["M9", 105.36, 135.99], ["M9", 105.36, 139.59],
    ["M9", 126.96, 132.39], ["M9", 126.96, 135.99], ["M9", 126.96, 139.59],
    ["M9", 148.56, 132.39], ["M9", 148.56, 135.99], ["M9", 148.56, 139.59],
    ["M9", 170.16, 132.39], ["M9", 170.16, 135.99], ["M9", 170.16, 139.59],
    ["M9", 191.76, 132.39], ["M9", 191.76, 135.99], ["M9", 191.76, 139.59],
    ["M9", 213.36, 132.39], ["M9", 213.36, 135.99], ["M9", 213.36, 139.59],
    ["M9", 234.96, 132.39], ["M9", 234.96, 135.99], ["M9", 234.96, 139.59],
    ["M9", 256.56, 132.39], ["M9", 256.56, 135.99], ["M9", 256.56, 139.59],
    ["M9", 278.16, 132.39], ["M9", 278.16, 135.99], ["M9", 278.16, 139.59],
    ["M9", 299.76, 132.39], ["M9", 299.76, 135.99], ["M9", 299.76, 139.59],
    ["M9", 18.96, 110.79], ["M9", 18.96, 114.39], ["M9", 18.96, 117.99],
    ["M9", 40.56, 110.79], ["M9", 40.56, 114.39], ["M9", 40.56, 117.99],
    ["M9", 62.16, 110.79], ["M9", 62.16, 114.39], ["M9", 62.16, 117.99],
    ["M9", 83.76, 110.79], ["M9", 83.76, 114.39], ["M9", 83.76, 117.99],
    ["M9", 105.36, 110.79], ["M9", 105.36, 114.39], ["M9", 105.36, 117.99],
    ["M9", 126.96, 110.79], ["M9", 126.96, 114.39], ["M9", 126.96, 117.99],
    ["M9", 148.56, 110.79], ["M9", 148.56, 114.39], ["M9", 148.56, 117.99],
    ["M9", 170.16, 110.79], ["M9", 170.16, 114.39], ["M9", 170.16, 117.99],
    ["M9", 191.76, 110.79], ["M9", 191.76, 114.39], ["M9", 191.76, 117.99],
    ["M9", 213.36, 110.79], ["M9", 213.36, 114.39], ["M9", 213.36, 117.99],
    ["M9", 234.96, 110.79], ["M9", 234.96, 114.39], ["M9", 234.96, 117.99],
    ["M9", 256.56, 110.79], ["M9", 256.56, 114.39], ["M9", 256.56, 117.99],
    ["M9", 278.16, 110.79], ["M9", 278.16, 114.39], ["M9", 278.16, 117.99],
    ["M9", 299.76, 110.79], ["M9", 299.76, 114.39], ["M9", 299.76, 117.99],
    ["M9", 18.96, 89.19], ["M9", 18.96, 92.79], ["M9", 18.96, 96.39],
    ["M9", 40.56, 89.19], ["M9", 40.56, 92.79], ["M9", 40.56, 96.39],
    ["M9", 62.16, 89.19], ["M9", 62.16, 92.79], ["M9", 62.16, 96.39],
    ["M9", 83.76, 89.19], ["M9", 83.76, 92.79], ["M9", 83.76, 96.39],
    ["M9", 105.36, 89.19], ["M9", 105.36, 92.79], ["M9", 105.36, 96.39],
    ["M9", 126.96, 89.19], ["M9", 126.96, 92.79], ["M9", 126.96, 96.39],
    ["M9", 148.56, 89.19], ["M9", 148.56, 92.79], ["M9", 148.56, 96.39],
    ["M9", 170.16, 89.19], ["M9", 170.16, 92.79], ["M9", 170.16, 96.39],
    ["M9", 191.76, 89.19], ["M9", 191.76, 92.79], ["M9", 191.76, 96.39],
    ["M9", 213.36, 89.19], ["M9", 213.36, 92.79], ["M9", 213.36, 96.39],
    ["M9", 234.96, 89.19], ["M9", 234.96, 92.79], ["M9", 234.96, 96.39],
    ["M9", 256.56, 89.19], ["M9", 256.56, 92.79], ["M9", 256.56, 96.39],
    ["M9", 278.16, 89.19], ["M9", 278.16, 92.79], ["M9", 278.16, 96.39],
    ["M9", 299.76, 89.19], ["M9", 299.76, 92.79], ["M9", 299.76, 96.39],
    ["M9", 18.96, 67.59], ["M9", 18.96, 71.19], ["M9", 18.96, 74.79],
    ["M9", 40.56, 67.59], ["M9", 40.56, 71.19], ["M9", 40.56, 74.79],
    ["M9", 62.16, 67.59], ["M9", 62.16, 71.19], ["M9", 62.16, 74.79],
    ["M9", 83.76, 67.59], ["M9", 83.76, 71.19], ["M9", 83.76, 74.79],
    ["M9", 105.36, 67.59], ["M9", 105.36, 71.19], ["M9", 105.36, 74.79],
    ["M9", 126.96, 67.59], ["M9", 126.96, 71.19], ["M9", 126.96, 74.79],
    ["M9", 148.56, 67.59], ["M9", 148.56, 71.19], ["M9", 148.56, 74.79],
    ["M9", 170.16, 67.59], ["M9", 170.16, 71.19], ["M9", 170.16, 74.79],
    ["M9", 191.76, 67.59], ["M9", 191.76, 71.19], ["M9", 191.76, 74.79],
    ["M9", 213.36, 67.59], ["M9", 213.36, 71.19], ["M9", 213.36, 74.79],
    ["M9", 234.96, 67.59], ["M9", 234.96, 71.19], ["M9", 234.96, 74.79],
    ["M9", 256.56, 67.59], ["M9", 256.56, 71.19], ["M9", 256.56, 74.79],
    ["M9", 278.16, 67.59], ["M9", 278.16, 71.19], ["M9", 278.16, 74.79],
    ["M9", 299.76, 67.59], ["M9", 299.76, 71.19], ["M9", 299.76, 74.79],
    ["M9", 18.96, 45.99], ["M9", 18.96, 49.59], ["M9", 18.96, 53.19],
    ["M9", 40.56, 45.99], ["M9", 40.56, 49.59], ["M9", 40.56, 53.19],
    ["M9", 62.16, 45.99], ["M9", 62.16, 49.59], ["M9", 62.16, 53.19],
    ["M9", 83.76, 45.99], ["M9", 83.76, 49.59], ["M9", 83.76, 53.19],
    ["M9", 105.36, 45.99], ["M9", 105.36, 49.59], ["M9", 105.36, 53.19],
    ["M9", 126.96, 45.99], ["M9", 126.96, 49.59], ["M9", 126.96, 53.19],
    ["M9", 148.56, 45.99], ["M9", 148.56, 49.59], ["M9", 148.56, 53.19],
    ["M9", 170.16, 45.99], ["M9", 170.16, 49.59], ["M9", 170.16, 53.19],
    ["M9", 191.76, 45.99], ["M9", 191.76, 49.59], ["M9", 191.76, 53.19],
    ["M9", 213.36, 45.99], ["M9", 213.36, 49.59], ["M9", 213.36, 53.19],
    ["M9", 234.96, 45.99], ["M9", 234.96, 49.59], ["M9", 234.96, 53.19],
    ["M9", 256.56, 45.99], ["M9", 256.56, 49.59], ["M9", 256.56, 53.19],
    ["M9", 278.16, 45.99], ["M9", 278.16, 49.59], ["M9", 278.16, 53.19],
    ["M9", 299.76, 45.99], ["M9", 299.76, 49.59], ["M9", 299.76, 53.19],
    ["M9", 18.96, 24.39], ["M9", 18.96, 27.99], ["M9", 18.96, 31.59],
    ["M9", 40.56, 24.39], ["M9", 40.56, 27.99], ["M9", 40.56, 31.59],
    ["M9", 62.16, 24.39], ["M9", 62.16, 27.99], ["M9", 62.16, 31.59],
    ["M9", 83.76, 24.39], ["M9", 83.76, 27.99], ["M9", 83.76, 31.59],
    ["M9", 105.36, 24.39], ["M9", 105.36, 27.99], ["M9", 105.36, 31.59],
    ["M9", 126.96, 24.39], ["M9", 126.96, 27.99], ["M9", 126.96, 31.59],
    ["M9", 148.56, 24.39], ["M9", 148.56, 27.99], ["M9", 148.56, 31.59],
    ["M9", 170.16, 24.39], ["M9", 170.16, 27.99], ["M9", 170.16, 31.59],
    ["M9", 191.76, 24.39], ["M9", 191.76, 27.99], ["M9", 191.76, 31.59],
    ["M9", 213.36, 24.39], ["M9", 213.36, 27.99], ["M9", 213.36, 31.59],
    ["M9", 234.96, 24.39], ["M9", 234.96, 27.99], ["M9", 234.96, 31.59],
    ["M9", 256.56, 24.39], ["M9", 256.56, 27.99], ["M9", 256.56, 31.59],
    ["M9", 278.16, 24.39], ["M9", 278.16, 27.99], ["M9", 278.16, 31.59],
    ["M9", 299.76, 24.39], ["M9", 299.76, 27.99], ["M9", 299.76, 31.59],
    ["M9", 18.96, 2.79], ["M9", 18.96, 6.39], ["M9", 18.96, 9.99],
    ["M9", 40.56, 2.79], ["M9", 40.56, 6.39], ["M9", 40.56, 9.99],
    ["M9", 62.16, 2.79], ["M9", 62.16, 6.39], ["M9", 62.16, 9.99],
    ["M9", 83.76, 2.79], ["M9", 83.76, 6.39], ["M9", 83.76, 9.99],
    ["M9", 105.36, 2.79], ["M9", 105.36, 6.39], ["M9", 105.36, 9.99],
    ["M9", 126.96, 2.79], ["M9", 126.96, 6.39], ["M9", 126.96, 9.99],
    ["M9", 148.56, 2.79], ["M9", 148.56, 6.39], ["M9", 148.56, 9.99],
    ["M9", 170.16, 2.79], ["M9", 170.16, 6.39], ["M9", 170.16, 9.99],
    ["M9", 191.76, 2.79], ["M9", 191.76, 6.39], ["M9", 191.76, 9.99],
    ["M9", 213.36, 2.79], ["M9", 213.36, 6.39], ["M9", 213.36, 9.99],
    ["M9", 234.96, 2.79], ["M9", 234.96, 6.39], ["M9", 234.96, 9.99],
    ["M9", 256.56, 2.79], ["M9", 256.56, 6.39], ["M9", 256.56, 9.99],
    ["M9", 278.16, 2.79], ["M9", 278.16, 6.39], ["M9", 278.16, 9.99],
    ["M9", 299.76, 2.79], ["M9", 299.76, 6.39], ["M9", 299.76, 9.99],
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
