# Synthesis with gatesyn, layout with OpenROAD-flow-scripts on laypnr

FLOW_HOME ?= /opt/orfs/flow
SYNTHESIS ?= gatesyn
LAYOUT ?= /usr/local/bin/laypnr
NUM_CORES ?= 4

# Cells the layout steps may not pick: the platform's weak and mid-size
# cells, flops without a scan twin, latches and the larger clock gates
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* \
  DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

RTL_FILES = $(wildcard rtl/*.sv)

FLOW_SETTINGS = $(wildcard flow/*.tcl) flow/common.mk

# Rules of one level: $(1) short name, $(2) module, $(3) views it builds on,
# $(4) the targets that make those views
define level_rules
$(2)_RESULTS = build/$(2)/results/asap7/$(2)/base
$(2)_FLOW = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(CURDIR)/flow/$(2)/config.mk \
  WORK_HOME=$$(CURDIR)/build/$(2) \
  OPENROAD_EXE=$$(LAYOUT) \
  NUM_CORES=$$(NUM_CORES) \
  DONT_USE_CELLS='$$(FLOW_DONT_USE)' \
  SYNTH_NETLIST_FILES=$$(CURDIR)/build/$(2)/synth.v \
  -o $$(CURDIR)/$$($(2)_RESULTS)/1_2_yosys.v \
  -o $$(CURDIR)/$$($(2)_RESULTS)/1_2_yosys.sdc

build/$(2)/synth.v: $$(RTL_FILES) constraints/$(2).func.sdc tools/synth.tcl
	@mkdir -p build/$(2)
	FLOW_HOME=$$(FLOW_HOME) NUM_CORES=$$(NUM_CORES) $$(SYNTHESIS) tools/synth.tcl $(2) build/$(2) > build/$(2)/synth.log 2>&1 \
	  || (tail -20 build/$(2)/synth.log; exit 1)
	@grep -E 'FLOW-04[0-6]' build/$(2)/synth.log || true

# Hand the netlist to the flow in place of its own synthesis, and drop every
# later result, which make would otherwise keep. Any change of the layout's
# scripts or settings starts the level afresh.
$$($(2)_RESULTS)/1_2_yosys.v: build/$(2)/synth.v constraints/$(2).func.sdc $$(FLOW_SETTINGS) flow/$(2)/config.mk $(3)
	@mkdir -p $$(@D)
	rm -f $$(@D)/[1-6]_*
	cp build/$(2)/synth.v $$@
	cp constraints/$(2).func.sdc $$(@D)/1_2_yosys.sdc

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1)
synth-$(1): build/$(2)/synth.v

floorplan-$(1): $(4) $$($(2)_RESULTS)/1_2_yosys.v
	$$($(2)_FLOW) floorplan
	DATABASE=$$($(2)_RESULTS)/2_floorplan.odb DEF_FILE=build/$(2)/floorplan.def $$(LAYOUT) -exit -no_init flow/write_def.tcl

place-$(1): floorplan-$(1)
	$$($(2)_FLOW) place
	DATABASE=$$($(2)_RESULTS)/3_place.odb DEF_FILE=build/$(2)/placed.def $$(LAYOUT) -exit -no_init flow/write_def.tcl
	DATABASE=$$($(2)_RESULTS)/3_place.odb LEVEL=$(2) FLOW_HOME=$$(FLOW_HOME) \
	  $$(LAYOUT) -exit -no_init -threads $$(NUM_CORES) flow/report_place.tcl > build/$(2)/place_timing.txt
	@tail -30 build/$(2)/place_timing.txt

cts-$(1): place-$(1)
	$$($(2)_FLOW) cts

route-$(1): cts-$(1)
	$$($(2)_FLOW) route

final-$(1): route-$(1)
	$$($(2)_FLOW) finish
endef

$(eval $(call level_rules,hash,rce_hash))
$(eval $(call level_rules,cluster,rce_cluster))
$(eval $(call level_rules,top,rce_top,build/rce_cluster/abstract/rce_cluster.lef build/rce_hash/abstract/rce_hash.lef,abstract-hash abstract-cluster))

# Partition abstracts from the placed layout, one corner a session
define abstract_rules
build/$(2)/abstract/$(2).lef: $$($(2)_RESULTS)/3_place.odb flow/abstract.tcl constraints/$(2).func.sdc
	for corner in slow typical fast; do \
	  DATABASE=$$< LEVEL=$(2) ABSTRACT_DIR=build/$(2)/abstract ABSTRACT_CORNER=$$$$corner \
	    FLOW_HOME=$$(FLOW_HOME) $$(LAYOUT) -exit -no_init flow/abstract.tcl > build/$(2)/abstract_$$$$corner.log 2>&1 \
	    || { tail -20 build/$(2)/abstract_$$$$corner.log; exit 1; }; \
	done

.PHONY: abstract-$(1)
abstract-$(1): place-$(1)
	$$(MAKE) --no-print-directory build/$(2)/abstract/$(2).lef
endef

$(eval $(call abstract_rules,hash,rce_hash))
$(eval $(call abstract_rules,cluster,rce_cluster))
