# Cluster partition

export DESIGN_NAME = rce_cluster
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/rce_cluster.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/rce_cluster.func.sdc
export ADDITIONAL_LEFS = $(RAM_VIEWS) $(RF_VIEWS)
export ADDITIONAL_LIBS = $(RAM_LIBS) $(RF_LIBS)

# Macro and pin placement of this level
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/rce_cluster/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/rce_cluster/pins.tcl

# Outline: 612 rows (165.24 um) to stand beside half the hash, and the width
# that gives 62% utilization at the floorplan
export DIE_AREA = 0 0 207.954 165.24
export CORE_AREA = 0 0 207.954 165.24

# Partitions route M1 to M6 and carry their grid up to M6
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# Repair the scan enable and test mode trees after the clock tree, with
# wires cut at 50 um. The macro gates beside the SRAMs and register files
# put test_mode pins at the macros' edges, which reached 0.415 ns of slew.
export REPAIR_TEST_NETS = 1
export TEST_NET_MAX_WIRE_LENGTH = 50

# Repair hold in shift with 5 ps more margin than in func. In shift the
# inputs have no delay, and routing took 15 ps from a configuration input
# whose register is clocked 31 ps after the mean.
export SHIFT_HOLD_SLACK_MARGIN = 20

# Inputs whose first registers get hold buffers of their own for shift.
# The probe responses missed hold in shift at FF by 4.3 ps once the macro
# gates moved up the tree; their func setup keeps about 96 ps at SS.
export PORT_HOLD_PORTS = core_rst_n ray_* probe_rsp_*

# The scan enable and test mode trees gained 4% of slew from placement to
# the routed layout, past the 15% headroom that the other levels keep
export SLEW_MARGIN = 30

# Each SRAM and register-file clock pin is driven by a clock gate of its
# own, sized after the clock tree for the macro pin's load and hung high
# enough in the tree that its macro is clocked at most 10 ps after its
# nearest register
export MACRO_GATE_CELL = ICGx4_ASAP7_75t_R
export MACRO_GATE_MAX_LATE = 10
