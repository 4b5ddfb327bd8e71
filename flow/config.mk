# DESIGN
export DESIGN_NAME = dtlb
export DESIGN_NICKNAME = dtlb
export PLATFORM = asap7
export FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# The netlist comes from our own synthesis run, and the flow only lays it out.
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/dtlb_func.sdc
export FLOW_SCAN_ENABLE_FREE = 1

# LIBRARIES
# LVT gives the flops and clock buffers, SLVT is there for repair. Both corners carry the macros' typical views.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export ADDITIONAL_LIBS = $(MACRO_LIB_FILES)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl

# FLOORPLAN
include $(FLOW_DIR)floorplan_settings.mk
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X = $(PLAN_HALO)
export MACRO_ROWS_HALO_Y = $(PLAN_HALO)
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_insert.tcl

# Signals stay on M2 to M7. M1 holds the cells' pins and rails, and M8 and M9 the power grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# CLOCK TREE
# Timing is repaired in POST_CTS_TCL, once the constraints are read again against the built tree, because the port
# budgets count from its mean arrival. The macros are clocked MACRO_CLOCK_LEAD (ps) ahead of their launch registers.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_detach_macros.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl
export FUNCTIONAL_SDC = $(PROJECT_DIR)/constraints/dtlb_func.sdc
export MACRO_CLOCK_LEAD = 50
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# ROUTING
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_report.tcl
