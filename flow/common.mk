# Layout settings shared by every level

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)
export FLOW_VARIANT = base

# Libraries: synthesis maps to LVT and RVT, repair may add SLVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Macro views
RAM_VIEWS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
RF_VIEWS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
RF_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export TNS_END_PERCENT = 100

# Repair leaves headroom under the slew and capacitance limits, which the
# tree, hold buffers and extraction later eat into, and keeps the port
# buffers, which timing repair would otherwise take out
export SLEW_MARGIN = 15
export CAP_MARGIN = 10
export SKIP_BUFFER_REMOVAL = 1
export SCAN_CHAIN_MAX = 1000

# Clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export LEVEL_SDC = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).func.sdc
export LEVEL_SHIFT_SDC = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).shift.sdc
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Routing
export MIN_ROUTING_LAYER = M2
