FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME = reef_hdrm
export REEF_FLOW_DIR = $(FLOW_DIR)
export PLATFORM = asap7

# SYNTHESIS
# The netlist comes from the project's own synthesis step (SYNTH_NETLIST_FILES
# on the command line), so the sources are listed for the record only.
export VERILOG_FILES = $(sort $(wildcard $(FLOW_DIR)/../rtl/*.v))
export SDC_FILE = $(FLOW_DIR)/reef_hdrm_func.sdc
export REEF_FUNC_SDC = $(FLOW_DIR)/reef_hdrm_func.sdc
export REEF_SHIFT_SDC = $(FLOW_DIR)/reef_hdrm_shift.sdc

# LIBRARIES
# RVT gives the flops, taps and clock buffers, LVT the fast logic.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/place_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export REEF_PIN_FILE = $(FLOW_DIR)/reef_hdrm.pins
export REEF_UTILIZATION = 0.53
export REEF_ASPECT = 1.8
export REEF_CORE_MARGIN = 2.16
# The outline of release 1.1, which the parent's floorplan and supply feeds
# hold. Derived from the release 1.2 netlist it would be 332.478 x 184.680 um.
export REEF_OUTLINE = 333.072 184.950
export REEF_NARROW_CHANNEL = 12
export REEF_WIDE_CHANNEL = 20
export REEF_MACRO_GAP = 0.216

# MACROS AND TAPS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export REEF_ROW_MIN_WIDTH = 14

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spare_fix.tcl
# Slew is repaired with a fifth in hand: the routed wires of route5 took the
# scan_en tree 14% past the 320 ps limit that repair had met on estimates.
export SLEW_MARGIN = 20
export REEF_SCAN_CHAINS = 8

# SPARE CELLS
# Groups of spare gates for metal-only changes, no further apart than an ECO
# net can reach at clk without a repeater, with two more at each unit whose
# function most often changes (doc/spec.rst, Spare cells).
export REEF_SPARE_PITCH = 40
export REEF_SPARE_FOCUS = u_ring_node.* u_stall.* u_input.cursor* u_input.early*
export REEF_SPARE_HALO_X = $(MACRO_ROWS_HALO_X)
export REEF_SPARE_HALO_Y = $(MACRO_ROWS_HALO_Y)

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
# The leaves aim at a 65 ps clock slew at SS, not the 37.5 ps that the tree
# builder takes from the libraries. The scan flops' clock-pin energy is flat
# from 10 to 80 ps of slew (0.505 and 0.499 fJ a falling edge at TT), so the
# sharper edge bought nothing at the registers while it cost leaf buffers:
# 681 against 950, and the tree's power on the workload fell from 11.3 to
# 9.9 mW (runs r11a and r11d). The skew is held to 20 ps, which balances the
# tree: left free, the builder spent 33 ps of skew on setup, and hold repair
# then took 5,008 buffers and the design 86,189 cells (run r11b) against
# 2,519 and 83,959 with the bound. The clock-pin slew at TT, which sign-off
# holds to 60 ps, was 42.6 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 65 -max_skew 20
# The tree's buffers are LVT in both grades. With RVT buffers the 1.06 GHz
# tree of release 1.5 had 485 to 495 ps of latency, its registers lay
# 81.2 ps apart at FF with the derates, and hold repair put in 3,054 buffers
# after the tree and 2,604 after the global route (run e15b); with LVT
# buffers the latency was 328 to 339 ps, the spread 60.4 ps, and repair put in
# 1,012 and 849 (run e15c). The 1.2 GHz grade has used them since release 1.3.
CLOCK_BUFFERS = $(foreach size,4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
CTS_ARGS += -buf_list {$(CLOCK_BUFFERS)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# SRAM clocks are hung 40 ps ahead of their interface flops at FF, plus the
# 25 ps by which the routed offsets of route5 fell short of the estimate.
export REEF_SRAM_CLOCK_AHEAD = 65
# Hold is repaired 10 ps past zero, for the step from estimated to extracted wires.
export HOLD_SLACK_MARGIN = 10
# Removal at the reset synchronizers in shift mode is repaired once, after the
# tree (post_cts.tcl), and its buffers are then kept from later repairs. The
# repair aims at the routed ECO's hold margin: aimed at 10 ps on estimated
# wires, it measured 9.1 ps on the 1.2 GHz grade (run t13a) and 9.95 ps on
# the 1.06 GHz grade with the LVT tree (run s15a).
export REEF_SHIFT_HOLD_MARGIN = 12
# Removal at the reset synchronizers in shift mode is repaired further on its
# own, to 30 ps on estimated wires (post_cts.tcl).
export REEF_RESET_REMOVAL_MARGIN = 30
# Buffers ahead of the rst_n synchronizer's reset pins (post_cts.tcl); the
# 1.2 GHz grade sets its own.
export REEF_RESET_SYNC_DELAY = 0
# The routed ECO repairs hold to this margin at FF, and setup to its own
# margin at SS, on its own SPEF read for each corner (flow/eco.tcl); sign-off
# holds the layout to 10 ps of hold and 20 ps of setup.
export REEF_ECO_HOLD_MARGIN = 12
export REEF_ECO_SETUP_MARGIN = 25
# Power recovery after the ECO (flow/power_recover.tcl) takes out setup-repair
# buffers with more than REEF_POWER_SLACK of setup slack whose loads lie
# within REEF_POWER_REACH um. The router's own power recovery (sizing down)
# is not used: on this design it took back every change (runs/release_1_2.rst).
export REEF_POWER_SLACK = 100
export REEF_POWER_REACH = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export MIN_CLK_ROUTING_LAYER = M4
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_route.tcl

# FILL
# The rows are filled before detailed routing (detail_route.tcl). The fill
# stage after it only checks that no gap is left, with plain filler cells.
export FILL_CELLS = $(foreach vt,R L,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# SPEED GRADE
# A grade other than the 1.06 GHz one (the make variable GRADE, passed on as
# REEF_GRADE) replaces settings above with those of flow/grade_$(REEF_GRADE).mk.
ifneq ($(REEF_GRADE),)
include $(FLOW_DIR)/grade_$(REEF_GRADE).mk
endif
