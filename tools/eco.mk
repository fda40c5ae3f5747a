# ECO 1
# The patched copy is synthesized as the base is, for the equivalence check
# of the ECO's netlist. The change itself runs as a stage of the layout flow
# in a variant of its own (eco1), from the base's final database: the script
# writes the variant's filled database, which the flow's final report and
# GDS merge then take as for the base.
$(ECO_SYNTH_NETLIST): $(ECO_DIR)/src.applied $(DIGESTS)/synth
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)/rtl
	cp $(addprefix $(ECO_SOURCE)/,$(RTL_FILES)) $(ECO_SYNTH_DIR)/rtl/
	SYNTH_TOP=$(TOP) SYNTH_OUT_DIR=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBERTY="$(SLOW_LIBS) $(SRAM_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(CELL_LEFS) $(SRAM_LEFS)" SYNTH_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(addprefix $(ECO_SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))" \
	SYNTH_SDC=flow/reef_hdrm_func.sdc \
	    $(SYNTH_TOOL) tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(ECO_SYNTH_DIR)/synth.log | sort -u

ECO_LAYOUT_MAKE = $(LAYOUT_MAKE) FLOW_VARIANT=eco1

$(ECO_RESULTS)/6_final.odb: $(BASE_FINAL_DB) $(DIGESTS)/eco1
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS) $(ECO_DIR)
	REEF_ECO_BASE_DB=$(BASE_FINAL_DB) REEF_ECO_DB=$(ECO_RESULTS)/6_1_fill.odb REEF_ECO_LAYERS=M2-M5 \
	    $(ECO_LAYOUT_MAKE) run RUN_SCRIPT=$(abspath eco/eco1_revision.tcl) RUN_LOG_NAME_STEM=6_eco1 \
	    > $(ECO_DIR)/eco1.log 2>&1 || { tail -30 $(ECO_DIR)/eco1.log; exit 1; }
	grep "^ECO 1:" $(ECO_DIR)/eco1.log
	test -e $(ECO_RESULTS)/6_1_fill.odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_LAYOUT_MAKE) do-6_report do-gds > $(ECO_DIR)/eco1_final.log 2>&1 || { tail -30 $(ECO_DIR)/eco1_final.log; exit 1; }

eco-synth: $(ECO_SYNTH_NETLIST)
eco-layout: $(ECO_RESULTS)/6_final.odb
eco-netlist: $(FINAL_NETLIST)

# Paths through the changed cells, on the ECO's own parasitics at each corner.
ECO_PATHS = REEF_DB=$(FINAL_DB) REEF_SDC=flow/reef_hdrm_func.sdc $(LAYOUT_TOOL) -exit scripts/eco_paths.tcl

eco-paths: $(FINAL_DB) $(FINAL_SPEF_SS) $(FINAL_SPEF_FF)
	REEF_LIBS="$(SLOW_LIBS) $(SRAM_LIBS)" REEF_SPEF=$(FINAL_SPEF_SS) REEF_CORNER=SS $(ECO_PATHS) > $(FINAL_DIR)/eco_paths_ss.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/eco_paths_ss.log; exit 1; }
	REEF_LIBS="$(FAST_LIBS) $(SRAM_LIBS)" REEF_SPEF=$(FINAL_SPEF_FF) REEF_CORNER=FF $(ECO_PATHS) > $(FINAL_DIR)/eco_paths_ff.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/eco_paths_ff.log; exit 1; }
	grep -h "^eco paths: worst" $(FINAL_DIR)/eco_paths_ss.log $(FINAL_DIR)/eco_paths_ff.log
