# Project measurements that sign-off does not make: clock tree, Vt share,
# hold buffers, flat timing and scan shift

CHECK_LEVEL ?= fcu_port
CHECK_STAGE ?= cts
CHECK_PORT_DB ?= $(BUILD)/fcu_port/$(CHECK_STAGE).odb
CHECK_TOP_DB ?= $(BUILD)/fcu_top/$(CHECK_STAGE).odb
CHECK_DB = $(if $(filter fcu_top,$(CHECK_LEVEL)),$(CHECK_TOP_DB),$(CHECK_PORT_DB))
CHECK_CORNERS ?= SS TT FF
CHECK_MODES ?= func shift
CHECK_SIMULATOR ?= $(SCAN_SHIFT_SIM)
CHECK_DIR := $(BUILD)/checks
PORTS := u_port0 u_port1 u_port2 u_port3

# Netlists are written from the databases, one a level, named after the database
netlist_of = $(CHECK_DIR)/$(1)/$(basename $(notdir $(2))).v
CHECK_PORT_NETLIST = $(call netlist_of,fcu_port,$(CHECK_PORT_DB))
CHECK_TOP_NETLIST = $(call netlist_of,fcu_top,$(CHECK_TOP_DB))
CHECK_NETLIST = $(if $(filter fcu_top,$(CHECK_LEVEL)),$(CHECK_TOP_NETLIST),$(CHECK_PORT_NETLIST))
CHECK_NAME = $(basename $(notdir $(CHECK_DB)))

# $(call check_netlist,LEVEL,DATABASE)
define check_netlist
$(call netlist_of,$(1),$(2)): $(2) flow/export_verilog.tcl
	mkdir -p $$(@D)
	DB_IN=$(2) VERILOG_OUT=$$@ $$(PNR_RUN) flow/export_verilog.tcl > $$(@:.v=_export.log) 2>&1
endef
$(eval $(call check_netlist,fcu_port,$(CHECK_PORT_DB)))
$(eval $(call check_netlist,fcu_top,$(CHECK_TOP_DB)))

# SPEF per corner from the last whole sign-off run of each level. The corner
# is a shell variable of the recipes, so the files are looked up in the shell.
spef_of = $(wildcard $(BUILD)/signoff/$(1)/parasitics/$(2).spef)
spefs_shell = $$(ls $(BUILD)/signoff/$(1)/parasitics/$$corner.spef 2>/dev/null)
# Flat sessions read the top's SPEF, then the joins of the top ports that lie
# on partition pins (scripts/abutted_spef.py), then the partition's SPEF once a
# copy, whose networks are added to the joins at the partition pin. Without the
# joins these nets keep their wire capacitance but lose the resistance.
flat_joins_of = $(CHECK_DIR)/fcu_top/abutted_$(basename $(notdir $(CHECK_TOP_DB)))_$(1).spef
FLAT_JOINS = $(foreach corner,$(CHECK_CORNERS),$(if $(and $(call spef_of,fcu_top,$(corner)),$(call spef_of,fcu_port,$(corner))),$(call flat_joins_of,$(corner))))
flat_spefs_shell = $$(ls $(BUILD)/signoff/fcu_top/parasitics/$$corner.spef 2>/dev/null) \
  $$(if [ -f $(BUILD)/signoff/fcu_top/parasitics/$$corner.spef ] && [ -f $(BUILD)/signoff/fcu_port/parasitics/$$corner.spef ]; then echo $(call flat_joins_of,$$corner); fi) \
  $$(f=$(BUILD)/signoff/fcu_port/parasitics/$$corner.spef; if [ -f $$f ]; then for p in $(PORTS); do echo $$p=$$f; done; fi)

$(call flat_joins_of,%): $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST) $(BUILD)/signoff/fcu_top/parasitics/%.spef scripts/abutted_spef.py
	mkdir -p $(@D)
	python3 scripts/abutted_spef.py $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST) --top-spef $(BUILD)/signoff/fcu_top/parasitics/$*.spef --out $@

# With sign-off's parasitics the top reads the partition's sign-off views,
# before that the flow's abstract
REQUIRE_SPEF := $(if $(filter final routed,$(CHECK_STAGE)),1,0)
EXTRA_LIBS_fcu_top := $(if $(filter 1,$(REQUIRE_SPEF)),$(SIGNOFF_VIEWS),$(PORT_VIEWS))/fcu_port_%CORNER%.lib
EXTRA_LEFS_fcu_top := $(PORT_VIEWS)/fcu_port.lef
CHECK_ENV = REQUIRE_SPEF=$(REQUIRE_SPEF) SPEF_FIRST=1 FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LIBS='$(EXTRA_LIBS_$(CHECK_LEVEL))' EXTRA_LEFS='$(EXTRA_LEFS_$(CHECK_LEVEL))'
FLAT_ENV = REQUIRE_SPEF=$(REQUIRE_SPEF) SPEF_FIRST=1 FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) TOP=fcu_top

# Every corner and mode is measured, each into a report of its own, and the
# target fails at the end if any of them failed.
.PHONY: check-clocks check-clocks-flat check-vt check-vt-flat check-hold-buffers check-flat check-scan checks

check-clocks: $(CHECK_DB)
	mkdir -p $(CHECK_DIR)/$(CHECK_LEVEL)
	status=0; for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  report=$(CHECK_DIR)/$(CHECK_LEVEL)/clocks_$(CHECK_NAME)_$${corner}_$$mode.txt; \
	  $(CHECK_ENV) CORNER=$$corner MODE=$$mode DESIGN_IN=$< SDC_IN=constraints/$(CHECK_LEVEL)_$$mode.sdc \
	    SPEFS="$(call spefs_shell,$(CHECK_LEVEL))" $(PNR_RUN) -threads $(NUM_CORES) scripts/clock_tree.tcl > $$report 2>&1 || status=1; \
	  sed -n '/^clock tree of\|^FAIL/,$$p' $$report; \
	done; done; exit $$status

check-clocks-flat: $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST) $(FLAT_JOINS)
	mkdir -p $(CHECK_DIR)/fcu_top
	status=0; for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  report=$(CHECK_DIR)/fcu_top/clocks_flat_$${corner}_$$mode.txt; \
	  $(FLAT_ENV) CORNER=$$corner MODE=$$mode DESIGN_IN='$(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST)' SDC_IN=constraints/fcu_flat_$$mode.sdc \
	    SPEFS="$(flat_spefs_shell)" $(PNR_RUN) -threads $(NUM_CORES) scripts/clock_tree.tcl > $$report 2>&1 || status=1; \
	  sed -n '/^clock tree of\|^FAIL/,$$p' $$report; \
	done; done; exit $$status

check-vt: $(CHECK_NETLIST)
	python3 scripts/vt_share.py $<

check-vt-flat: $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST)
	python3 scripts/vt_share.py $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST)@$(words $(PORTS))

# The timing reports feed the hold-buffer check, which fails on a report that
# is missing or cut short, so a failing timing run does not stop the recipe.
check-hold-buffers: $(CHECK_DB) $(CHECK_NETLIST)
	mkdir -p $(CHECK_DIR)/$(CHECK_LEVEL)
	for mode in $(CHECK_MODES); do \
	  $(CHECK_ENV) CORNER=TT MODE=$$mode DESIGN_IN=$< SDC_IN=constraints/$(CHECK_LEVEL)_$$mode.sdc \
	    SPEFS="$(call spef_of,$(CHECK_LEVEL),TT)" $(PNR_RUN) -threads $(NUM_CORES) scripts/flat_timing.tcl \
	    > $(CHECK_DIR)/$(CHECK_LEVEL)/timing_$(CHECK_NAME)_TT_$$mode.txt 2>&1 || true; \
	done
	FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/hold_buffers.py $(CHECK_NETLIST) \
	  --timing $(foreach mode,$(CHECK_MODES),$(CHECK_DIR)/$(CHECK_LEVEL)/timing_$(CHECK_NAME)_TT_$(mode).txt)

check-flat: $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST) $(FLAT_JOINS)
	mkdir -p $(CHECK_DIR)/fcu_top
	status=0; for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  report=$(CHECK_DIR)/fcu_top/flat_$${corner}_$$mode.txt; \
	  $(FLAT_ENV) CORNER=$$corner MODE=$$mode DESIGN_IN='$(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST)' SDC_IN=constraints/fcu_flat_$$mode.sdc \
	    SPEFS="$(flat_spefs_shell)" $(PNR_RUN) -threads $(NUM_CORES) scripts/flat_timing.tcl > $$report 2>&1 || status=1; \
	  sed -n '/^timing of\|^FAIL/,$$p' $$report | grep -v '^\[WARNING'; \
	done; done; exit $$status

check-scan: $(CHECK_NETLIST) $(if $(filter fcu_top,$(CHECK_LEVEL)),$(CHECK_PORT_NETLIST))
	python3 scripts/scan_shift.py $^ --top $(CHECK_LEVEL) --models $(PLATFORM_DIR)/verilog/stdcell --macros $(MEMORY_MODELS) \
	  --out $(CHECK_DIR)/$(CHECK_LEVEL)/scan_$(CHECK_NAME) --simulator '$(CHECK_SIMULATOR)'

checks: check-clocks check-vt check-hold-buffers check-scan

# Every own check on the final databases of both levels and across the
# hierarchy. Each runs even when an earlier one fails, and the target fails
# at the end if any did.
OWN_CHECKS := $(foreach level,fcu_port fcu_top,$(foreach check,check-clocks check-vt check-hold-buffers check-scan,$(level):$(check))) \
  fcu_top:check-abutment fcu_top:check-vt-flat fcu_top:check-clocks-flat fcu_top:check-flat
.PHONY: own-checks
own-checks:
	status=0; for entry in $(OWN_CHECKS); do \
	  level=$${entry%%:*}; target=$${entry#*:}; echo "own check: $$target at $$level"; \
	  $(MAKE) --no-print-directory $$target CHECK_LEVEL=$$level CHECK_STAGE=final || { echo "own check failed: $$target at $$level"; status=1; }; \
	done; exit $$status

# Top pins that lie on partition pins, which no wire joins and sign-off's
# parasitics and port-buffer checks therefore count as open or unbuffered
.PHONY: check-abutment
check-abutment: $(BUILD)/fcu_top/final.def
	python3 scripts/abutted_ports.py $< --lef $(PORT_VIEWS)/fcu_port.lef
