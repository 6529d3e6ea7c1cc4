# Raycaster top level

export DESIGN_NAME = rce_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/rce_top.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/rce_top.func.sdc

# Partitions by their abstracts
PARTITIONS = rce_cluster rce_hash
export ADDITIONAL_LEFS = $(foreach p,$(PARTITIONS),$(PROJECT_ROOT)/build/$(p)/abstract/$(p).lef)
export ADDITIONAL_LIBS = $(foreach p,$(PARTITIONS),$(PROJECT_ROOT)/build/$(p)/abstract/$(p)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach p,$(PARTITIONS),$(PROJECT_ROOT)/build/$(p)/abstract/$(p)_fast.lib)

# Outline: the partitions with 12 um channels, a 19.44 um south strip and a
# 26.19 um north strip, widened to an aspect of 1.43
export DIE_AREA = 0 0 556.038 387.99
export CORE_AREA = 0 0 556.038 387.99

# The top routes M1 to M7; M8 and M9 carry power
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl

# The last two chains are the fabric domain's
export SCAN_FABRIC_CHAINS = 2
