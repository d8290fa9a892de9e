# Seaway-PIMC implementation flow, one checkpoint a stage for each level

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# K overrides the RTL's pimc_config::THRESHOLDS, for the trial sweep only
K ?=
THREADS ?= 8
# RECORD=1: make signoff renews runs/signoff.csv from its sign-off runs
RECORD ?= 0
BUILD_ROOT ?= build
RTL_DIR ?= rtl
RTL_FILES ?= $(wildcard $(RTL_DIR)/*.sv)

# Kit
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export CELL_LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export CELL_LIB_TYPICAL := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export CELL_LIB_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export THREADS
export FLOW_DIR := flow

SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
# The SRAM views come from the kit itself: the flow platform's copy of the
# 256x64 Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF.
KIT_LEFS := $(TECH_LEF) $(CELL_LEF)
SRAM_LEFS := $(foreach m,$(SRAMS),$(SRAM_KIT)/lef/$(m).lef)
SRAM_LIBS_SLOW := $(foreach m,$(SRAMS),$(SRAM_KIT)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_LIBS_TYPICAL := $(foreach m,$(SRAMS),$(SRAM_KIT)/lib/$(m)_typ_1p20V_25C.lib)
SRAM_LIBS_FAST := $(foreach m,$(SRAMS),$(SRAM_KIT)/lib/$(m)_fast_1p32V_m55C.lib)

# Branch partition
BRANCH := $(BUILD_ROOT)/pimc_branch
BRANCH_VIEWS := $(BRANCH)/views
pimc_branch_PARAMETERS := $(if $(K),K=$(K))
TOP_ONLY_RTL := $(addprefix $(RTL_DIR)/,lane_deskew.sv axi_regs.sv io_staging.sv lms_updater.sv pimc_top.sv)
pimc_branch_RTL_FILES := $(filter-out $(TOP_ONLY_RTL),$(RTL_FILES))
pimc_branch_BLACKBOX_LIBS :=
pimc_branch_MACRO_LEFS := $(SRAM_LEFS)
pimc_branch_MACRO_LIBS_SLOW := $(SRAM_LIBS_SLOW)
pimc_branch_MACRO_LIBS_TYPICAL := $(SRAM_LIBS_TYPICAL)
pimc_branch_MACRO_LIBS_FAST := $(SRAM_LIBS_FAST)
pimc_branch_CLOCK_PERIOD_PS := 7234
pimc_branch_SYNTH_BOOTH := 1
# Synthesis puts a clock gate in place of an enable's mux only where the
# gate serves eight flip-flops or more, as many as one leaf buffer drives
CLOCK_GATE_MIN_FLOPS := 8

# Top, with the placed branch as a hard macro
TOP := $(BUILD_ROOT)/pimc_top
TOP_VIEWS := $(TOP)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/pimc_top.lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/pimc_top_$(corner).lib) $(TOP_VIEWS)/pimc_top.v
pimc_top_PARAMETERS :=
pimc_top_RTL_FILES := $(filter-out $(RTL_DIR)/pimc_branch.sv,$(RTL_FILES))
pimc_top_BLACKBOX_LIBS := $(BRANCH_VIEWS)/pimc_branch_slow.lib
pimc_top_MACRO_LEFS := $(BRANCH_VIEWS)/pimc_branch.lef
pimc_top_MACRO_LIBS_SLOW := $(BRANCH_VIEWS)/pimc_branch_slow.lib
pimc_top_MACRO_LIBS_TYPICAL := $(BRANCH_VIEWS)/pimc_branch_typical.lib
pimc_top_MACRO_LIBS_FAST := $(BRANCH_VIEWS)/pimc_branch_fast.lib
pimc_top_MACROS := $(pimc_top_MACRO_LEFS) $(pimc_top_MACRO_LIBS_SLOW) $(pimc_top_MACRO_LIBS_FAST)
pimc_top_CLOCK_PERIOD_PS := 7234
# Yosys's Booth multipliers made the LMS updater's 17 x 6 rows 5.1 ns deep
# in the synthesized netlist with no wires, against 2.3 ns without, for the
# same area; the branch keeps them, as signed off.
pimc_top_SYNTH_BOOTH := 0

# Environment of every tool run for level $(1)
level_env = DESIGN=$(1) \
  OUT_DIR=$(BUILD_ROOT)/$(1) \
  REPORT_DIR=$(BUILD_ROOT)/$(1)/reports \
  PARAMETERS="$($(1)_PARAMETERS)" \
  MACRO_LEFS="$($(1)_MACRO_LEFS)" \
  MACRO_LIBS_SLOW="$($(1)_MACRO_LIBS_SLOW)" \
  MACRO_LIBS_TYPICAL="$($(1)_MACRO_LIBS_TYPICAL)" \
  MACRO_LIBS_FAST="$($(1)_MACRO_LIBS_FAST)" \
  CLOCK_PERIOD_PS=$($(1)_CLOCK_PERIOD_PS) \
  SYNTH_BOOTH=$($(1)_SYNTH_BOOTH) \
  SDC_FUNC=constraints/$(1).func.sdc \
  SDC_SHIFT=constraints/$(1).shift.sdc

# Every OpenROAD stage reads these
STAGE_INPUTS = $(FLOW_DIR)/open.tcl $(FLOW_DIR)/%.settings.tcl constraints/%.func.sdc

# One OpenROAD stage: reads the previous checkpoint, writes its own
define openroad_stage
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "$(1): $< -> $@"
	@$(call level_env,$*) $(2) IN_DB=$< OUT_DB=$@ \
	  openroad -no_init -exit -threads $(THREADS) $(FLOW_DIR)/$(1).tcl 2>&1 | tee $(@D)/logs/$(notdir $(basename $@)).log
endef

.PHONY: all handoff branch branch-route top top-route signoff ci images routed-images synth-sweep $(foreach k,$(SWEEP_K),sweep-k$(k)) ci-flow check-floorplan check-floorplan-top early-branch early-top clean-branch clean-top

all: branch top

BRANCH_LIBS := $(foreach corner,slow typical fast,$(BRANCH_VIEWS)/pimc_branch_$(corner).lib)
branch: $(BRANCH)/reports/summary.txt $(BRANCH)/final.gds $(BRANCH_VIEWS)/pimc_branch.lef $(BRANCH_LIBS) $(BRANCH_VIEWS)/pimc_branch.v
top: $(TOP)/reports/summary.txt $(TOP)/final.gds $(TOP_VIEW_FILES)

# Synthesis
# Hardened blocks are black boxes by their Liberty view.
.SECONDEXPANSION:
$(BUILD_ROOT)/%/1_synth.v: $$($$*_RTL_FILES) $$($$*_BLACKBOX_LIBS) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "synth: $@"
	@$(call level_env,$*) RTL_FILES="$($*_RTL_FILES)" SRAM_LIBS="$(SRAM_LIBS_SLOW)" \
	  BLACKBOX_LIBS="$($*_BLACKBOX_LIBS)" CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS) \
	  yosys -c $(FLOW_DIR)/synth.tcl 2>&1 | tee $(@D)/logs/1_synth.log > /dev/null
	tclsh $(FLOW_DIR)/synth_summary.tcl $(@D)/synth_stat.json $(CELL_LIB_SLOW) | tee $(@D)/reports/synth_summary.txt

# Floorplan: outline, macros, pins and tracks
$(BUILD_ROOT)/%/2_floorplan.odb: $(BUILD_ROOT)/%/1_synth.v $(FLOW_DIR)/%.floorplan.tcl $(STAGE_INPUTS)
	$(call openroad_stage,$*.floorplan)

# Scan flip-flops, ahead of the grid
$(BUILD_ROOT)/%/3_scan_replace.odb: $(BUILD_ROOT)/%/2_floorplan.odb $(FLOW_DIR)/scan_replace.tcl $(STAGE_INPUTS)
	$(call openroad_stage,scan_replace)

# Power grid
$(BUILD_ROOT)/%/4_pdn.odb: $(BUILD_ROOT)/%/3_scan_replace.odb $(FLOW_DIR)/%.pdn.tcl $(STAGE_INPUTS)
	$(call openroad_stage,$*.pdn)

# Global placement
$(BUILD_ROOT)/%/5_global_place.odb: $(BUILD_ROOT)/%/4_pdn.odb $(FLOW_DIR)/global_place.tcl $(STAGE_INPUTS)
	$(call openroad_stage,global_place)

# Scan chains by location
$(BUILD_ROOT)/%/6_scan_stitch.odb: $(BUILD_ROOT)/%/5_global_place.odb $(FLOW_DIR)/scan_stitch.tcl $(STAGE_INPUTS)
	$(call openroad_stage,scan_stitch)

# Electrical repair and timing-driven placement
$(BUILD_ROOT)/%/7_resize.odb: $(BUILD_ROOT)/%/6_scan_stitch.odb $(FLOW_DIR)/resize.tcl $(STAGE_INPUTS)
	$(call openroad_stage,resize)

# Detailed placement
$(BUILD_ROOT)/%/8_detail_place.odb: $(BUILD_ROOT)/%/7_resize.odb $(FLOW_DIR)/detail_place.tcl $(STAGE_INPUTS)
	$(call openroad_stage,detail_place)

# Reports after placement
$(BUILD_ROOT)/%/reports/summary.txt: $(BUILD_ROOT)/%/8_detail_place.odb $(FLOW_DIR)/report.tcl $(STAGE_INPUTS)
	@echo "report: $<"
	@$(call level_env,$*) IN_DB=$< \
	  openroad -no_init -exit -threads $(THREADS) $(FLOW_DIR)/report.tcl 2>&1 | tee $(BUILD_ROOT)/$*/logs/report.log

# Clock trees, then timing repair on the propagated clocks
$(BUILD_ROOT)/%/9_cts.odb: $(BUILD_ROOT)/%/8_detail_place.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/stage_report.tcl $(STAGE_INPUTS)
	$(call openroad_stage,cts)

# Global routing and antenna repair
$(BUILD_ROOT)/%/10_global_route.odb: $(BUILD_ROOT)/%/9_cts.odb $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/antennas.tcl $(FLOW_DIR)/stage_report.tcl $(STAGE_INPUTS)
	$(call openroad_stage,global_route)

# Detailed routing and fill, with the routed DEF and netlist beside the database
$(BUILD_ROOT)/%/11_detail_route.odb: $(BUILD_ROOT)/%/10_global_route.odb $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/antennas.tcl $(STAGE_INPUTS)
	$(call openroad_stage,detail_route)

branch-route: $(BRANCH)/11_detail_route.odb

# ECO on the routed database: the last setup and hold misses, repaired on
# parasitics extracted at each corner, inside an incremental route. It
# writes the final database with its DEF and netlist.
$(BUILD_ROOT)/%/final.odb: $$($$*_ECO_INPUT) constraints/%.shift.sdc $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/antennas.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/stage_report.tcl $(STAGE_INPUTS)
	$(call openroad_stage,eco,$($*_FINAL_ECO))

# At the top, a functional pass comes first, and a pass on the shift
# constraints then repairs hold alone: the tester's zero budget at the lane
# pins binds against the branch views' functional hold arcs there. Its margin
# covers what the sign-off's extraction reads worse at the fast corner
# (0.05 ns on the first pass) and the last functional pass after it, which
# repairs what the shift pass's 800 rerouted nets cost: on the run that
# ended with the shift pass, setup went from -0.042 to -0.116 ns and one hold
# buffer drove 306 fF. When the functional pass came last alone, with 818
# nets of its own, it had left the lane pins 0.2 ns short in shift mode. With
# branch views that carry the branch's on-chip variation, a margin of 0.1 ns
# left two lane pins 0.135 ns short in shift mode at sign-off, after the last
# functional pass had resized a hold buffer there to an sg13g2_buf_16. A
# margin of 0.3 ns in its place put delay cells on functional nets, and the
# functional pass after it started from -1.986 ns at 405de77 (-0.086 ns with
# 0.1 from the same first pass). So the shift pass keeps 0.1 ns, two
# functional passes follow it, and a last shift pass at 0.05 ns mends what
# they cost in shift mode. In a trial with one functional pass there, the
# pass read +0.128 ns on its estimate and left one path 0.008 ns short.
pimc_branch_ECO_INPUT = $(BRANCH)/11_detail_route.odb
pimc_top_ECO_INPUT = $(TOP)/15_eco.odb
pimc_top_FINAL_ECO = ECO_MODE=shift ECO_HOLD_MARGIN=0.05
ECO_DEPENDENCIES = $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/antennas.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/stage_report.tcl $(STAGE_INPUTS)
$(BUILD_ROOT)/%/12_eco.odb: $(BUILD_ROOT)/%/11_detail_route.odb $(ECO_DEPENDENCIES)
	$(call openroad_stage,eco)
$(BUILD_ROOT)/%/13_shift_hold.odb: $(BUILD_ROOT)/%/12_eco.odb $(ECO_DEPENDENCIES) constraints/%.shift.sdc
	$(call openroad_stage,eco,ECO_MODE=shift ECO_HOLD_MARGIN=0.1)
$(BUILD_ROOT)/%/14_eco.odb: $(BUILD_ROOT)/%/13_shift_hold.odb $(ECO_DEPENDENCIES)
	$(call openroad_stage,eco)
$(BUILD_ROOT)/%/15_eco.odb: $(BUILD_ROOT)/%/14_eco.odb $(ECO_DEPENDENCIES)
	$(call openroad_stage,eco)

branch-route: $(BRANCH)/final.odb
top-route: $(TOP)/final.odb

# GDS from the final DEF, each cell drawn from its own library
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(foreach m,$(SRAMS),$(SRAM_KIT)/gds/$(m).gds)
stream_gds = klayout -zz -r $(FLOW_DIR)/gds.py -rd def=$(basename $<).def -rd top=$(1) -rd out=$@ \
  -rd tech=$(PLATFORM)/sg13g2.lyt -rd map=$(PLATFORM)/sg13g2.map -rd lefs="$(2)" -rd gds_files="$(3)" \
  2>&1 | grep -v "^Warning: No mapping for layer" | tee $(@D)/logs/gds.log

$(BRANCH)/final.gds: $(BRANCH)/final.odb $(FLOW_DIR)/gds.py
	$(call stream_gds,pimc_branch,$(KIT_LEFS) $(SRAM_LEFS),$(CELL_GDS) $(SRAM_GDS))

$(TOP)/final.gds: $(TOP)/final.odb $(BRANCH)/final.gds $(BRANCH_VIEWS)/pimc_branch.lef $(FLOW_DIR)/gds.py
	$(call stream_gds,pimc_top,$(KIT_LEFS) $(BRANCH_VIEWS)/pimc_branch.lef,$(CELL_GDS) $(BRANCH)/final.gds)

# Branch views for the top, from the routed branch: abstract LEF, then one
# Liberty model and SPEF a corner, each in a session of its own, and the
# netlist. CI, which stops before routing, takes them from the placed branch.
BRANCH_VIEW_DB ?= $(BRANCH)/final.odb
BRANCH_VIEW_ROUTED ?= 1

$(BRANCH_VIEWS)/pimc_branch.lef: $(BRANCH_VIEW_DB) $(FLOW_DIR)/abstract.tcl
	@mkdir -p $(@D) $(BRANCH)/logs
	@echo "abstract: $< -> $@"
	@$(call level_env,pimc_branch) IN_DB=$< OUT_LEF=$@ \
	  openroad -no_init -exit -threads $(THREADS) $(FLOW_DIR)/abstract.tcl 2>&1 | tee $(BRANCH)/logs/abstract.log

$(BRANCH_VIEWS)/pimc_branch_%.lib: $(BRANCH_VIEW_DB) $(FLOW_DIR)/timing_model.tcl $(FLOW_DIR)/timing_model_arcs.tcl constraints/pimc_branch.func.sdc $(FLOW_DIR)/pimc_branch.settings.tcl
	@mkdir -p $(@D) $(BRANCH)/logs
	@echo "timing model, $* corner: $< -> $@"
	@$(call level_env,pimc_branch) IN_DB=$< OUT_LIB=$@ CORNER=$* ROUTED=$(BRANCH_VIEW_ROUTED) \
	  openroad -no_init -exit -threads $(THREADS) $(FLOW_DIR)/timing_model.tcl 2>&1 | tee $(BRANCH)/logs/timing_model_$*.log

$(BRANCH_VIEWS)/pimc_branch.v: $(BRANCH)/final.odb
	@mkdir -p $(@D)
	cp $(BRANCH)/final.v $@

# The top's own views, the same way, for the chip

$(TOP_VIEWS)/pimc_top.lef: $(TOP)/final.odb $(FLOW_DIR)/abstract.tcl
	@mkdir -p $(@D) $(TOP)/logs
	@echo "abstract: $< -> $@"
	@$(call level_env,pimc_top) IN_DB=$< OUT_LEF=$@ \
	  openroad -no_init -exit -threads $(THREADS) $(FLOW_DIR)/abstract.tcl 2>&1 | tee $(TOP)/logs/abstract.log

$(TOP_VIEWS)/pimc_top_%.lib: $(TOP)/final.odb $(FLOW_DIR)/timing_model.tcl $(FLOW_DIR)/timing_model_arcs.tcl constraints/pimc_top.func.sdc $(FLOW_DIR)/pimc_top.settings.tcl
	@mkdir -p $(@D) $(TOP)/logs
	@echo "timing model, $* corner: $< -> $@"
	@$(call level_env,pimc_top) IN_DB=$< OUT_LIB=$@ CORNER=$* ROUTED=1 \
	  openroad -no_init -exit -threads $(THREADS) $(FLOW_DIR)/timing_model.tcl 2>&1 | tee $(TOP)/logs/timing_model_$*.log

$(TOP_VIEWS)/pimc_top.v: $(TOP)/final.odb
	@mkdir -p $(@D)
	cp $(TOP)/final.v $@

# The top is placed with the branch's views
$(TOP)/2_floorplan.odb: $(pimc_top_MACROS)

# Trial synthesis of the branch at every accepted K (make -j4 synth-sweep)
SWEEP_K := 3 4 5 6
synth-sweep: $(foreach k,$(SWEEP_K),sweep-k$(k))
	grep -H . $(BRANCH)/sweep/k*/pimc_branch/reports/synth_summary.txt

sweep-k%:
	$(MAKE) --no-print-directory BUILD_ROOT=$(BRANCH)/sweep/k$* K=$* $(BRANCH)/sweep/k$*/pimc_branch/1_synth.v

# CI: the branch through global placement and scan stitching, whose stages
# stop on a constraint that matches nothing, an unconstrained endpoint or a
# supply pin off the grid, then the floorplan and scan check, and the early
# sign-off run of each level
ci:
	THREADS=$(THREADS) scripts/ci_steps.sh

ci-flow: check-floorplan

check-floorplan: $(BRANCH)/6_scan_stitch.odb scripts/check_floorplan.tcl
	LEVEL=pimc_branch DATABASE=$< \
	  openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl 2>&1 | tee $(BRANCH)/logs/check_floorplan.log

check-floorplan-top: $(TOP)/8_detail_place.odb scripts/check_floorplan.tcl
	LEVEL=pimc_top DATABASE=$< \
	  openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/logs/check_floorplan.log

# Constraints and taps by the sign-off command, on the placed branch and on
# the top's netlist
early-branch: $(BRANCH)/6_scan_stitch.odb
	signoff run signoff/pimc_branch.toml -j $(THREADS) --early $< --out $(BUILD_ROOT)/signoff/early_pimc_branch

early-top: $(TOP)/1_synth.v $(foreach corner,slow typical fast,$(BRANCH_VIEWS)/pimc_branch_$(corner).lib)
	signoff run signoff/pimc_top.toml -j $(THREADS) --early $< --out $(BUILD_ROOT)/signoff/early_pimc_top

clean-branch:
	rm -rf $(BRANCH)

clean-top:
	rm -rf $(TOP)

# Layout pictures of the placed levels for the documents, written by
# scripts/layout_image.py from a DEF of each checkpoint
images: doc/images/pimc_branch_placed.png doc/images/pimc_top_placed.png
routed-images: doc/images/pimc_branch_routed.png doc/images/pimc_top_routed.png doc/images/pimc_units.png

$(BUILD_ROOT)/%/placed.def: $(BUILD_ROOT)/%/8_detail_place.odb
	echo "read_db $<; write_def $@" | openroad -no_init -exit -threads $(THREADS) 2>&1 | tail -2

doc/images/pimc_branch_placed.png: $(BRANCH)/placed.def scripts/layout_image.py
	klayout -zz -r scripts/layout_image.py -rd def=$< -rd png=$@ -rd width=1400 \
	  -rd lyp=$(PLATFORM)/sg13g2.lyp -rd lefs="$(KIT_LEFS) $(SRAM_LEFS)"

doc/images/pimc_top_placed.png: $(TOP)/placed.def scripts/layout_image.py
	klayout -zz -r scripts/layout_image.py -rd def=$< -rd png=$@ -rd width=900 \
	  -rd lyp=$(PLATFORM)/sg13g2.lyp -rd lefs="$(KIT_LEFS) $(abspath $(BRANCH_VIEWS)/pimc_branch.lef)"

doc/images/pimc_branch_routed.png: $(BRANCH)/final.odb scripts/layout_image.py
	klayout -zz -r scripts/layout_image.py -rd def=$(BRANCH)/final.def -rd png=$@ -rd width=1400 \
	  -rd lyp=$(PLATFORM)/sg13g2.lyp -rd lefs="$(KIT_LEFS) $(SRAM_LEFS)"

doc/images/pimc_top_routed.png: $(TOP)/final.odb scripts/layout_image.py
	klayout -zz -r scripts/layout_image.py -rd def=$(TOP)/final.def -rd png=$@ -rd width=900 \
	  -rd lyp=$(PLATFORM)/sg13g2.lyp -rd lefs="$(KIT_LEFS) $(abspath $(BRANCH_VIEWS)/pimc_branch.lef)"

# Cells of both final layouts coloured by unit, the branches drawn into the top
doc/images/pimc_units.png: $(TOP)/final.odb $(BRANCH)/final.odb scripts/unit_image.py
	klayout -zz -r scripts/unit_image.py -rd top_def=$(TOP)/final.def -rd branch_def=$(BRANCH)/final.def \
	  -rd png=$@ -rd width=900

# Power of both levels on the sign-off's workload, by unit and kind of cell
POWER_REPORT_DIR ?= $(BUILD_ROOT)/reports
.PHONY: power-report
power-report:
	@mkdir -p $(POWER_REPORT_DIR)
	for level in pimc_branch pimc_top; do \
	  python3 scripts/power_breakdown.py $(BUILD_ROOT)/signoff/$$level $(BUILD_ROOT)/$$level $(POWER_REPORT_DIR)/power_$$level.rst || exit 1; \
	done

# Both levels to GDS, the sign-off command on each, then the project's own
# post-layout checks
# The script builds both levels itself, so that the branch's sign-off runs
# beside the top's build
signoff:
	THREADS=$(THREADS) RECORD=$(RECORD) MAKE="$(MAKE)" scripts/signoff_steps.sh

# Hand-off views of both levels, with their manifest, into build/handoff
handoff: branch top
	THREADS=$(THREADS) BUILD_ROOT=$(BUILD_ROOT) SRAM_LIBS_SLOW="$(SRAM_LIBS_SLOW)" \
	  SRAM_LIBS_TYPICAL="$(SRAM_LIBS_TYPICAL)" SRAM_LIBS_FAST="$(SRAM_LIBS_FAST)" scripts/handoff.sh
