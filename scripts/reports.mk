# Hold report by endpoint class, and the partition's timing view against flat timing

REPORT_DIR := $(BUILD)/reports
SIGNOFF_TOP ?= $(BUILD)/signoff/fcu_top
PORT_LAYOUT = $(SIGNOFF_PORT)/layout/final.v
TOP_LAYOUT = $(SIGNOFF_TOP)/layout/final.v
HOLD_LEVELS := fcu_port fcu_top flat
HOLD_CORNERS := SS TT FF
BOUNDARY_LEVELS := flat fcu_top
BOUNDARY_CORNERS := SS FF
REPORT_MODES := func shift

# The figures name the run that made the databases and parasitics
report_run = $(if $(filter-out undefined,$(origin RUN)),$(RUN),$(error RUN must name the sign-off run of the databases, for example RUN=s05))

# Design, libraries and parasitics of one session: $(call session_inputs,LEVEL,CORNER)
session_inputs = $(strip \
  $(if $(filter fcu_port,$(1)),$(PORT_LAYOUT) $(SIGNOFF_PORT)/parasitics/$(2).spef) \
  $(if $(filter fcu_top,$(1)),$(TOP_LAYOUT) $(SIGNOFF_TOP)/parasitics/$(2).spef $(SIGNOFF_VIEWS)/fcu_port_$(2).lib) \
  $(if $(filter flat,$(1)),$(TOP_LAYOUT) $(PORT_LAYOUT) $(SIGNOFF_TOP)/parasitics/$(2).spef $(call abutted_joins,$(2)) $(SIGNOFF_PORT)/parasitics/$(2).spef))
session_env = $(strip \
  $(if $(filter fcu_port,$(1)),TOP=fcu_port DESIGN_IN='$(PORT_LAYOUT)' SPEFS='$(SIGNOFF_PORT)/parasitics/$(2).spef') \
  $(if $(filter fcu_top,$(1)),TOP=fcu_top DESIGN_IN='$(TOP_LAYOUT)' SPEFS='$(SIGNOFF_TOP)/parasitics/$(2).spef' EXTRA_LIBS='$(SIGNOFF_VIEWS)/fcu_port_%CORNER%.lib') \
  $(if $(filter flat,$(1)),TOP=fcu_top DESIGN_IN='$(TOP_LAYOUT) $(PORT_LAYOUT)' \
    SPEFS='$(SIGNOFF_TOP)/parasitics/$(2).spef $(call abutted_joins,$(2)) $(foreach port,$(PORTS),$(port)=$(SIGNOFF_PORT)/parasitics/$(2).spef)'))
session_sdc = constraints/$(if $(filter fcu_port,$(1)),fcu_port,$(if $(filter flat,$(1)),fcu_flat,fcu_top))_$(2).sdc

# Sign-off outputs are never rebuilt from here, so a missing one stops the session
require_files = for file in $(1); do test -s $$file || { echo "missing: $$file"; exit 1; }; done

# Joins of the top ports that lie on partition pins, read by the flat sessions
# between the top's SPEF and the partition's. They are written afresh by every
# make call, because the sign-off outputs that they come from have no rule here.
abutted_joins = $(REPORT_DIR)/abutted_$(1).spef
$(call abutted_joins,%): FORCE
	@mkdir -p $(@D)
	@$(call require_files,$(TOP_LAYOUT) $(PORT_LAYOUT) $(SIGNOFF_TOP)/parasitics/$*.spef)
	@python3 scripts/abutted_spef.py $(TOP_LAYOUT) $(PORT_LAYOUT) --top-spef $(SIGNOFF_TOP)/parasitics/$*.spef --out $@

# One timing session: $(call report_session,KIND,SCRIPT,LEVEL,MODE,CORNER)
define report_session
$(REPORT_DIR)/$(1)/$(3)_$(4)_$(5).txt: FORCE $(if $(filter flat,$(3)),$(call abutted_joins,$(5)))
	@mkdir -p $$(@D)
	@echo '$(1): $(3) $(4) $(5)'
	@$$(call require_files,$(call session_inputs,$(3),$(5)))
	@LEVEL=$(3) MODE=$(4) CORNER=$(5) REQUIRE_SPEF=1 SPEF_FIRST=1 SDC_IN=$(call session_sdc,$(3),$(4)) REPORT_OUT=$$@ \
	  FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) $(call session_env,$(3),$(5)) \
	  $(PNR_RUN) -threads 1 $(2) > $$(@:.txt=.log) 2>&1 || { grep -v '^read ' $$(@:.txt=.log) | tail -5; rm -f $$@; exit 1; }
endef

HOLD_DUMPS := $(foreach level,$(HOLD_LEVELS),$(foreach mode,$(REPORT_MODES),$(foreach corner,$(HOLD_CORNERS),$(REPORT_DIR)/hold/$(level)_$(mode)_$(corner).txt)))
BOUNDARY_DUMPS := $(foreach level,$(BOUNDARY_LEVELS),$(foreach mode,$(REPORT_MODES),$(foreach corner,$(BOUNDARY_CORNERS),$(REPORT_DIR)/boundary/$(level)_$(mode)_$(corner).txt)))
$(foreach level,$(HOLD_LEVELS),$(foreach mode,$(REPORT_MODES),$(foreach corner,$(HOLD_CORNERS),\
  $(eval $(call report_session,hold,scripts/hold_report.tcl,$(level),$(mode),$(corner))))))
$(foreach level,$(BOUNDARY_LEVELS),$(foreach mode,$(REPORT_MODES),$(foreach corner,$(BOUNDARY_CORNERS),\
  $(eval $(call report_session,boundary,scripts/boundary_model.tcl,$(level),$(mode),$(corner))))))

# Each session runs on one thread, NUM_CORES of them at a time
.PHONY: hold-report boundary-model
hold-report:
	@echo 'hold report of run $(report_run)'
	$(MAKE) --no-print-directory -j $(NUM_CORES) $(HOLD_DUMPS)
	$(call require_files,$(PORT_LAYOUT) $(TOP_LAYOUT))
	FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/hold_report.py $(HOLD_DUMPS) \
	  --classes scripts/hold_classes.json --run $(report_run) --copies $(words $(PORTS)) \
	  --netlist fcu_port $(PORT_LAYOUT) --netlist fcu_top $(TOP_LAYOUT) --out doc/hold_report.rst

boundary-model:
	@echo 'boundary model of run $(report_run)'
	$(MAKE) --no-print-directory -j $(NUM_CORES) $(BOUNDARY_DUMPS)
	python3 scripts/boundary_model.py $(BOUNDARY_DUMPS) --run $(report_run) --corners $(BOUNDARY_CORNERS) \
	  --out $(REPORT_DIR)/boundary_model.rst
