# Port partition fcu_port on ASAP7

export DESIGN_NAME = fcu_port
export DESIGN_NICKNAME = fcu_port
export PLATFORM = asap7

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(FLOW_SDC)

# Memories: window and pattern, typical views only, read at both corners
MEMORY_MACROS = fakeregfile_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MEMORY_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MEMORY_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_hook.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_DIR)/pdn_port.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_port_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement and scan chains
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/fcu_port/place_hook.tcl
export SCAN_CHAINS = 8
export SKIP_REPORT_METRICS = 1

# Clock tree and repair. Repair after the tree runs in the hook, against the
# flow constraints read again with the tree built.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_before.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_after.tcl
export MACRO_CLOCK_BUFFERS = 1
# Three delay cells at the cclk root: with four, the tree of commit db4bc5e
# reached 333.5 ps at SS and an hclk lag down to -8.2 ps (run b01), beyond
# what the ECO stage can trim; with three, 315.4 ps and 10.6 to 32.9 ps
# before the ECO (run tx1)
export CCLK_ROOT_DELAY = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
