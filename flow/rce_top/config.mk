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

# Outline: the partitions with 12 um channels, a 27 um south strip and a
# 54 um north strip, widened to an aspect of 1.40
export DIE_AREA = 0 0 594.0 423.36
export CORE_AREA = 0 0 594.0 423.36

# The top routes M1 to M7; M8 and M9 carry power
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl

# The last two chains are the fabric domain's, and the flops behind each
# clock gate stay together on their chain
export SCAN_FABRIC_CHAINS = 2
export SCAN_ORDER_BY_GATE = 1

# Read data registers whose inputs get hold buffers of their own
export PORT_HOLD_PORTS = fetch_axi_rdata*

# Placement: no buffering inside global placement. At the top it buffers the
# long nets between partitions while cells still move, and the density force
# then pushes those buffers into the empty margins and strips, so that a
# buffered net winds round the die. Repair after global placement buffers
# each net along its final route instead.
export GPL_TIMING_DRIVEN = 0

# Place the cells outside the units' regions after global placement, and
# have repair buffers join the region they are put in
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/rce_top/free_cells.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/rce_top/join_regions.tcl

# Partition layouts for the GDS merge
export ADDITIONAL_GDS = $(foreach p,$(PARTITIONS),$(PROJECT_ROOT)/build/$(p)/results/asap7/$(p)/base/6_final.gds)

# Clock tree: leaves aim under the 60 ps clock slew limit at TT with the
# slow corner's edges. A skew limit of 45 ps has the tree builder balance
# the partitions' clock pins, their views' latency counted, against the
# top's registers: at the tree, the partitions' insides then lie within
# 17 ps of each other (77 ps without) and the port registers within 46 ps
# (65 ps), and the routed layout meets the 35.5 ps port window at every
# corner (runs/top-closure.rst)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L -max_slew 50 -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 45

# Port registers behind a clock gate are clocked a gate and a buffer after
# their neighbours, and the fetch unit's AXI registers reached 50 ps past
# the registers' mean at SS, over the 35.5 ps window. A gate is raised
# while one of its port registers lies more than 25 ps after the mean, and
# a raise is taken back where it puts one of them more than 25 ps ahead of
# it (arrivals with the 5% late derate, as the flow times them).
export PORT_GATE_MAX_LATE = 25
export PORT_GATE_MAX_EARLY = 25

# The keyframe input stage, the insert queue and the south strip's port
# registers then lay up to 44.6 ps ahead of the mean at SS. A leaf with a
# port register more than 20 ps ahead, and no sink more than 5 ps after
# the mean, gets a tree buffer ahead of its loads (about 25 ps).
export PORT_LEAF_MAX_EARLY = 20
export PORT_LEAF_MAX_LATE = 5

# Routing: no repair at global route. Its wire estimates clocked the
# writer's gated queues about 100 ps late and added 7,000 to 13,000 hold
# buffers, which overflowed the north strip; routed and extracted, the
# same layout missed hold by 0.9 ps without them. Setup, hold and limits
# are repaired on the routed layout instead, on extracted wires.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/rce_top/post_route.tcl
export ROUTE_REPAIR_ROUNDS = 3
export ROUTE_REPAIR_HOLD_MARGIN = 5

# The routed repair's extraction read the layout of run top-4fac576 18 to
# 23 ps better in setup than sign-off's extraction did (u_control's status
# path: +16.5 ps against -6.3 ps): the repair aims that much past zero
export ROUTE_REPAIR_SETUP_MARGIN = 20

# A wider slew margin for the routed repair than the flow's 15%. At 15%
# run top-4fac576 left 4 pins of the scan-enable tree over the limit at
# sign-off; under the function mode's case analysis the timer gives that
# tree no slew, so no margin reaches it directly (runs/top-closure.rst)
export ROUTE_REPAIR_SLEW_MARGIN = 30

# The last setup and slew misses that sign-off's extraction finds beyond
# the repair's are mended by threshold swaps, which keep the routed wires
# (flow/rce_top/last_violations.tcl)

# Port registers that routing leaves outside the port window of sign-off's
# clocks group (35.45 ps from the mean arrival of the clock's registers at
# SS) take a tree buffer of another threshold on the routed layout. The
# tree step's estimates missed by up to 40 ps at the routed layout of
# commit 05f4bb6 (keyframe and insert stages early, fetch read data late).
# The margin covers the difference between this stage's arrivals and
# sign-off's: with 4 ps the flow held every port register within 31.5 ps,
# and sign-off found insert_spare_data[51] 37.5 ps early.
export PORT_WINDOW = 35.45
export PORT_WINDOW_MARGIN = 8
