# SIMULATOR
SIM_TOOL := poppy
SIM_THREADS ?= 2
SIM_OPTIONS = -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

PYTHON ?= python3
TOP ?= reef_hdrm
FLOW_BUILD ?= build/$(TOP)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_DIR ?= $(FLOW_BUILD)/checks

# NETLISTS UNDER TEST
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_REFERENCE ?= $(SCAN_NETLIST)
XPROP_NETLIST ?= $(PLACED_NETLIST)

# CELL MODELS
# The kit models RVT cells only. The LVT and SLVT models are copies with the
# cell names changed, made in the build folder, because the cells of the
# three flavors share their function.
KIT_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SRAM_MODELS := $(wildcard tb/models/*.v)
CELL_LIST := $(CHECKS_DIR)/cells.f

$(CELL_LIST): $(KIT_CELL_MODELS) $(SRAM_MODELS)
	test -n "$(KIT_CELL_MODELS)" || { echo "FAIL cell models: none in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	rm -rf $(CHECKS_DIR)/cells
	mkdir -p $(CHECKS_DIR)/cells
	for model in $(KIT_CELL_MODELS); do \
	    for flavor in L SL; do \
	        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$model > $(CHECKS_DIR)/cells/$${flavor}_$$(basename $$model) || exit 1; \
	    done; \
	done
	printf '%s\n' $(KIT_CELL_MODELS) $(CHECKS_DIR)/cells/*.v $(abspath $(SRAM_MODELS)) > $@

# RESULT
# A check passes on a zero exit together with its PASS line. A log without
# either line fails.
check_result = status=$$?; \
    grep -E "^(PASS|FAIL) " $(1) || { tail -20 $(1); echo "FAIL $(2): no result in $(1)"; }; \
    test $$status -eq 0 && grep -q "^PASS " $(1)

.PHONY: scan-shift reset-xprop

# SCAN SHIFT
scan-shift: $(SCAN_NETLIST) $(SCAN_REFERENCE) $(CELL_LIST) tests/scan/scan_chains.py tests/scan/scan_shift_tb.sv
	rm -rf $(CHECKS_DIR)/scan
	mkdir -p $(CHECKS_DIR)/scan
	$(PYTHON) tests/scan/scan_chains.py --netlist $(SCAN_REFERENCE) --top $(TOP) \
	    --include $(CHECKS_DIR)/scan/scan_chains.svh
	$(SIM_TOOL) sim $(SIM_OPTIONS) -f $(CELL_LIST) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv \
	    -I $(CHECKS_DIR)/scan --top scan_shift_tb > $(CHECKS_DIR)/scan/shift.log 2>&1; \
	    $(call check_result,$(CHECKS_DIR)/scan/shift.log,scan shift)

# FOUR-STATE RESET
# Every register and SRAM word starts unknown.
reset-xprop: $(XPROP_NETLIST) $(CELL_LIST) tests/xprop/reset_xprop_tb.sv
	rm -rf $(CHECKS_DIR)/xprop
	mkdir -p $(CHECKS_DIR)/xprop
	$(SIM_TOOL) sim $(SIM_OPTIONS) -f $(CELL_LIST) $(XPROP_NETLIST) tests/xprop/reset_xprop_tb.sv \
	    --top reset_xprop_tb > $(CHECKS_DIR)/xprop/reset.log 2>&1; \
	    $(call check_result,$(CHECKS_DIR)/xprop/reset.log,reset xprop)

# FLOPS BY CLOCK GATE
# The locked testbench's workload on the synthesized netlist, with a monitor
# bound in that counts, for every flop, the cycles in which D differs from Q
# and those in which Q changes, and for every clock gate its open cycles
# (scripts/flop_table.py). The table adds the power of sign-off's power check
# (FLOP_TABLE_POWER, the instance table of a whole or --only power run) and
# the clock buffers of the final netlist under each gate.
FLOP_TABLE_DIR ?= $(CHECKS_DIR)/flop_table
FLOP_TABLE_NETLIST ?= $(SYNTH_NETLIST)
FLOP_TABLE_FINAL ?= $(FINAL_NETLIST)
FLOP_TABLE_POWER ?= $(BUILD)/signoff/reef_hdrm-layout/power/instances.tsv
FLOP_TABLE_TITLE ?= Flops by clock gate
FLOP_TABLE_OPTIONS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module reef_hdrm_tb -j $(THREADS) --output-split-cfuncs 1000

.PHONY: flop-table
flop-table: $(FLOP_TABLE_NETLIST) $(CELL_LIST) scripts/flop_table.py tb/reef_hdrm_tb.sv
	rm -rf $(FLOP_TABLE_DIR)
	mkdir -p $(FLOP_TABLE_DIR)
	$(PYTHON) scripts/flop_table.py monitor --netlist $(FLOP_TABLE_NETLIST) --out $(FLOP_TABLE_DIR)
	$(SIM_TOOL) verilate $(FLOP_TABLE_OPTIONS) --Mdir $(FLOP_TABLE_DIR)/obj -o bench -Itb \
	    -f $(CELL_LIST) $(FLOP_TABLE_NETLIST) tb/reef_hdrm_tb.sv $(FLOP_TABLE_DIR)/flop_monitor.sv \
	    > $(FLOP_TABLE_DIR)/build.log 2>&1 || { tail -30 $(FLOP_TABLE_DIR)/build.log; exit 1; }
	$(FLOP_TABLE_DIR)/obj/bench +verilator+seed+1 +test=workload +period_ns=0.943 \
	    +flop_counts=$(FLOP_TABLE_DIR)/flop_counts.txt > $(FLOP_TABLE_DIR)/run.log 2>&1 \
	    || { tail -30 $(FLOP_TABLE_DIR)/run.log; exit 1; }
	$(PYTHON) scripts/flop_table.py table --dir $(FLOP_TABLE_DIR) --final $(FLOP_TABLE_FINAL) \
	    --power $(FLOP_TABLE_POWER) --title "$(FLOP_TABLE_TITLE)" \
	    --rst $(FLOP_TABLE_DIR)/flop_table.rst --tsv $(FLOP_TABLE_DIR)/flop_table.tsv

# RING RESET BY PERIOD
# The ring reset run at clk periods on both sides of whole fractions of
# ring_clk's 10 ns (12 cycles lie between 833 and 834 ps, and 1000 ps gives
# exactly ten), on the RTL or on the netlist named by RING_RESET_DESIGN.
# Every run must print BENCH PASS.
RING_RESET_PERIODS ?= 0.8 0.825 0.833 0.834 0.85 0.9 0.943 1.0
RING_RESET_DESIGN ?= $(RTL_FILES)
RING_RESET_DIR ?= $(CHECKS_DIR)/ring_reset
RING_RESET_OPTIONS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module reef_hdrm_tb -j $(THREADS)
.PHONY: ring-reset-periods
ring-reset-periods: $(RING_RESET_DESIGN) $(CELL_LIST) tb/reef_hdrm_tb.sv
	rm -rf $(RING_RESET_DIR)
	mkdir -p $(RING_RESET_DIR)
	$(SIM_TOOL) verilate $(RING_RESET_OPTIONS) --Mdir $(RING_RESET_DIR)/obj -o bench -Itb \
	    -f $(CELL_LIST) $(RING_RESET_DESIGN) tb/reef_hdrm_tb.sv > $(RING_RESET_DIR)/build.log 2>&1 \
	    || { tail -30 $(RING_RESET_DIR)/build.log; exit 1; }
	failed=0; \
	for period in $(RING_RESET_PERIODS); do \
	    log=$(RING_RESET_DIR)/run_$$period.log; \
	    $(RING_RESET_DIR)/obj/bench +verilator+seed+1 +test=reset_ring +period_ns=$$period > $$log 2>&1; \
	    verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	    test -n "$$verdict" || { tail -20 $$log; verdict="FAIL: no verdict"; }; \
	    echo "ring reset at $$period ns: $$verdict"; \
	    grep -E "^(ring reset in a lane|commit race)" $$log | sed 's/^/    /'; \
	    case "$$verdict" in "BENCH PASS"*) ;; *) grep -E "FAIL|ERROR|fatal" $$log | head -5; failed=1;; esac; \
	done; \
	test $$failed = 0 || { echo "FAIL ring reset: a period failed"; exit 1; }; \
	echo "PASS ring reset at every period"

# RESET RELEASE
# The release study of the clk reset synchronizer (runs/reset_release.rst):
# the model of rtl/hdrm_reset_sync.v with routed nets that
# scripts/reset_release_model.py writes, swept over the time from the rise
# of rst_n to a new fall and over the skew between the routes to the two
# order stages, at 943 and 833 ps. It fails on a fault edge at a gap of
# RESET_RELEASE_LIMIT clk cycles or more (the interface's limit), or if no
# sweep finds one at all.
RESET_RELEASE_DIR ?= $(CHECKS_DIR)/reset_release
RESET_RELEASE_LIMIT ?= 8
.PHONY: reset-release
reset-release: rtl/hdrm_reset_sync.v scripts/reset_release_model.py tests/reset_release/reset_release_tb.sv $(CELL_LIST)
	rm -rf $(RESET_RELEASE_DIR)
	mkdir -p $(RESET_RELEASE_DIR)
	$(PYTHON) scripts/reset_release_model.py --rtl rtl/hdrm_reset_sync.v --out $(RESET_RELEASE_DIR)/model.v
	$(SIM_TOOL) sim $(SIM_OPTIONS) -f $(CELL_LIST) $(RESET_RELEASE_DIR)/model.v tests/reset_release/reset_release_tb.sv \
	    --top reset_release_tb +limit_cycles=$(RESET_RELEASE_LIMIT) > $(RESET_RELEASE_DIR)/run.log 2>&1; \
	    status=$$?; grep -E "^(routes:|falls, |gaps, )" $(RESET_RELEASE_DIR)/run.log; (exit $$status); \
	    $(call check_result,$(RESET_RELEASE_DIR)/run.log,reset release)
