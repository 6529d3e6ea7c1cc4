# Hash partition

export DESIGN_NAME = rce_hash
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/rce_hash.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/rce_hash.func.sdc
export ADDITIONAL_LEFS = $(RAM_VIEWS)
export ADDITIONAL_LIBS = $(RAM_LIBS)

# Macro and pin placement of this level
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/rce_hash/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/rce_hash/pins.tcl

# Outline: eight banks as two columns of four, 336 um, with about 3 um clear
# above and below, and the width that gives 63% utilization at the floorplan
export DIE_AREA = 0 0 66.312 342.36
export CORE_AREA = 0 0 66.312 342.36

# Partitions route M1 to M6 and carry their grid up to M6
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# Repair the scan enable and test mode trees after the clock tree
export REPAIR_TEST_NETS = 1

# Inputs whose first registers get hold buffers of their own for shift
export PORT_HOLD_PORTS = core_rst_n

# Spare cells for the index ECO, placed beside each index after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl

# Cut the scan enable tree's wires at 50 um. With the spare cells beside
# the index units, one enable net ran 167 um along a bank column to 32
# loads and reached 0.386 ns of slew at SS.
export TEST_NET_MAX_WIRE_LENGTH = 50
