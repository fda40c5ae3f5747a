kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# CLOCKS
# The 1.2 GHz grade: the compute clock at 0.833 ns; the ring clock and scan
# shift stay at 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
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
# The neighbours' delays stay as at 1.06 GHz, since most of each is the wire
# across the channel.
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
# 4 mW per 256x256 and 2.5 mW per 256x128 at 1.06 GHz, scaled by 0.943/0.833.
[power.macro_mw]
fakeram_256x128 = 2.83
fakeram7_256x256 = 4.53

# THROUGHPUT AND STALL BOUND
# Quads a cycle, as at 1.06 GHz: 0.94 at four lanes, in proportion at two.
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

# OUTLINE
# The outline of the 1.06 GHz grade, 333.072 x 184.950 um, so that either
# grade drops into the same place in the parent.
[[goal]]
figure = "die_area_um2"
max = 61602
