# TARGETS OF THE 1.2 GHZ GRADE (RELEASE 1.3)
# The project's own figure targets for the routed layout of the fast grade,
# judged by the goals check beside the goals of the locked limits
# (signoff/reef_hdrm_fast.limits.toml). Release 1.2 of the 1.06 GHz grade
# (commit f430608) measured 94.01 mW on the workload at 943 ps; the same
# energy a quad at 833 ps would be 94.01 x 0.943 / 0.833 = 106.4 mW, and the
# power target allows 5% on that for the faster cells. The SLVT share (at most
# 35% of cells) is no figure of the sign-off run; scripts/check_slvt.py
# measures it in make signoff.

[[goal]]
figure = "placed_cells"
max = 95000

[[goal]]
figure = "power_mw"
max = 112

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
min = 0.010
