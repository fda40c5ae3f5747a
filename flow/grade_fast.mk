# THE 1.2 GHZ GRADE
# Read by the Makefile when GRADE=fast and by flow/config.mk after its own
# settings, so that what stands here replaces the 1.06 GHz grade's. The
# outline, pins, macro placement, supply grid and feed points are the 1.06 GHz
# grade's (doc/spec.rst, Speed grades).

# The compute clock (flow/reef_hdrm_func.sdc reads it as REEF_CLK_PERIOD_PS).
CLK_PERIOD_PS := 833

# Cell flavors of synthesis and of the flow's libraries.
VT_FLAVORS := RVT LVT

# The tree's buffers are LVT, as in flow/config.mk. Built of RVT buffers at
# 833 ps the tree was balanced at SS but spread the registers over 57.3 ps at
# FF, and hold repair took 9,139 buffers (run t13a); with LVT buffers the
# spread was 32.9 ps and hold repair took 3,250 (run t13c).

# Two buffers ahead of the rst_n synchronizer's reset pins: removal in shift
# mode at FF measured 6.8 ps at sign-off against the 10 ps goal (run p16a),
# and a BUFx2 adds about 11 ps there.
export REEF_RESET_SYNC_DELAY = 2
