# Hand-off views of both levels, each read back once by an open tool

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_STA ?= sta
HANDOFF_OPENROAD ?= openroad
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Parasitics come from the last whole sign-off run of each level. A level
# whose run is gone can take them from a run of the parasitics check alone
# (make handoff-parasitics-port), named here.
HANDOFF_PARASITICS_fcu_port ?= $(BUILD)/signoff/fcu_port/parasitics
HANDOFF_PARASITICS_fcu_top ?= $(BUILD)/signoff/fcu_top/parasitics

# Hardened blocks: the abstracts that the layout read-back checks, and the
# instances that may stand on a net without parasitics
HANDOFF_ABSTRACTS := fcu_port
HANDOFF_BLOCKS_fcu_port :=
HANDOFF_BLOCKS_fcu_top := fcu_port
HANDOFF_LIBS_fcu_port = $(HANDOFF)/fcu_port/fcu_port_$(1).lib
HANDOFF_LIBS_fcu_top = $(HANDOFF)/fcu_port/fcu_port_$(1).lib
HANDOFF_LEFS_fcu_port := $(HANDOFF)/fcu_port/fcu_port.lef
HANDOFF_LEFS_fcu_top := $(HANDOFF)/fcu_port/fcu_port.lef
HANDOFF_DEF_fcu_port :=
HANDOFF_DEF_fcu_top := $(HANDOFF)/fcu_top/fcu_top.def
HANDOFF_EMPTY_CELLS := $(MEMORY_MACROS)

HANDOFF_VIEWS_fcu_port := fcu_port.gds fcu_port.lef fcu_port.v \
  $(foreach corner,$(HANDOFF_CORNERS),fcu_port_$(corner).lib fcu_port_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),fcu_port_$(mode)_$(corner).sdc))
HANDOFF_VIEWS_fcu_top := fcu_top.gds fcu_top.def fcu_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),fcu_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),fcu_top_$(mode)_$(corner).sdc))

# $(call handoff_timing,STEP,LEVEL,MODE,CORNER,VIEW_LIBS,SPEF,SDC,LOG)
define handoff_timing
STEP=$(1) CORNER=$(4) TOP=$(2) KIT_LIBS='$(call corner_libs,$(4))' VIEW_LIBS='$(5)' \
  NETLIST=$(HANDOFF)/$(2)/$(2).v SPEF=$(6) BLOCKS='$(HANDOFF_BLOCKS_$(2))' SDC_IN=$(7) \
  SDC_OUT=$(HANDOFF)/$(2)/$(2)_$(3)_$(4).sdc FIGURES=$(HANDOFF_WORK)/$(2)_$(3)_$(4).slack \
  $(HANDOFF_STA) -no_init -no_splash -exit scripts/handoff_timing.tcl > $(8) 2>&1
endef

# $(call handoff_layout,LEVEL,LEFS,DEF,LOG)
define handoff_layout
LEVEL=$(1) PLAN=$(BUILD)/$(1)/floorplan/floorplan.json KIT_LEFS='$(CELL_LEFS) $(MEMORY_LEFS)' VIEW_LEFS='$(2)' \
  DEF='$(3)' BLOCKS='$(HANDOFF_ABSTRACTS)' $(HANDOFF_OPENROAD) -no_init -no_splash -exit scripts/handoff_layout.tcl > $(4) 2>&1
endef

# $(call handoff_gds,LEVEL,GDS,LOG)
define handoff_gds
$(HANDOFF_PYTHON) scripts/handoff_gds.py $(2) --top $(1) --plan $(BUILD)/$(1)/floorplan/floorplan.json \
  --blocks $(HANDOFF_BLOCKS_$(1)) --empty $(HANDOFF_EMPTY_CELLS) > $(3) 2>&1
endef

# A failed read shows its log's last lines
handoff_log_tail = { grep -v '^Warning 1212' $(1) | tail -15; exit 1; }

define handoff_level_rules

$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.spef: FORCE
	@mkdir -p $$(@D)
	@test -f $(HANDOFF_PARASITICS_$(1))/$$*.spef || { echo "missing: $(HANDOFF_PARASITICS_$(1))/$$*.spef, the sign-off parasitics of $(1) at $$*"; exit 1; }
	@cmp -s $(HANDOFF_PARASITICS_$(1))/$$*.spef $$@ || cp $(HANDOFF_PARASITICS_$(1))/$$*.spef $$@

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_rules,$(1),$(mode),$(corner))))

$(HANDOFF_WORK)/$(1).layout.read: $(HANDOFF_LEFS_$(1)) $(HANDOFF_DEF_$(1)) scripts/handoff_layout.tcl
	@mkdir -p $$(@D)
	@echo 'read back: $(1) LEF$(if $(HANDOFF_DEF_$(1)), and DEF)'
	@$(call handoff_layout,$(1),$(HANDOFF_LEFS_$(1)),$(HANDOFF_DEF_$(1)),$$@.log) || $(call handoff_log_tail,$$@.log)
	@grep -v '^\[INFO' $$@.log
	@touch $$@

$(HANDOFF_WORK)/$(1).gds.read: $(HANDOFF)/$(1)/$(1).gds scripts/handoff_gds.py
	@mkdir -p $$(@D)
	@echo 'read back: $(1) GDS'
	@$(call handoff_gds,$(1),$$<,$$@.log) || $(call handoff_log_tail,$$@.log)
	@cat $$@.log
	@touch $$@

HANDOFF_READS_$(1) := $(HANDOFF_WORK)/$(1).layout.read $(HANDOFF_WORK)/$(1).gds.read \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)_$(mode)_$(corner).read))

# The manifest is written only once every view has been read back
$(HANDOFF)/$(1)/MANIFEST: $$(HANDOFF_READS_$(1))
	@cd $(HANDOFF)/$(1) && { printf '%-24s %12s  %s\n' file bytes sha256; \
	  for view in $(HANDOFF_VIEWS_$(1)); do \
	    printf '%-24s %12s  %s\n' $$$$view $$$$(stat -c %s $$$$view) $$$$(sha256sum $$$$view | cut -d' ' -f1); \
	  done; } > MANIFEST
	@echo 'manifest: $$@'
	@cat $$@

endef

# The SDC of one mode and corner, written by the timer from the committed
# constraints, and read back with the netlist, SPEF and Liberty of its corner
define handoff_sdc_rules

$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(3).spef $(call HANDOFF_LIBS_$(1),$(3)) \
  $(FLOW_CONSTRAINTS_$(1)) scripts/handoff_timing.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo 'sdc: $(1) $(2) $(3)'
	@$(call handoff_timing,write,$(1),$(2),$(3),$(call HANDOFF_LIBS_$(1),$(3)),$(HANDOFF)/$(1)/$(1)_$(3).spef,constraints/$(1)_$(2).sdc,$(HANDOFF_WORK)/$(1)_$(2)_$(3).write.log) \
	  || $(call handoff_log_tail,$(HANDOFF_WORK)/$(1)_$(2)_$(3).write.log)

$(HANDOFF_WORK)/$(1)_$(2)_$(3).read: $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc
	@echo 'read back: $(1) $(2) $(3)'
	@$(call handoff_timing,read,$(1),$(2),$(3),$(call HANDOFF_LIBS_$(1),$(3)),$(HANDOFF)/$(1)/$(1)_$(3).spef,$$<,$$@.log) \
	  || $(call handoff_log_tail,$$@.log)
	@grep -E '^(read |model |worst slack)' $$@.log | sed 's/^/  /'
	@touch $$@

endef

$(HANDOFF)/fcu_port/fcu_port.lef: $(PORT_VIEWS)/fcu_port.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/fcu_port/fcu_port_%.lib: $(SIGNOFF_VIEWS)/fcu_port_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/fcu_top/fcu_top.def: $(BUILD)/fcu_top/final.def
	mkdir -p $(@D)
	cp $< $@

$(eval $(call handoff_level_rules,fcu_port))
$(eval $(call handoff_level_rules,fcu_top))

.PHONY: handoff handoff-port handoff-top
handoff: handoff-port handoff-top

handoff-port: $(HANDOFF)/fcu_port/MANIFEST

handoff-top: $(HANDOFF)/fcu_top/MANIFEST

# Sign-off parasitics of the partition alone, for a hand-off whose whole
# sign-off run of the partition is gone
.PHONY: handoff-parasitics-port
handoff-parasitics-port: $(BUILD)/fcu_port/final.def
	signoff run signoff/fcu_port.toml -j $(NUM_CORES) --only parasitics --out $(BUILD)/signoff/fcu_port.parasitics

# Each read-back must fail on a broken copy of its view: a Liberty cut in
# half, a SPEF cut in half, an SDC naming a pin that is not there and a GDS
# cut in half. The target fails if any read-back passes.
SELFTEST := $(HANDOFF_WORK)/selftest
.PHONY: handoff-selftest
handoff-selftest: $(HANDOFF)/fcu_port/MANIFEST $(HANDOFF)/fcu_top/MANIFEST
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@head -c $$(( $$(stat -c %s $(HANDOFF)/fcu_port/fcu_port_SS.lib) / 2 )) $(HANDOFF)/fcu_port/fcu_port_SS.lib > $(SELFTEST)/fcu_port_SS.lib
	@head -c $$(( $$(stat -c %s $(HANDOFF)/fcu_top/fcu_top_SS.spef) / 2 )) $(HANDOFF)/fcu_top/fcu_top_SS.spef > $(SELFTEST)/fcu_top_SS.spef
	@sed '0,/get_pins {u_hclk_mux.u_select\/Y}/s//get_pins {u_hclk_mux.u_select\/Z}/' $(HANDOFF)/fcu_top/fcu_top_func_SS.sdc > $(SELFTEST)/fcu_top_func_SS.sdc
	@cmp -s $(SELFTEST)/fcu_top_func_SS.sdc $(HANDOFF)/fcu_top/fcu_top_func_SS.sdc && { echo "selftest: the SDC was not broken"; exit 1; } || true
	@head -c $$(( $$(stat -c %s $(HANDOFF)/fcu_top/fcu_top.gds) / 2 )) $(HANDOFF)/fcu_top/fcu_top.gds > $(SELFTEST)/fcu_top.gds
	@status=0; \
	for case in liberty spef sdc gds; do \
	  log=$(SELFTEST)/$$case.log; \
	  case $$case in \
	    liberty) $(call handoff_timing,read,fcu_top,func,SS,$(SELFTEST)/fcu_port_SS.lib,$(HANDOFF)/fcu_top/fcu_top_SS.spef,$(HANDOFF)/fcu_top/fcu_top_func_SS.sdc,$$log) ;; \
	    spef) $(call handoff_timing,read,fcu_top,func,SS,$(HANDOFF)/fcu_port/fcu_port_SS.lib,$(SELFTEST)/fcu_top_SS.spef,$(HANDOFF)/fcu_top/fcu_top_func_SS.sdc,$$log) ;; \
	    sdc) $(call handoff_timing,read,fcu_top,func,SS,$(HANDOFF)/fcu_port/fcu_port_SS.lib,$(HANDOFF)/fcu_top/fcu_top_SS.spef,$(SELFTEST)/fcu_top_func_SS.sdc,$$log) ;; \
	    gds) $(call handoff_gds,fcu_top,$(SELFTEST)/fcu_top.gds,$$log) ;; \
	  esac; \
	  if [ $$? -eq 0 ]; then echo "selftest $$case: the read-back passed a broken view"; status=1; \
	  else echo "selftest $$case: read-back failed as it must"; grep -m3 -E '^(FAIL|Error)|^  ' $$log | sed 's/^/  /'; fi; \
	done; exit $$status
