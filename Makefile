# Sirente-FCU: synthesis and physical flow of the partition and the top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 4
LANES ?= 16
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BUILD := build
SDC_HELPER_DIR ?= /opt/signoff
ROOT := $(CURDIR)

include tools/tools.mk

.PHONY: FORCE
FORCE:

# Sources of each level, from designs/NAME.json when it exists
json_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2], ""); print(" ".join(value) if isinstance(value, list) else value)' designs/$(1).json $(2))
design_top = $(if $(wildcard designs/$(1).json),$(call json_field,$(1),top),$(1))
design_files = $(if $(wildcard designs/$(1).json),$(call json_field,$(1),files),$(wildcard rtl/common/*.sv) $(2))
design_includes = $(if $(wildcard designs/$(1).json),$(call json_field,$(1),inc),)

TOP_fcu_port := $(call design_top,fcu_port)
TOP_fcu_top := $(call design_top,fcu_top)
FILES_fcu_port ?= $(call design_files,fcu_port,$(wildcard rtl/port/*.sv))
FILES_fcu_top ?= $(call design_files,fcu_top,$(wildcard rtl/port/*.sv rtl/top/*.sv))
INCLUDES_fcu_port := $(call design_includes,fcu_port)
INCLUDES_fcu_top := $(call design_includes,fcu_top)

# Flow constraints: both modes at once, with test_mode and scan_en free
SDC_fcu_port := constraints/fcu_port_flow.sdc
SDC_fcu_top := constraints/fcu_top_flow.sdc

# Every stage reads the flow constraints again, with all the files they source
FLOW_CONSTRAINTS_fcu_port := $(sort $(wildcard constraints/fcu_port_*.sdc)) constraints/fcu_functional_ends.sdc
FLOW_CONSTRAINTS_fcu_top := $(sort $(wildcard constraints/fcu_top_*.sdc)) constraints/fcu_functional_ends.sdc

# Libraries of one corner (SS, TT or FF): three Vt, and the memories with timing
VT_TAGS := RVT LVT SLVT
MEMORY_MACROS := fakeregfile_128x64 fakeram7_64x256 fakeram_256x64
MEMORY_LIBS := $(foreach macro,$(MEMORY_MACROS),$(LIB_DIR)/$(macro).lib)
MEMORY_MODELS := $(foreach macro,$(MEMORY_MACROS),tb/macros/$(macro).sv)
corner_libs = $(foreach vt,$(VT_TAGS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(MEMORY_LIBS)
SYNTH_LIBS := $(call corner_libs,SS)
MEMORY_LEFS := $(foreach macro,$(MEMORY_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# DFFHQx4 and DFFLQx4 have no scan twin, so every flop must map to a QN flop
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
SYNTH_DONT_USE := $(filter-out ICG*,$(DONT_USE))

# A stage is redone when the content of its inputs or settings changes.
# $(call stamp_rule,STAMP,FILES,SETTINGS)
define stamp_rule
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

ORFS_RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
ORFS_REPORTS = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base

# $(call orfs,LEVEL,TARGETS,LOG)
define orfs
	@echo 'layout: $(1) $(2)'
	@env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(ROOT)/$(BUILD)/$(1)/orfs \
	  FLOW_DIR=$(ROOT)/flow FLOORPLAN_DIR=$(ROOT)/$(BUILD)/$(1)/floorplan FLOW_SDC=$(ROOT)/$(SDC_$(1)) \
	  SYNTH_NETLIST_FILES=$(ROOT)/$(BUILD)/$(1)/synth.v PORT_BUILD=$(ROOT)/$(BUILD)/fcu_port \
	  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS='$(DONT_USE)' \
	  $(2) > $(BUILD)/$(1)/$(3).log 2>&1 || { tail -40 $(BUILD)/$(1)/$(3).log | cut -c1-300; exit 1; }
endef

FLOW_SCRIPTS := flow/floorplan.py flow/floorplan_hook.tcl flow/scan_swap.tcl flow/feedthrough.tcl
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The top reads the partition's floorplan and its abstract
PORT_VIEWS := $(BUILD)/fcu_port/abstract
BLACKBOXES_fcu_top := fcu_port
FINAL_INPUTS_fcu_top := $(BUILD)/fcu_port/final.gds
FLOORPLAN_INPUTS_fcu_top := $(BUILD)/fcu_port/floorplan/floorplan.json $(foreach view,fcu_port.lef fcu_port_SS.lib fcu_port_FF.lib,$(PORT_VIEWS)/$(view))
# Placement, the tree and routing time the partitions by these views, so each
# of those stages is redone when the views change
VIEW_INPUTS_fcu_top := $(foreach view,fcu_port_SS.lib fcu_port_FF.lib,$(PORT_VIEWS)/$(view))
FLOORPLAN_ARGS_fcu_top := --port $(BUILD)/fcu_port/floorplan/floorplan.json
BLOCK_LEFS_fcu_top := $(PORT_VIEWS)/fcu_port.lef
SLOW_LIBS_fcu_port := $(SYNTH_LIBS)
SLOW_LIBS_fcu_top := $(SYNTH_LIBS) $(PORT_VIEWS)/fcu_port_SS.lib

# Stages of one level. The layout reads no parameters, so the copy of the
# netlist for the flow loses those that the top gives its partitions.
# $(1) level, $(2) short name
define level_rules

$(eval $(call stamp_rule,$(BUILD)/$(1)/.stamp/synth,$(FILES_$(1)) $(SDC_$(1)) tools/synth.tcl,$(TOP_$(1)) $(FILES_$(1)) $(INCLUDES_$(1)) $(BLACKBOXES_$(1)) $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(NUM_CORES)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/.stamp/synth
	$$(call synthesize,$(1),$(TOP_$(1)),$(FILES_$(1)),$(INCLUDES_$(1)),$(SDC_$(1)),$(BUILD)/$(1),$(BLACKBOXES_$(1)))

.PHONY: synth-$(2)
synth-$(2): $(BUILD)/$(1)/synth.v

$(eval $(call stamp_rule,$(BUILD)/$(1)/.stamp/floorplan,$(BUILD)/$(1)/synth.v $(SDC_$(1)) flow/$(1)/config.mk $(FLOW_SCRIPTS) $(wildcard flow/pdn_*.tcl flow/keepout_*.tcl) $(FLOORPLAN_INPUTS_$(1)),$(DONT_USE) $(NUM_CORES) $(LANES)))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/.stamp/floorplan
	python3 flow/floorplan.py --level $(1) --netlist $(BUILD)/$(1)/synth.v --lanes $(LANES) \
	  --lef $(MEMORY_LEFS) $(BLOCK_LEFS_$(1)) --lib $(SYNTH_LIBS) $(FLOORPLAN_ARGS_$(1)) --out $(BUILD)/$(1)/floorplan
	rm -rf $(BUILD)/$(1)/orfs
	mkdir -p $(call ORFS_RESULTS,$(1))
	sed -E 's/^( *)(fcu_port) #\([^)]*\)\) /\1\2 /' $(BUILD)/$(1)/synth.v > $(call ORFS_RESULTS,$(1))/1_2_yosys.v
	echo "source $(ROOT)/$(SDC_$(1))" > $(call ORFS_RESULTS,$(1))/1_2_yosys.sdc
	$$(call orfs,$(1),do-1_synth do-floorplan,floorplan)
	cp $(call ORFS_RESULTS,$(1))/2_floorplan.odb $$@

.PHONY: floorplan-$(2)
floorplan-$(2): $(BUILD)/$(1)/floorplan.odb

$(eval $(call stamp_rule,$(BUILD)/$(1)/.stamp/place,$(BUILD)/$(1)/floorplan.odb $(FLOW_CONSTRAINTS_$(1)) $(VIEW_INPUTS_$(1)) flow/$(1)/config.mk flow/scan_stitch.tcl $(wildcard flow/$(1)/*place*.tcl flow/$(1)/clock_*.tcl),$(DONT_USE) $(NUM_CORES)))

$(BUILD)/$(1)/placed.odb: $(BUILD)/$(1)/.stamp/place
	cp $(BUILD)/$(1)/floorplan.odb $(call ORFS_RESULTS,$(1))/2_floorplan.odb
	$$(call orfs,$(1),do-place,place)
	cp $(call ORFS_RESULTS,$(1))/3_place.odb $$@
	cp $(call ORFS_RESULTS,$(1))/3_place.sdc $(BUILD)/$(1)/placed.sdc

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/placed.odb
	DB_IN=$$< DEF_OUT=$$@ $(PNR_RUN) flow/export_def.tcl > $(BUILD)/$(1)/export_def.log 2>&1

# The placed stage is timed with the flow constraints read again, since the
# scan stitch inside placement makes pins that the stage's written SDC misses
$(BUILD)/$(1)/placed_timing.txt: $(BUILD)/$(1)/placed.odb flow/report_timing.tcl
	@echo 'timing: $(1) placed'
	@STAGE=placed SLOW_LIBS='$(SLOW_LIBS_$(1))' DB_IN=$$< SDC_IN=$(SDC_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) REPORT_OUT=$$@ \
	  $(PNR_RUN) flow/report_timing.tcl > $(BUILD)/$(1)/report_placed.log 2>&1

$(BUILD)/$(1)/%_timing.txt: $(BUILD)/$(1)/%.odb flow/report_timing.tcl flow/parasitics.tcl
	@echo 'timing: $(1) $$*'
	@STAGE=$$* SLOW_LIBS='$(SLOW_LIBS_$(1))' DB_IN=$$< SDC_IN=$(BUILD)/$(1)/$$*.sdc PLATFORM_DIR=$(PLATFORM_DIR) REPORT_OUT=$$@ \
	  NUM_CORES=$(NUM_CORES) EXTRA_LEFS='$(BLOCK_LEFS_$(1))' \
	  $(PNR_RUN) flow/report_timing.tcl > $(BUILD)/$(1)/report_$$*.log 2>&1

$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/placed.def flow/picture.tcl
	@echo 'picture: $$@'
	@DEF_IN=$$< IMAGE_OUT=$$@ LEFS='$(CELL_LEFS) $(MEMORY_LEFS) $(BLOCK_LEFS_$(1))' \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1

.PHONY: place-$(2)
place-$(2): $(BUILD)/$(1)/placed.def $(BUILD)/$(1)/placed_timing.txt $(BUILD)/$(1)/placed.png
	cat $(BUILD)/$(1)/placed_timing.txt

$(eval $(call stamp_rule,$(BUILD)/$(1)/.stamp/cts,$(BUILD)/$(1)/placed.odb $(FLOW_CONSTRAINTS_$(1)) $(VIEW_INPUTS_$(1)) flow/$(1)/config.mk flow/cts_before.tcl flow/cts_after.tcl $(wildcard flow/$(1)/cts_*.tcl),$(DONT_USE) $(NUM_CORES)))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/.stamp/cts
	cp $(BUILD)/$(1)/placed.odb $(call ORFS_RESULTS,$(1))/3_place.odb
	cp $(BUILD)/$(1)/placed.sdc $(call ORFS_RESULTS,$(1))/3_place.sdc
	$$(call orfs,$(1),do-cts,cts)
	cp $(call ORFS_RESULTS,$(1))/4_cts.odb $$@
	cp $(call ORFS_RESULTS,$(1))/4_cts.sdc $(BUILD)/$(1)/cts.sdc

.PHONY: cts-$(2)
cts-$(2): $(BUILD)/$(1)/cts_timing.txt
	cat $$<

$(eval $(call stamp_rule,$(BUILD)/$(1)/.stamp/route,$(BUILD)/$(1)/cts.odb $(FLOW_CONSTRAINTS_$(1)) $(VIEW_INPUTS_$(1)) flow/$(1)/config.mk,$(DONT_USE) $(NUM_CORES)))

$(BUILD)/$(1)/routed.odb: $(BUILD)/$(1)/.stamp/route
	cp $(BUILD)/$(1)/cts.odb $(call ORFS_RESULTS,$(1))/4_cts.odb
	cp $(BUILD)/$(1)/cts.sdc $(call ORFS_RESULTS,$(1))/4_cts.sdc
	$$(call orfs,$(1),do-route,route)
	cp $(call ORFS_RESULTS,$(1))/5_route.odb $$@
	cp $(call ORFS_RESULTS,$(1))/5_route.sdc $(BUILD)/$(1)/routed.sdc
	cp $(call ORFS_REPORTS,$(1))/5_route_drc.rpt $(BUILD)/$(1)/route_drc.rpt

.PHONY: route-$(2)
route-$(2): $(BUILD)/$(1)/routed_timing.txt
	cat $$<

$(eval $(call stamp_rule,$(BUILD)/$(1)/.stamp/final,$(BUILD)/$(1)/$(FINAL_SOURCE_$(1)).odb flow/$(1)/config.mk $(FINAL_INPUTS_$(1)),$(DONT_USE) $(NUM_CORES)))

$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/.stamp/final
	cp $(BUILD)/$(1)/$(FINAL_SOURCE_$(1)).odb $(call ORFS_RESULTS,$(1))/5_route.odb
	cp $(BUILD)/$(1)/routed.sdc $(call ORFS_RESULTS,$(1))/5_route.sdc
	$$(call orfs,$(1),do-finish do-gds,final)
	cp $(call ORFS_RESULTS,$(1))/6_final.odb $(BUILD)/$(1)/final.odb
	cp $(call ORFS_RESULTS,$(1))/6_final.v $(BUILD)/$(1)/final.v
	cp $(call ORFS_RESULTS,$(1))/6_final.sdc $(BUILD)/$(1)/final.sdc
	cp $(call ORFS_RESULTS,$(1))/6_final.gds $(BUILD)/$(1)/final.gds
	cp $(call ORFS_RESULTS,$(1))/6_final.def $$@

.PHONY: final-$(2)
final-$(2): $(BUILD)/$(1)/final.def

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.def flow/picture.tcl
	@echo 'picture: $$@'
	@DEF_IN=$$< IMAGE_OUT=$$@ LEFS='$(CELL_LEFS) $(MEMORY_LEFS) $(BLOCK_LEFS_$(1))' \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(BUILD)/$(1)/final_picture.log 2>&1

# The finish writes these beside the DEF, which names them to make
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.sdc: $(BUILD)/$(1)/final.def ;

.PHONY: check-floorplan-$(2)
check-floorplan-$(2): $(BUILD)/$(1)/placed.def
	python3 scripts/check_floorplan.py --plan $(BUILD)/$(1)/floorplan/floorplan.json --def $(BUILD)/$(1)/placed.def \
	  --config flow/$(1)/config.mk --lef $(CELL_LEFS) $(MEMORY_LEFS) $(BLOCK_LEFS_$(1)) --report $(BUILD)/$(1)/check_floorplan.txt

endef

# Clock ECO on the routed database of a level: the clock cells that the
# level's roles file names by what they do take the flavour or cell that
# timing at SS, TT and FF prefers, each corner in a timing session of its own
# with the layout's own extraction (flow/eco.tcl, flow/eco_corner.tcl). A
# flavour moves no wire; another outline is placed again and has its own nets
# routed again. The stage fails on a missed target and writes what it chose
# and measured to eco_report.txt. The finish then starts from its database.
# $(1) level
PARASITICS_SCRIPT ?= flow/parasitics.tcl
ECO_SCRIPTS := flow/eco.tcl flow/eco_corner.tcl scripts/clock_figures.tcl scripts/load_design.tcl $(PARASITICS_SCRIPT)
define eco_rules

$(eval $(call stamp_rule,$(BUILD)/$(1)/.stamp/eco,$(BUILD)/$(1)/routed.odb $(ECO_SCRIPTS) $(ECO_ROLES_$(1)) $(FLOW_CONSTRAINTS_$(1)) $(ECO_VIEWS_$(1)),$(ECO_ENV_$(1)) $(NUM_CORES)))

$(BUILD)/$(1)/balanced.odb: $(BUILD)/$(1)/.stamp/eco
	@echo 'ECO: $(1)'
	@DB_IN=$(BUILD)/$(1)/routed.odb DB_OUT=$$@ ECO_ROLES=$(ROOT)/$(ECO_ROLES_$(1)) \
	  ECO_SDC='func $(ROOT)/constraints/$(1)_func.sdc shift $(ROOT)/constraints/$(1)_shift.sdc flat_func $(ROOT)/constraints/fcu_flat_func.sdc' \
	  ECO_DIR=$(BUILD)/$(1)/eco ECO_REPORT=$(BUILD)/$(1)/eco_report.txt PARASITICS_SCRIPT=$(abspath $(PARASITICS_SCRIPT)) \
	  FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) $(ECO_ENV_$(1)) \
	  NUM_CORES=$(NUM_CORES) DRC_OUT=$(BUILD)/$(1)/eco_drc.rpt \
	  $(PNR_RUN) -threads $(NUM_CORES) flow/eco.tcl > $(BUILD)/$(1)/eco.log 2>&1 || { tail -20 $(BUILD)/$(1)/eco.log; exit 1; }
	@grep -h 'FLW-097' $(BUILD)/$(1)/eco.log
	cp $(BUILD)/$(1)/routed.sdc $(BUILD)/$(1)/balanced.sdc

endef

ECO_ROLES_fcu_port := flow/fcu_port/eco_roles.tcl
# The routing layers of flow/fcu_port/config.mk and the platform's clock layer
ECO_ENV_fcu_port := MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLK_ROUTING_LAYER=M4
FINAL_SOURCE_fcu_port := balanced
ECO_ROLES_fcu_top := flow/fcu_top/eco_roles.tcl
# The routing layers of flow/fcu_top/config.mk, for cells that the ECO places
# again, the partition's views at each corner, and for the flat sessions its
# netlist and layout
ECO_VIEWS_fcu_top := $(PORT_VIEWS)/fcu_port.lef $(foreach corner,SS TT FF,$(PORT_VIEWS)/fcu_port_$(corner).lib) \
  $(BUILD)/fcu_port/final.v $(BUILD)/fcu_port/final.odb constraints/fcu_flat_func.sdc constraints/fcu_port_pattern_load.sdc scripts/abutted_spef.py flow/export_verilog.tcl
ECO_ENV_fcu_top := MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M6 EXTRA_LIBS=$(ROOT)/$(PORT_VIEWS)/fcu_port_%CORNER%.lib \
  EXTRA_LEFS=$(ROOT)/$(PORT_VIEWS)/fcu_port.lef \
  ECO_PORT_NETLIST=$(ROOT)/$(BUILD)/fcu_port/final.v ECO_PORT_DB=$(ROOT)/$(BUILD)/fcu_port/final.odb
FINAL_SOURCE_fcu_top := balanced

$(eval $(call level_rules,fcu_port,port))
$(eval $(call level_rules,fcu_top,top))
$(eval $(call eco_rules,fcu_port))
$(eval $(call eco_rules,fcu_top))

# The partition's floorplan plan is written with its floorplan, and the top's
# floorplan reads it
$(BUILD)/fcu_port/floorplan/floorplan.json: $(BUILD)/fcu_port/floorplan.odb ;

# The top's GDS merge reads the partition's
$(BUILD)/fcu_port/final.gds: $(BUILD)/fcu_port/final.def ;

# Partition abstract: LEF and one Liberty a corner, each corner in a session of
# its own, from constraints without the top's driving cells
VIEWS_SDC := constraints/fcu_port_views.sdc
ABSTRACT_SOURCE ?= final

# $(call abstract_corner,CORNER,DATABASE,OUT_DIR[,SPEF])
define abstract_corner
	@echo 'views: fcu_port $(1)$(if $(4), with $(4))'
	@CORNER=$(1) CORNER_LIBS='$(call corner_libs,$(1))' DB_IN=$(2) SDC_IN=$(VIEWS_SDC) OUT_DIR=$(3) SPEF_IN=$(4) \
	  PROPAGATED=$(if $(filter placed,$(ABSTRACT_SOURCE)),0,1) EXTRACTED=$(if $(filter routed final,$(ABSTRACT_SOURCE)),1,0) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	  $(PNR_RUN) flow/abstract.tcl > $(3)/abstract_$(1).log 2>&1 || { tail -20 $(3)/abstract_$(1).log; exit 1; }

endef

$(PORT_VIEWS)/fcu_port.lef: $(BUILD)/fcu_port/$(ABSTRACT_SOURCE).odb flow/abstract.tcl flow/parasitics.tcl
	mkdir -p $(@D)
	$(foreach corner,SS TT FF,$(call abstract_corner,$(corner),$<,$(@D)))

.PHONY: abstract-port
abstract-port: $(PORT_VIEWS)/fcu_port.lef

$(PORT_VIEWS)/fcu_port_%.lib: $(PORT_VIEWS)/fcu_port.lef ;

# Sign-off views: the partition's Liberty at each corner from the final
# partition with the parasitics of its whole sign-off run, one corner a
# session. The top's sign-off, its own checks and reports and the hand-off
# read these. The top's layout reads the abstract above, with the flow's own
# extraction, since it is built beside the partition's sign-off run.
SIGNOFF_PORT ?= $(BUILD)/signoff/fcu_port
SIGNOFF_VIEWS := $(BUILD)/fcu_port/views
SIGNOFF_VIEW_CORNERS := SS TT FF
VIEWS_SDC_FILES := $(VIEWS_SDC) constraints/fcu_port_free_clocks.sdc constraints/fcu_port_free_paths.sdc
$(eval $(call stamp_rule,$(BUILD)/fcu_port/.stamp/views,$(BUILD)/fcu_port/final.odb flow/abstract.tcl $(VIEWS_SDC_FILES) \
  $(foreach corner,$(SIGNOFF_VIEW_CORNERS),$(SIGNOFF_PORT)/parasitics/$(corner).spef),$(SIGNOFF_VIEW_CORNERS)))

$(SIGNOFF_PORT)/parasitics/%.spef:
	@echo "missing: $@, the parasitics of the partition's whole sign-off run (make signoff-port)"; exit 1

$(SIGNOFF_VIEWS)/fcu_port_SS.lib: $(BUILD)/fcu_port/.stamp/views
	mkdir -p $(@D)
	$(foreach corner,$(SIGNOFF_VIEW_CORNERS),$(call abstract_corner,$(corner),$(BUILD)/fcu_port/final.odb,$(@D),$(SIGNOFF_PORT)/parasitics/$(corner).spef))

$(SIGNOFF_VIEWS)/fcu_port_%.lib: $(SIGNOFF_VIEWS)/fcu_port_SS.lib ;

.PHONY: views-port
views-port: $(SIGNOFF_VIEWS)/fcu_port_SS.lib

.PHONY: check-floorplan
check-floorplan: check-floorplan-port check-floorplan-top

# Equivalence of the netlist that ships, the finish's, with the RTL. Another
# stage's netlist (EQ_STAGE=routed) is written from its database.
EQ_STAGE ?= final
CLOCKS_fcu_port := cclk hclk rxclk scanclk
CLOCKS_fcu_top := cclk rclk rxclk0 rxclk1 rxclk2 rxclk3 scanclk
RESETS_fcu_port := cclk_rst_n rx_rst_n
RESETS_fcu_top := cclk_rst_n rclk_rst_n rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n

ifneq ($(EQ_STAGE),final)
$(BUILD)/%/$(EQ_STAGE).v: $(BUILD)/%/$(EQ_STAGE).odb flow/export_verilog.tcl
	DB_IN=$< VERILOG_OUT=$@ $(PNR_RUN) flow/export_verilog.tcl > $(BUILD)/$*/export_verilog.log 2>&1
endif

.PHONY: equivalence equivalence-port equivalence-top
equivalence: equivalence-port equivalence-top

equivalence-port: $(BUILD)/fcu_port/$(EQ_STAGE).v
	$(call equivalence,$(TOP_fcu_port),$(FILES_fcu_port),$(INCLUDES_fcu_port),,$(realpath $<),$(realpath $(BUILD)/fcu_port/stages),$(CLOCKS_fcu_port),$(realpath $(BUILD))/fcu_port/equivalence,$(RESETS_fcu_port))

equivalence-top: $(BUILD)/fcu_top/$(EQ_STAGE).v
	$(call equivalence,$(TOP_fcu_top),$(FILES_fcu_top),$(INCLUDES_fcu_top),$(BLACKBOXES_fcu_top),$(realpath $<),$(realpath $(BUILD)/fcu_top/stages),$(CLOCKS_fcu_top),$(realpath $(BUILD))/fcu_top/equivalence,$(RESETS_fcu_top))

.PHONY: early
early: $(BUILD)/fcu_port/placed.def $(BUILD)/fcu_top/placed.def
	signoff run signoff/fcu_port.toml --early $(BUILD)/fcu_port/placed.def
	signoff run signoff/fcu_top.toml --early $(BUILD)/fcu_top/placed.def

include protocol/model.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/reports.mk

# Sign-off's function checks: lock, design description, bench, coverage and
# mutants.
# Each run of the command gets its own output folder, since a run empties it.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench bench-port
bench:
	signoff run signoff/fcu_top.toml -j $(NUM_CORES) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/fcu_top.function

bench-port:
	signoff run signoff/fcu_port.toml -j $(NUM_CORES) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/fcu_port.function

# Whole sign-off of one level, and of every level from a clean build.
# SIGNOFF_FLAGS passes --record or --release to each run.
SIGNOFF_FLAGS ?=
.PHONY: signoff-port signoff-top signoff
signoff-port: final-port
	signoff run signoff/fcu_port.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-top: final-top abstract-port views-port
	signoff run signoff/fcu_top.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# The top's run reads the partition's whole run for its levels check, so it
# follows that run, while the top's layout is built beside it. Every step
# runs even when an earlier one fails, and the target fails at the end if
# any did.
signoff:
	status=0; \
	$(MAKE) --no-print-directory -j2 signoff-port final-top abstract-port || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	exit $$status

# Landing gate on the flow's own results of one level
.PHONY: gate-port gate-top
gate-port: $(BUILD)/fcu_port/balanced_timing.txt
	python3 scripts/flow_gate.py --level fcu_port --timing $< --drc $(BUILD)/fcu_port/route_drc.rpt --drc $(BUILD)/fcu_port/eco_drc.rpt --route-log $(BUILD)/fcu_port/route.log

gate-top: $(BUILD)/fcu_top/balanced_timing.txt
	python3 scripts/flow_gate.py --level fcu_top --timing $< --drc $(BUILD)/fcu_top/route_drc.rpt --drc $(BUILD)/fcu_top/eco_drc.rpt --route-log $(BUILD)/fcu_top/route.log

# Landing checks, called by .ci/run
.PHONY: ci-install ci-function ci-flow-port ci-flow-top
ci-install:
	@test -n "$(PNR_EXE)" || { echo "missing: the layout tool"; exit 1; }
	@for tool in signoff openroad verilator python3 $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE); do \
	  command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; done
	@echo "tools present"

ci-function: bench bench-port

ci-flow-port: final-port abstract-port gate-port

ci-flow-top: final-top gate-top

# Four-state reset check: no control output is unknown after reset
.PHONY: xcheck
xcheck:
	FLOW_HOME=$(FLOW_HOME) bash tools/xcheck.sh
