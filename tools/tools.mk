# TOOLS
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr
EQUIVALENCE_TOOL := eqcheck
# The 1.2 GHz grade is synthesized at high effort: at medium its netlist of
# commit 7d2d56b missed 833 ps by 1 ps in synthesis and by 77 ps after
# routing, and at high effort it met 833 ps with 2 ps to spare and routed
# with 24.9 ps (run t16c).
SYNTH_EFFORT ?= $(if $(filter fast,$(GRADE)),high,medium)
EQUIVALENCE_WALL ?= 900

# SYNTHESIS
# The sources are copied first, so that synthesis and the reference of the
# equivalence check read the same text while the tree changes under them.
$(SYNTH_NETLIST): $(DIGESTS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	SYNTH_TOP=$(TOP) SYNTH_OUT_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBERTY="$(SLOW_LIBS) $(SRAM_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(CELL_LEFS) $(SRAM_LEFS)" SYNTH_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(SYNTH_SOURCES)" SYNTH_SDC=flow/reef_hdrm_func.sdc \
	    $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(SYNTH_DIR)/synth.log | sort -u
	grep -E "FLOW-040" $(SYNTH_DIR)/synth.log

# LAYOUT
# The flow runs from the netlist above, so its own synthesis targets are
# marked as made.
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(LAYOUT_WORK) NUM_CORES=$(THREADS) \
    OPENROAD_EXE=$(LAYOUT_TOOL) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
    DONT_USE_CELLS="$(FLOW_DONT_USE)" \
    -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

$(GLOBAL_PLACED): $(SYNTH_NETLIST) $(DIGESTS)/place
	rm -rf $(LAYOUT_WORK)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp flow/reef_hdrm_func.sdc $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) $(GLOBAL_PLACED)

$(PLACED_DEF) $(PLACED_NETLIST) &: $(GLOBAL_PLACED) $(DIGESTS)/write_placed
	mkdir -p $(PLACE_DIR)
	REEF_DB=$(GLOBAL_PLACED) REEF_DEF=$(PLACED_DEF) REEF_NETLIST=$(PLACED_NETLIST) \
	    $(LAYOUT_TOOL) -exit flow/write_placed.tcl > $(PLACE_DIR)/write_placed.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/write_placed.log; exit 1; }

$(DETAIL_PLACED): $(GLOBAL_PLACED)
	$(LAYOUT_MAKE) $(DETAIL_PLACED)

$(CI_DEF): $(DETAIL_PLACED) $(DIGESTS)/write_placed
	mkdir -p $(@D)
	REEF_DB=$(DETAIL_PLACED) REEF_DEF=$@ \
	    $(LAYOUT_TOOL) -exit flow/write_placed.tcl > $(@D)/write_placed.log 2>&1 \
	    || { tail -20 $(@D)/write_placed.log; exit 1; }

$(CLOCK_TREE): $(DETAIL_PLACED) $(DIGESTS)/clock_tree
	rm -f $(LAYOUT_RESULTS)/4_* $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_*
	$(LAYOUT_MAKE) $(CLOCK_TREE)

# ROUTING AND FINISH
# A changed hook restarts the flow from its own stage.
$(GLOBAL_ROUTED): $(CLOCK_TREE) $(DIGESTS)/global_route
	rm -f $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_*
	$(LAYOUT_MAKE) $(GLOBAL_ROUTED)
	grep -E -A12 "Final congestion report" $(LAYOUT_LOGS)/5_1_grt.log | tail -13

$(DETAIL_ROUTED): $(GLOBAL_ROUTED) $(DIGESTS)/detail_route
	rm -f $(LAYOUT_RESULTS)/5_2_* $(LAYOUT_RESULTS)/5_3_* $(LAYOUT_RESULTS)/5_route.* $(LAYOUT_RESULTS)/6_*
	$(LAYOUT_MAKE) $(DETAIL_ROUTED)

$(FINAL_DB): $(DETAIL_ROUTED)
	rm -f $(LAYOUT_RESULTS)/5_3_* $(LAYOUT_RESULTS)/5_route.* $(LAYOUT_RESULTS)/6_*
	$(LAYOUT_MAKE) finish

# HAND-OFF VIEWS
# Every view comes from the final database. The GDS is the flow's merge of
# that database's DEF. Each corner is extracted and timed in a session of its
# own, so that neither takes the other's delays: the SS session also writes
# the DEF, the netlist and the hand-off SDC, and the views read that SDC less
# its driving cells.
$(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_SPEF_SS) $(FINAL_SDC) &: $(FINAL_DB) $(DIGESTS)/write_final
	mkdir -p $(FINAL_DIR)
	cp $(dir $(FINAL_DB))6_final.gds $(FINAL_GDS)
	REEF_DB=$(FINAL_DB) REEF_DEF=$(FINAL_DEF) REEF_NETLIST=$(FINAL_NETLIST) REEF_SDC=$(FINAL_SDC) \
	REEF_FUNC_SDC=flow/reef_hdrm_func.sdc REEF_LIBS="$(SLOW_LIBS) $(SRAM_LIBS)" REEF_SPEF=$(FINAL_SPEF_SS) \
	REEF_RC_RULES=$(FINAL_RC_RULES) REEF_RC_MODEL=$(FINAL_RC_MODEL_MAX) REEF_RC_CORNER=max \
	    $(LAYOUT_TOOL) -exit flow/write_final.tcl > $(FINAL_DIR)/write_final.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/write_final.log; exit 1; }
	grep "^parasitics:" $(FINAL_DIR)/write_final.log

$(FINAL_SPEF_FF): $(FINAL_DB) $(DIGESTS)/write_final
	mkdir -p $(FINAL_DIR)
	REEF_DB=$(FINAL_DB) REEF_LIBS="$(FAST_LIBS) $(SRAM_LIBS)" REEF_SPEF=$@ \
	REEF_RC_RULES=$(FINAL_RC_RULES) REEF_RC_MODEL=$(FINAL_RC_MODEL_MIN) REEF_RC_CORNER=min \
	    $(LAYOUT_TOOL) -exit flow/write_final.tcl > $(FINAL_DIR)/extract_ff.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/extract_ff.log; exit 1; }
	grep "^parasitics:" $(FINAL_DIR)/extract_ff.log

$(FINAL_VIEW_SDC): $(FINAL_SDC)
	grep -v "^set_driving_cell" $< > $@

$(FINAL_DIR)/$(TOP)_ss.lib $(FINAL_LEF) &: $(FINAL_DB) $(FINAL_SPEF_SS) $(FINAL_VIEW_SDC) $(DIGESTS)/write_views
	REEF_DB=$(FINAL_DB) REEF_SPEF=$(FINAL_SPEF_SS) REEF_SDC=$(FINAL_VIEW_SDC) \
	REEF_LIBS="$(SLOW_LIBS) $(SRAM_LIBS)" REEF_LIBERTY=$(FINAL_DIR)/$(TOP)_ss.lib REEF_LIBRARY=$(TOP)_ss \
	REEF_LEF=$(FINAL_LEF) \
	    $(LAYOUT_TOOL) -exit flow/write_views.tcl > $(FINAL_DIR)/views_ss.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/views_ss.log; exit 1; }

$(FINAL_DIR)/$(TOP)_ff.lib: $(FINAL_DB) $(FINAL_SPEF_FF) $(FINAL_VIEW_SDC) $(DIGESTS)/write_views
	REEF_DB=$(FINAL_DB) REEF_SPEF=$(FINAL_SPEF_FF) REEF_SDC=$(FINAL_VIEW_SDC) \
	REEF_LIBS="$(FAST_LIBS) $(SRAM_LIBS)" REEF_LIBERTY=$@ REEF_LIBRARY=$(TOP)_ff \
	    $(LAYOUT_TOOL) -exit flow/write_views.tcl > $(FINAL_DIR)/views_ff.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/views_ff.log; exit 1; }

# SHIFT MODE AND SCAN CHAINS
# The shift-mode SDC is resolved like the functional one, on the SS
# parasitics in a session of its own. The scan chain description is walked
# from the final database.
$(FINAL_SHIFT_SDC): $(FINAL_DB) $(FINAL_SPEF_SS) $(DIGESTS)/shift_sdc
	REEF_DB=$(FINAL_DB) REEF_SPEF=$(FINAL_SPEF_SS) REEF_LIBS="$(SLOW_LIBS) $(SRAM_LIBS)" \
	REEF_MODE_SDC=flow/reef_hdrm_shift.sdc REEF_SDC=$@ \
	    $(LAYOUT_TOOL) -exit flow/write_mode_sdc.tcl > $(FINAL_DIR)/shift_sdc.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/shift_sdc.log; exit 1; }
	grep "^mode sdc:" $(FINAL_DIR)/shift_sdc.log

$(FINAL_SCAN_CHAINS): $(FINAL_DB) $(DIGESTS)/scan_chains
	REEF_DB=$(FINAL_DB) REEF_SCAN_CHAINS=$(SCAN_CHAINS) REEF_SCAN_CHAINS_FILE=$@.tmp \
	    $(LAYOUT_TOOL) -exit flow/write_scan_chains.tcl > $(FINAL_DIR)/scan_chains.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/scan_chains.log; exit 1; }
	grep -q "^scan chains: " $(FINAL_DIR)/scan_chains.log || { tail -20 $(FINAL_DIR)/scan_chains.log; exit 1; }
	grep "^scan chain" $(FINAL_DIR)/scan_chains.log
	mv $@.tmp $@

# CLOCK REPORT
# Skew, insertion delay and SRAM clock offsets on the extracted parasitics,
# at FF, where the offset is judged, and at SS for the record.
CLOCK_REPORT = PLATFORM_DIR=$(PLATFORM_DIR) REEF_DB=$(FINAL_DB) REEF_SPEF=$(FINAL_SPEF) \
    REEF_SDC=flow/reef_hdrm_func.sdc $(LAYOUT_TOOL) -exit scripts/clock_report.tcl

clock-report: $(FINAL_DB) $(FINAL_SPEF)
	REEF_LIBS="$(SLOW_LIBS) $(SRAM_LIBS)" REEF_CORNER=SS $(CLOCK_REPORT) > $(FINAL_DIR)/clock_ss.log 2>&1; \
	    grep -E "^(corner|clock) " $(FINAL_DIR)/clock_ss.log
	REEF_LIBS="$(FAST_LIBS) $(SRAM_LIBS)" REEF_CORNER=FF $(CLOCK_REPORT) > $(FINAL_DIR)/clock_ff.log 2>&1; \
	    status=$$?; grep -E "^(corner|clock|sram|PASS|FAIL) " $(FINAL_DIR)/clock_ff.log; exit $$status

$(FLOORPLAN_DEF): $(GLOBAL_PLACED) $(DIGESTS)/write_placed
	mkdir -p $(PLACE_DIR)
	REEF_DB=$(LAYOUT_RESULTS)/2_floorplan.odb REEF_DEF=$@ \
	    $(LAYOUT_TOOL) -exit flow/write_placed.tcl > $(PLACE_DIR)/write_floorplan.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/write_floorplan.log; exit 1; }

# TIMING AND ROUTES OF THE PLACED DESIGN
$(PLACE_DIR)/timing_func.log: $(GLOBAL_PLACED) flow/report_timing.tcl
	mkdir -p $(PLACE_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) REEF_DB=$(GLOBAL_PLACED) REEF_SDC=flow/reef_hdrm_func.sdc \
	REEF_LIBS="$(SLOW_LIBS) $(SRAM_LIBS)" $(LAYOUT_TOOL) -exit flow/report_timing.tcl > $@.tmp 2>&1
	mv $@.tmp $@
	grep -E "^(tns|wns|worst slack)" $@

$(PLACE_DIR)/congestion.rpt: $(DETAIL_PLACED) flow/congestion.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) REEF_DB=$(DETAIL_PLACED) REEF_REPORT=$@ REEF_GUIDES=$(PLACE_DIR)/route.guide \
	    $(LAYOUT_TOOL) -exit flow/congestion.tcl > $(PLACE_DIR)/congestion.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/congestion.log; exit 1; }
	grep -E -A12 "Final congestion report" $(PLACE_DIR)/congestion.log

# CONSTRAINTS AND SUPPLIES OF THE PLACED DESIGN
# Each mode's constraints are read on the placed design. A name that matches
# nothing, an endpoint without a constraint and an instance supply pin
# without a net fail the check.
PLACED_CHECK_FAILS := not found|unconstrained endpoint

check-placed: $(PLACED_DEF)
	for mode in func shift; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) REEF_DB=$(GLOBAL_PLACED) REEF_SDC=$(CHECK_SDC_DIR)/reef_hdrm_$$mode.sdc REEF_LIBS="$(SLOW_LIBS) $(SRAM_LIBS)" \
	        $(LAYOUT_TOOL) -exit flow/check_placed.tcl > $(PLACE_DIR)/check_$$mode.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] || grep -E "$(PLACED_CHECK_FAILS)" $(PLACE_DIR)/check_$$mode.log; then \
	        tail -20 $(PLACE_DIR)/check_$$mode.log; echo "check-placed: $$mode fails"; exit 1; \
	    fi; \
	    grep -E "^Check:" $(PLACE_DIR)/check_$$mode.log; \
	done
	PLATFORM_DIR=$(PLATFORM_DIR) REEF_DB=$(LAYOUT_RESULTS)/2_floorplan.odb \
	    $(LAYOUT_TOOL) -exit flow/check_grid.tcl > $(PLACE_DIR)/check_grid.log 2>&1 \
	    || { grep -v PSM-0039 $(PLACE_DIR)/check_grid.log | tail -20; echo "check-placed: supply grid fails"; exit 1; }
	grep -E "^Check:" $(PLACE_DIR)/check_grid.log

# EQUIVALENCE
# The prover refuses paths through links and inputs in its working folder, so
# it runs in the resolved build folder with its inputs one level down. The
# scan outputs come off both designs and scan_en is held low.
equivalence: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS) $(SRAM_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(EQUIVALENCE_DIR)/in/reference.v $(SYNTH_SOURCES) \
	    > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	$(PYTHON) tools/drop_ports.py scan_out < $(PLACED_NETLIST) > $(EQUIVALENCE_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	$(PYTHON) tools/equivalence_job.py --top $(TOP) --libs $(SLOW_LIBS) $(SRAM_LIBS) \
	    --wall $(EQUIVALENCE_WALL) --threads $(THREADS) > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE_TOOL) --config job.yaml > equivalence.log 2>&1; \
	    status=$$?; tail -15 equivalence.log; exit $$status

# SCAN LINKS
# Every scan link of the final layout at FF, on the fast SPEF in a session of
# its own: clock nets and arrivals of both flops, distance, hold buffers and
# hold slack at SI, summed by class.
.PHONY: scan-links
scan-links: $(FINAL_DB) $(FINAL_SPEF_FF) $(FINAL_SDC)
	REEF_LIBS="$(FAST_LIBS) $(SRAM_LIBS)" REEF_DB=$(FINAL_DB) REEF_SDC=$(FINAL_SDC) REEF_SPEF=$(FINAL_SPEF_FF) \
	REEF_TABLE=$(FINAL_DIR)/scan_links_ff.tsv \
	    $(LAYOUT_TOOL) -exit scripts/scan_links.tcl > $(FINAL_DIR)/scan_links.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/scan_links.log; exit 1; }
	grep "^scan links:" $(FINAL_DIR)/scan_links.log
	$(PYTHON) scripts/scan_links_summary.py $(FINAL_DIR)/scan_links_ff.tsv

# SETUP PATHS BY CLASS
# The failing setup paths of the detailed placement (ideal clocks, estimated
# wires) and the paths within 40 ps of the final layout (propagated clocks,
# SS SPEF), each sorted into one class by its cause.
PATH_GROUPS := out_ready=u_stall.run* row_filter=u_weights.u_row.state_* \
    tap1=u_pyramid.u_row_buffer.u_normalize_tap1.* level1=u_pyramid.u_level1.*
PATH_CLASSES = PLATFORM_DIR=$(PLATFORM_DIR) REEF_SDC=flow/reef_hdrm_func.sdc REEF_GROUPS="$(PATH_GROUPS)" \
    REEF_LIBS="$(SLOW_LIBS) $(SRAM_LIBS)" $(LAYOUT_TOOL) -exit scripts/path_classes.tcl

.PHONY: path-classes
path-classes: $(DETAIL_PLACED) $(FINAL_DB) $(FINAL_SPEF_SS) scripts/path_classes.tcl
	REEF_DB=$(DETAIL_PLACED) REEF_SLACK_MAX=0 REEF_TABLE=$(PLACE_DIR)/path_classes.tsv \
	    $(PATH_CLASSES) > $(PLACE_DIR)/path_classes.log 2>&1 || { tail -20 $(PLACE_DIR)/path_classes.log; exit 1; }
	grep -E "^(paths|class|group|gating)" $(PLACE_DIR)/path_classes.log
	REEF_DB=$(FINAL_DB) REEF_SPEF=$(FINAL_SPEF_SS) REEF_PROPAGATED=1 REEF_SLACK_MAX=40 \
	REEF_TABLE=$(FINAL_DIR)/path_classes.tsv \
	    $(PATH_CLASSES) > $(FINAL_DIR)/path_classes.log 2>&1 || { tail -20 $(FINAL_DIR)/path_classes.log; exit 1; }
	grep -E "^(paths|class|group|gating)" $(FINAL_DIR)/path_classes.log
