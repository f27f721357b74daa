# Tool commands, included by the project Makefile

SYNTH_EXE := gatesyn
PNR_EXE := $(shell command -v laypnr)
EQUIV_EXE := eqcheck
SIM_EXE := poppy

PNR_RUN = $(PNR_EXE) -exit -no_splash

comma := ,
empty :=
space := $(empty) $(empty)

# $(call synthesize,LEVEL,TOP,FILES,INCLUDES,SDC,OUT_DIR,BLACKBOXES)
define synthesize
	mkdir -p $(6)
	@echo 'synthesis: $(2)'
	@SYN_TOP='$(2)' SYN_FILES='$(3)' SYN_INCLUDES='$(4)' SYN_BLACKBOXES='$(7)' SYN_SDC='$(5)' SYN_OUT_DIR='$(6)' \
	SYN_LIBS='$(SYNTH_LIBS)' SYN_DONT_USE='$(SYNTH_DONT_USE)' SYN_THREADS='$(NUM_CORES)' \
	SYN_WIRE_RC='$(PLATFORM_DIR)/setRC.tcl' SYN_SDC_DIR='$(SDC_HELPER_DIR)' \
	$(SYNTH_EXE) tools/synth.tcl > $(6)/synth.log 2>&1 || { tail -30 $(6)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(6)/synth.log
endef

# Equivalence of a netlist of the flow with the RTL, with the scan
# outputs taken off both and scan_en held at 0. The memories are black boxes
# with the ports of their models, which the stage netlists get too. eqcheck
# refuses paths through a link and inputs in its working folder, so it runs in
# the real folder with its inputs one folder below.
# $(call equivalence,TOP,FILES,INCLUDES,BLACKBOXES,NETLIST,STAGES,CLOCKS,DIR,RESETS)
define equivalence
	rm -rf $(8) && mkdir -p $(8)/in
	@echo 'reference: $(1)'
	@$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(filter-out $(MEMORY_LIBS),$(SYNTH_LIBS)),--lib $(lib)) $(foreach dir,$(3),-I $(dir)) \
	  $(foreach box,$(4) $(MEMORY_MACROS),--blackbox $(box)) --remove-port scan_out \
	  -o $(8)/in/ref.v --findings $(8)/in/ref.found $(2) $(MEMORY_MODELS) > $(8)/ref.log 2>&1 || { tail -20 $(8)/ref.log; exit 1; }
	python3 tools/strip_ports.py $(5) scan_out > $(8)/in/net.v
	cp -r $(6) $(8)/in/stages
	python3 tools/stage_boxes.py $(8)/in/ref.v.boxes $(8)/in/stages/*.v
	@{ echo "input_paths:"; echo "  - ['in/ref.v', 'in/ref.v.boxes']"; echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(filter-out $(MEMORY_LIBS),$(SYNTH_LIBS)),'$(lib)'))]"; \
	  echo "mode: replace"; echo "golden_x: free"; echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(7),'$(clock)'))]"; echo "control_rule: off"; \
	  echo "reset: {$(subst @, ,$(subst $(space),$(comma) ,$(foreach reset,$(9),$(reset):@0)))}"; echo "reset_cycles: 16"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "constants: {scan_en: 0}"; echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; echo "log_file: eqcheck.log"; echo "budget_wall_s: 1800"; echo "threads: $(NUM_CORES)"; } > $(8)/job.yaml
	cd $(8) && $(EQUIV_EXE) --config job.yaml
endef

# Scan shift simulation of a stitched netlist
SCAN_SHIFT_SIM = $(SIM_EXE) sim -nospecify --threads $(NUM_CORES) --top scan_shift_tb -f
