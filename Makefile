TOP := reef_hdrm
BUILD ?= build

# SPEED GRADES
# GRADE selects the grade: unset for the 1.06 GHz grade (clk at 943 ps), fast
# for the 1.2 GHz grade (833 ps) in the same outline, pins and supply feeds
# (doc/spec.rst, Speed grades). Each grade builds in a folder of its own and
# is signed off by a configuration of its own. What the fast grade sets
# differently stands in flow/grade_fast.mk, which the flow's configuration
# reads too. With GRADE unset nothing of the 1.06 GHz grade changes.
GRADE ?=
ifeq ($(GRADE),)
GRADE_NAME := $(TOP)
CLK_PERIOD_PS := 943
VT_FLAVORS := RVT LVT
else ifeq ($(GRADE),fast)
GRADE_NAME := $(TOP)_fast
include flow/grade_fast.mk
else
$(error GRADE is unset for the 1.06 GHz grade or fast for the 1.2 GHz grade, not '$(GRADE)')
endif
export REEF_GRADE := $(GRADE)
export REEF_CLK_PERIOD_PS := $(CLK_PERIOD_PS)

SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
SIGNOFF_NAME := $(GRADE_NAME)-layout
FLOW_BUILD ?= $(BUILD)/$(GRADE_NAME)
# The layout repeats exactly only at the same thread count, and the signed
# layout was built with 8.
THREADS ?= 8
PYTHON ?= python3

RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# LIBRARIES
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,$(VT_FLAVORS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
FAST_LIBS := $(foreach vt,$(VT_FLAVORS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x256.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef

# Flops without a scan twin, the scan cells and clock gates (placed by hand)
# and the platform's weak sizes stay out of synthesis. Layout may size the
# scan cells once they are in.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# RESULTS
SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SOURCES = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))
LAYOUT_WORK := $(abspath $(FLOW_BUILD))/layout
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/$(TOP)/base
LAYOUT_LOGS := $(LAYOUT_WORK)/logs/asap7/$(TOP)/base
PLACE_DIR := $(FLOW_BUILD)/place
GLOBAL_PLACED := $(LAYOUT_RESULTS)/3_3_place_gp.odb
DETAIL_PLACED := $(LAYOUT_RESULTS)/3_place.odb
CLOCK_TREE := $(LAYOUT_RESULTS)/4_cts.odb
GLOBAL_ROUTED := $(LAYOUT_RESULTS)/5_1_grt.odb
DETAIL_ROUTED := $(LAYOUT_RESULTS)/5_2_route.odb
FINAL_DB := $(LAYOUT_RESULTS)/6_final.odb
FINAL_DIR := $(FLOW_BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v
FINAL_SPEF_SS := $(FINAL_DIR)/$(TOP)_ss.spef
FINAL_SPEF_FF := $(FINAL_DIR)/$(TOP)_ff.spef
FINAL_SPEF := $(FINAL_SPEF_SS)
FINAL_SDC := $(FINAL_DIR)/$(TOP).sdc
FINAL_VIEW_SDC := $(FINAL_DIR)/$(TOP)_view.sdc
FINAL_SHIFT_SDC := $(FINAL_DIR)/$(TOP)_shift.sdc
FINAL_SCAN_CHAINS := $(FINAL_DIR)/$(TOP)_scan_chains.txt
FINAL_LEF := $(FINAL_DIR)/$(TOP).lef
FINAL_LIBS := $(FINAL_DIR)/$(TOP)_ss.lib $(FINAL_DIR)/$(TOP)_ff.lib
# Max RC goes with SS and min RC with FF. The platform's rules hold a single
# model, so both corners extract model 0 and their SPEF files are alike.
FINAL_RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
FINAL_RC_MODEL_MAX := 0
FINAL_RC_MODEL_MIN := 0
SIGNOFF_JOBS ?= 4
SCAN_CHAINS := $(shell sed -n "s/^export REEF_SCAN_CHAINS *= *//p" flow/config.mk)
# --record for the run that stands as the reference, --release for the bars of a release.
SIGNOFF_FLAGS ?=
PLACED_DEF := $(PLACE_DIR)/$(TOP).def
# CI judges the placement check and the goals on the detailed placement: its
# DEF stands where a final DEF would, in a build folder of its own. The layout
# targets (signoff/targets_layout.toml) need routes and parasitics, so CI reads
# signoff/targets_placement.toml in their place and judges the goals of the
# locked limits only.
CI_SIGNOFF_BUILD := $(FLOW_BUILD)/ci
CI_DEF := $(CI_SIGNOFF_BUILD)/final/$(TOP).def
FLOORPLAN_DEF := $(PLACE_DIR)/$(TOP)_floorplan.def
PLACED_NETLIST := $(PLACE_DIR)/$(TOP).v
EQUIVALENCE_DIR := $(FLOW_BUILD)/equivalence
CHECK_SDC_DIR ?= flow
# Hooks of the stages after placement restart the flow only from their own stage.
ROUTE_SCRIPTS := flow/pre_cts.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/global_route.tcl flow/detail_route.tcl flow/eco.tcl flow/power_recover.tcl flow/post_route.tcl flow/write_views.tcl \
    flow/write_final.tcl flow/picture.tcl flow/write_mode_sdc.tcl flow/write_scan_chains.tcl
FLOW_SOURCES := flow/config.mk $(wildcard flow/grade_*.mk) flow/reef_hdrm.pins flow/reef_hdrm_func.sdc \
    $(filter-out $(ROUTE_SCRIPTS),$(wildcard flow/*.tcl))

# STAGE INPUTS BY CONTENT
# A stage of the flow depends on a digest of the committed files that it
# reads. The digest is rewritten only when one of those files changes in
# content, so a checkout or a touched file that is unchanged redoes nothing.
# Results of earlier stages are made here and follow by date.
DIGESTS := $(FLOW_BUILD)/digests
define write_digest
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

.PHONY: FORCE
FORCE:

# The grade's settings that reach synthesis and layout through make.
$(DIGESTS)/grade.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' "grade $(GRADE_NAME)" "clk period $(CLK_PERIOD_PS) ps" "flavors $(VT_FLAVORS)" \
	    "synthesis dont use $(SYNTH_DONT_USE)" "synthesis effort $(SYNTH_EFFORT)" "layout dont use $(FLOW_DONT_USE)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
$(DIGESTS)/synth: $(RTL_FILES) flow/reef_hdrm_func.sdc tools/synth.tcl $(DIGESTS)/grade.txt FORCE
	$(write_digest)
$(DIGESTS)/place: $(FLOW_SOURCES) $(DIGESTS)/grade.txt FORCE
	$(write_digest)
$(DIGESTS)/write_placed: flow/write_placed.tcl FORCE
	$(write_digest)
$(DIGESTS)/clock_tree: flow/pre_cts.tcl flow/post_cts.tcl flow/scan_restitch.tcl FORCE
	$(write_digest)
$(DIGESTS)/global_route: flow/global_route.tcl FORCE
	$(write_digest)
$(DIGESTS)/detail_route: flow/detail_route.tcl flow/eco.tcl flow/power_recover.tcl flow/post_route.tcl FORCE
	$(write_digest)
$(DIGESTS)/write_final: flow/write_final.tcl FORCE
	$(write_digest)
$(DIGESTS)/write_views: flow/write_views.tcl FORCE
	$(write_digest)
$(DIGESTS)/view_sdc: flow/reef_hdrm_func.sdc FORCE
	$(write_digest)
$(DIGESTS)/shift_sdc: flow/write_mode_sdc.tcl flow/reef_hdrm_shift.sdc FORCE
	$(write_digest)
$(DIGESTS)/scan_chains: flow/write_scan_chains.tcl flow/scan_flops.tcl FORCE
	$(write_digest)
include tools/tools.mk
include tools/checks.mk
include model/model.mk

.PHONY: spares-test synth place-global placed check-placed check-floorplan early equivalence \
        timing-placed congestion picture clock-tree global-route route final views layout-picture \
        clock-report signoff signoff-grade drop-in drop-in-test grade-design ci-fast ci-flow ci-signoff ci-model ci clean-flow release-1.0 hold-buffers

synth: $(SYNTH_NETLIST)
place-global: $(GLOBAL_PLACED)
placed: $(PLACED_DEF) $(PLACED_NETLIST)
timing-placed: $(PLACE_DIR)/timing_func.log
congestion: $(PLACE_DIR)/congestion.rpt
clock-tree: $(CLOCK_TREE)
global-route: $(GLOBAL_ROUTED)
route: $(DETAIL_ROUTED)
final: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_SPEF) $(FINAL_SDC)
views: final $(FINAL_LEF) $(FINAL_LIBS) $(FINAL_SHIFT_SDC) $(FINAL_SCAN_CHAINS)
layout-picture: $(FINAL_DIR)/layout.png

# PICTURE
# Drawn by the open layout viewer from the placed DEF.
picture: $(PLACE_DIR)/placement.png

$(PLACE_DIR)/placement.png: $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen REEF_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" REEF_DEF=$(PLACED_DEF) \
	    REEF_IMAGE=$@ openroad -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }

# The routed picture is a plan of the final DEF: macros, registers coloured
# by unit, other cells in grey, M9 straps as lines and signal pins in red.
# Signal wires are left out, because at this scale they hide the rest.
PICTURE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))

$(FINAL_DIR)/layout.png: $(FINAL_DEF) scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen $(PICTURE_PYTHON) scripts/layout_picture.py --def $(FINAL_DEF) \
	    --lef $(CELL_LEFS) $(SRAM_LEFS) --out $@

# CHECKS
# The spare cells are also held FIXED in a final DEF, where one is given.
FLOORPLAN_FINAL_DEF ?=

check-floorplan: $(PLACED_DEF) $(FLOORPLAN_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --start-def $(FLOORPLAN_DEF) --config flow/config.mk \
	    --pins flow/reef_hdrm.pins --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) \
	    $(if $(FLOORPLAN_FINAL_DEF),--final-def $(FLOORPLAN_FINAL_DEF))

# SPARE CELLS
# The floorplan check is seen to fail on two copies of the placed DEF, with
# one spare input moved onto clk and one onto a scan link.
SPARES_TEST_DIR := $(FLOW_BUILD)/spares_test

spares-test: $(PLACED_DEF) $(FLOORPLAN_DEF) scripts/check_floorplan.py tests/spares/plant_spare.py tests/spares/spares_test.py
	$(PYTHON) tests/spares/spares_test.py --def $(PLACED_DEF) --out $(SPARES_TEST_DIR) -- --start-def $(FLOORPLAN_DEF) \
	    --config flow/config.mk --pins flow/reef_hdrm.pins --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

ci-flow: check-placed check-floorplan spares-test early equivalence reset-release

ci-signoff: $(CI_DEF)
	signoff run $(SIGNOFF_CONFIG) -D build=$(CI_SIGNOFF_BUILD) -D targets=placement --only lock,design,bench,mutants,coverage,placement,goals

# The model tests run one by one, so that a miss listed in signoff/pending
# is reported without stopping the others.
ci-model: $(addprefix $(MODEL_BUILD)/test_,$(MODEL_TESTS))
	$(MODEL_BUILD)/test_highlight
	$(MODEL_BUILD)/test_ghosts
	$(MODEL_BUILD)/test_row_filter
	$(MODEL_BUILD)/test_stripe_grid
	$(PYTHON) scripts/run_listed.py model-stripe -- $(MODEL_BUILD)/test_stripe

# THE FAST GRADE IN CI
# Its design description and configuration must be those that
# scripts/grade_design.py derives from design.json and flow/grade_fast.mk; the
# grade is then synthesized, placed and judged by sign-off's early run, and the
# drop-in check's own test runs on its fixture.
FAST_PERIOD_NS := $(shell sed -n 's/^CLK_PERIOD_PS := *\([0-9]*\).*/\1/p' flow/grade_fast.mk | awk '{ printf "%g", $$1 / 1000 }')

grade-design: design.json design_fast.json signoff/$(TOP)_fast.toml flow/grade_fast.mk scripts/grade_design.py
	test -n "$(FAST_PERIOD_NS)"
	$(PYTHON) scripts/grade_design.py --period-ns $(FAST_PERIOD_NS) design.json --check design_fast.json \
	    --config signoff/$(TOP)_fast.toml

ci-fast: grade-design drop-in-test
	$(MAKE) --no-print-directory GRADE=fast early

ci: ci-model ci-flow ci-signoff ci-fast

# SIGN-OFF
# Every stage is rebuilt from the RTL. The sign-off command judges the result,
# and the project's own checks then run on the routed netlist. A failure of
# any of them fails the target, after all have run.
SIGNOFF_FAILED = $(FINAL_DIR)/signoff.failed
OWN_CHECK = $(MAKE) --no-print-directory FLOW_BUILD=$(FLOW_BUILD) SCAN_NETLIST=$(abspath $(FINAL_NETLIST)) \
    XPROP_NETLIST=$(abspath $(FINAL_NETLIST))

# RELEASE 1.0
# The previous release, built from its own commit in a folder of its own with
# the settings of that commit, for the comparisons of release 1.1. Its layout
# repeats exactly, so its netlist is that of release 1.0.
RELEASE_1_0 := 2789a80
RELEASE_1_0_DIR := $(BUILD)/release_1_0
RELEASE_1_0_NETLIST := $(RELEASE_1_0_DIR)/build/$(TOP)/final/$(TOP).v

$(RELEASE_1_0_NETLIST):
	rm -rf $(RELEASE_1_0_DIR)
	mkdir -p $(RELEASE_1_0_DIR)/src
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_DIR)/src
	$(MAKE) --no-print-directory -C $(RELEASE_1_0_DIR)/src BUILD=$(abspath $(RELEASE_1_0_DIR)/build) \
	    FLOW_BUILD=$(abspath $(RELEASE_1_0_DIR)/build)/$(TOP) final

release-1.0: $(RELEASE_1_0_NETLIST)

# HOLD BUFFERS
# Hold buffers of release 1.0 and of this layout by what they drive; those on
# scan links are held to half of release 1.0's.
hold-buffers: $(RELEASE_1_0_NETLIST) $(FINAL_NETLIST) scripts/hold_buffers.py
	$(PYTHON) scripts/hold_buffers.py --before $(RELEASE_1_0_NETLIST) --after $(FINAL_NETLIST)

# make signoff signs off both grades, one after the other, and compares
# their LEFs; make signoff-grade signs off the grade that GRADE selects.
SIGNOFF_BOTH_FAILED = $(BUILD)/signoff.failed

signoff:
	rm -f $(SIGNOFF_BOTH_FAILED)
	$(MAKE) --no-print-directory GRADE= signoff-grade || touch $(SIGNOFF_BOTH_FAILED)
	$(MAKE) --no-print-directory GRADE=fast signoff-grade || touch $(SIGNOFF_BOTH_FAILED)
	$(MAKE) --no-print-directory drop-in || touch $(SIGNOFF_BOTH_FAILED)
	test ! -e $(SIGNOFF_BOTH_FAILED)

signoff-grade: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) views
	rm -f $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_CONFIG) -D build=$(FLOW_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || touch $(SIGNOFF_FAILED)
	$(OWN_CHECK) scan-shift || touch $(SIGNOFF_FAILED)
	$(OWN_CHECK) reset-xprop || touch $(SIGNOFF_FAILED)
	$(OWN_CHECK) clock-report || touch $(SIGNOFF_FAILED)
	$(OWN_CHECK) FLOORPLAN_FINAL_DEF=$(FINAL_DEF) check-floorplan || touch $(SIGNOFF_FAILED)
	$(PYTHON) scripts/check_slvt.py $(FINAL_NETLIST) || touch $(SIGNOFF_FAILED)
	$(OWN_CHECK) hold-buffers || touch $(SIGNOFF_FAILED)
	test ! -e $(SIGNOFF_FAILED)

# DROP-IN
# The fast grade's LEF against the 1.06 GHz grade's: size, pin names, layers
# and shapes, obstruction layers, and the supply feeds of both sign-off
# configurations. The check is then seen to fail on a copy of the fast LEF
# with one pin moved by 0.864 um (four M5 tracks).
DROP_IN_REFERENCE := $(BUILD)/$(TOP)/final/$(TOP).lef
DROP_IN_GRADE := $(BUILD)/$(TOP)_fast/final/$(TOP).lef
DROP_IN_DIR := $(BUILD)/drop_in

drop-in:
	test -e $(DROP_IN_REFERENCE) || $(MAKE) --no-print-directory GRADE= views
	test -e $(DROP_IN_GRADE) || $(MAKE) --no-print-directory GRADE=fast views
	$(PYTHON) scripts/compare_lef.py $(DROP_IN_REFERENCE) $(DROP_IN_GRADE) \
	    --config signoff/$(TOP).toml signoff/$(TOP)_fast.toml
	mkdir -p $(DROP_IN_DIR)
	$(PYTHON) tests/drop_in/move_pin.py $(DROP_IN_GRADE) 'in_data[0]' 0.864 > $(DROP_IN_DIR)/moved_pin.lef
	! $(PYTHON) scripts/compare_lef.py $(DROP_IN_REFERENCE) $(DROP_IN_DIR)/moved_pin.lef > $(DROP_IN_DIR)/moved_pin.log
	grep "^FAIL drop-in" $(DROP_IN_DIR)/moved_pin.log

# The check's own test on a small fixture, for CI: equal files pass, a moved
# pin fails.
drop-in-test: scripts/compare_lef.py tests/drop_in/block.lef tests/drop_in/move_pin.py
	mkdir -p $(DROP_IN_DIR)
	$(PYTHON) scripts/compare_lef.py tests/drop_in/block.lef tests/drop_in/block.lef
	$(PYTHON) tests/drop_in/move_pin.py tests/drop_in/block.lef 'data[0]' 0.864 > $(DROP_IN_DIR)/fixture_moved.lef
	! $(PYTHON) scripts/compare_lef.py tests/drop_in/block.lef $(DROP_IN_DIR)/fixture_moved.lef > $(DROP_IN_DIR)/fixture_moved.log
	grep "^FAIL drop-in" $(DROP_IN_DIR)/fixture_moved.log

clean-flow:
	rm -rf $(FLOW_BUILD)
