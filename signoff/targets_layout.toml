# TARGETS OF RELEASE 1.2
# The project's own figure targets for the routed layout, judged by the goals
# check beside the goals of the locked limits. Release 1.1 (commit 57e3df7)
# measured 83,959 placed cells, 102.5 mW, hold +12.0 ps at FF, setup +41.1 ps
# at SS and a static drop of 1.55% on VSS with feed points every 43.2 um along
# the M9 straps (doc/integration.rst, Supply feeds), which stay. Release 1.0
# (commit 2789a80) measured 103.6 mW. The count of hold buffers on scan links
# is no figure of the sign-off run; scripts/hold_buffers.py counts it
# (README, Release 1.1).

[[goal]]
figure = "placed_cells"
max = 85000

[[goal]]
figure = "power_mw"
max = 100

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "ir_drop_pct"
max = 2.5

[[goal]]
figure = "setup_slack_ns"
min = 0.020
