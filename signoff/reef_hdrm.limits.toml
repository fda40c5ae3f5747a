kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.425]

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SRAM POWER FOR THE STATIC DROP
[power.macro_mw]
fakeram_256x128 = 2.5
fakeram7_256x256 = 4.0

# THROUGHPUT AND STALL BOUND
# 0.94 quads a cycle at four lanes, in proportion at the two lanes set after
# trial synthesis.
[[goal]]
figure = "bench_throughput"
min = 0.47

[[goal]]
figure = "bench_throughput_w64"
min = 0.47

[[goal]]
figure = "bench_throughput_w16"
min = 0.47

[[goal]]
figure = "bench_max_stall_cycles"
max = 3

# OUTLINE AT RTL FREEZE
# 333.072 x 184.950 um: the two-lane synthesized area at 53% starting
# utilization and 1.8:1, frozen with the RTL at two lanes.
[[goal]]
figure = "die_area_um2"
max = 61602
