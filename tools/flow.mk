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

# The stage check, the picture, the views and flat timing only read a layout
FLOW_SETTINGS = $(filter-out flow/check_stage.tcl flow/picture.tcl flow/abstract.tcl flow/handoff_sdc.tcl flow/flat_timing.tcl,$(wildcard flow/*.tcl)) flow/common.mk \
  tools/route_repair.tcl

# Stages are redone when the content of their inputs changes, not their
# dates. A stamp holds the sha256 of every input and is rewritten only when
# that list changes, so a stage depends on its stamp alone. A stamp that
# does not exist yet takes the date of the output it guards when that
# output is newer than every input, so an existing build is not redone.
# $(1) output guarded, $(2) inputs
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(2) > $@.new
	@if [ -f $@ ] && cmp -s $@.new $@; then rm $@.new; \
	elif [ ! -f $@ ] && [ -f $(1) ] && [ -z "$$(find $(2) -newer $(1))" ]; then \
	  mv $@.new $@; touch -r $(1) $@; echo "stamp: $@ started from the date of $(1)"; \
	else mv $@.new $@; echo "stamp: inputs of $(1) changed"; fi
endef

.PHONY: FORCE

# Hooks that one kind of level never runs, left out of its layout stamp
NOT_USED_BY_rce_hash = flow/macros.tcl flow/pins.tcl flow/pdn_top.tcl tools/route_repair.tcl
NOT_USED_BY_rce_cluster = $(NOT_USED_BY_rce_hash) flow/spares.tcl
NOT_USED_BY_rce_top = flow/pdn_partition.tcl flow/spares.tcl

# Rules of one level: $(1) short name, $(2) module, $(3) views it builds on,
# $(4) the targets that make those views
define level_rules
$(2)_RESULTS = build/$(2)/results/asap7/$(2)/base
# The flow's own make is not safe in parallel, so each level runs it alone
$(2)_FLOW = $$(MAKE) -j1 --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(CURDIR)/flow/$(2)/config.mk \
  WORK_HOME=$$(CURDIR)/build/$(2) \
  OPENROAD_EXE=$$(LAYOUT) \
  NUM_CORES=$$(NUM_CORES) \
  DONT_USE_CELLS='$$(FLOW_DONT_USE)' \
  SYNTH_NETLIST_FILES=$$(CURDIR)/build/$(2)/synth.v \
  -o $$(CURDIR)/$$($(2)_RESULTS)/1_2_yosys.v \
  -o $$(CURDIR)/$$($(2)_RESULTS)/1_2_yosys.sdc \
  $$(foreach file,$$($(2)_LAYOUT_INPUTS),-o $$(CURDIR)/$$(file))

# The flow's own make judges hooks, constraints and abstracts by date, so
# it is told to take them as old. A change of their content is caught by
# the layout stamp below, which starts the level afresh.
$(2)_LAYOUT_INPUTS = constraints/$(2).func.sdc constraints/$(2).shift.sdc \
  $$(filter-out $$(NOT_USED_BY_$(2)),$$(FLOW_SETTINGS)) $$(wildcard flow/$(2)/*) \
  $$(foreach lef,$(3),$$(wildcard $$(dir $$(lef))*))

# The level's own sources, as its design.json lists them
$(2)_RTL = $$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(2).json"))["files"]))')

build/$(2)/synth.sha256: FORCE
	$$(call content_stamp,build/$(2)/synth.v,$$($(2)_RTL) constraints/$(2).func.sdc tools/synth.tcl)

build/$(2)/synth.v: build/$(2)/synth.sha256
	@mkdir -p build/$(2)
	FLOW_HOME=$$(FLOW_HOME) NUM_CORES=$$(NUM_CORES) $$(SYNTHESIS) tools/synth.tcl $(2) build/$(2) > build/$(2)/synth.log 2>&1 \
	  || (tail -20 build/$(2)/synth.log; exit 1)
	@grep -E 'FLOW-04[0-6]' build/$(2)/synth.log || true

# Hand the netlist to the flow in place of its own synthesis, and drop every
# later result, which make would otherwise keep. Any change of the layout's
# scripts or settings starts the level afresh.
build/$(2)/layout.sha256: build/$(2)/synth.v $(3) FORCE
	$$(call content_stamp,$$($(2)_RESULTS)/1_2_yosys.v,build/$(2)/synth.v $$($(2)_LAYOUT_INPUTS))

$$($(2)_RESULTS)/1_2_yosys.v: build/$(2)/layout.sha256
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

# The flow merges the GDS at every make, with the merge's date in its
# headers; fixed dates keep the same layout the same file
final-$(1): route-$(1)
	$$($(2)_FLOW) finish
	python3 scripts/gds_dates.py $$($(2)_RESULTS)/6_final.gds
endef

$(eval $(call level_rules,hash,rce_hash))
$(eval $(call level_rules,cluster,rce_cluster))
$(eval $(call level_rules,top,rce_top,build/rce_cluster/abstract/rce_cluster.lef build/rce_hash/abstract/rce_hash.lef,build/rce_cluster/abstract/rce_cluster.lef build/rce_hash/abstract/rce_hash.lef))

# Views of a level, one corner a session. VIEW_STAGE = final takes them
# from the routed layout with its extracted parasitics, VIEW_STAGE = place
# from the placed one with estimated wires, so that the top can be placed
# early. The top's timing model reads its partitions' views of the same
# corner.
VIEW_STAGE ?= final
VIEW_DATABASE = $(if $(filter final,$(VIEW_STAGE)),6_final.odb,3_place.odb)
VIEW_SPEF = $(if $(filter final,$(VIEW_STAGE)),6_final.spef)

# Rules of one level: $(1) short name, $(2) module, $(3) folders of the
# partition views that it holds, $(4) the targets that make those views
define abstract_rules
build/$(2)/view_stage.txt: FORCE
	@mkdir -p $$(@D)
	@echo $$(VIEW_STAGE) | cmp -s - $$@ || echo $$(VIEW_STAGE) > $$@

build/$(2)/abstract/$(2).lef: $$($(2)_RESULTS)/$$(VIEW_DATABASE) flow/abstract.tcl scripts/abstract_pins.py constraints/$(2).func.sdc build/$(2)/view_stage.txt \
  $$(foreach dir,$(3),$$(wildcard $$(dir)/*.lib))
	rm -rf build/$(2)/abstract
	for corner in slow typical fast; do \
	  DATABASE=$$< SPEF_FILE=$$(if $$(VIEW_SPEF),$$($(2)_RESULTS)/$$(VIEW_SPEF)) \
	    LEVEL=$(2) ABSTRACT_DIR=build/$(2)/abstract ABSTRACT_CORNER=$$$$corner PARTITION_VIEWS="$(3)" \
	    FLOW_HOME=$$(FLOW_HOME) $$(LAYOUT) -exit -no_init flow/abstract.tcl > build/$(2)/abstract_$$$$corner.log 2>&1 \
	    || { tail -20 build/$(2)/abstract_$$$$corner.log; exit 1; }; \
	done
	python3 scripts/abstract_pins.py build/$(2)/abstract/$(2).lef $$(if $$(filter final,$$(VIEW_STAGE)),--gds $$($(2)_RESULTS)/6_final.gds)
	echo "$$(VIEW_STAGE) $$<" > build/$(2)/abstract/source.txt

# The top takes a partition's views from the layout at hand. Only a
# missing layout is built from here; make final-hash and the like bring a
# partition up to date with its sources.
$$($(2)_RESULTS)/6_final.odb:
	$$(MAKE) --no-print-directory final-$(1)

$$($(2)_RESULTS)/3_place.odb:
	$$(MAKE) --no-print-directory place-$(1)

.PHONY: abstract-$(1) views-$(1)
abstract-$(1): $$(if $$(filter final,$$(VIEW_STAGE)),final-$(1),place-$(1)) $(4)
	$$(MAKE) --no-print-directory build/$(2)/abstract/$(2).lef

# Views of a routed level: GDS, LEF, Liberty, netlist, SPEF, SDC, and the
# DEF and synthesized netlist that a partition's sign-off reads
views-$(1): abstract-$(1)
	@mkdir -p build/views/$(2)
	cp $$($(2)_RESULTS)/6_final.gds $$($(2)_RESULTS)/6_final.def $$($(2)_RESULTS)/6_final.v $$($(2)_RESULTS)/6_final.spef build/views/$(2)/
	cp build/$(2)/synth.v build/views/$(2)/synth.v
	cp build/$(2)/abstract/$(2).lef build/$(2)/abstract/$(2)_*.lib build/views/$(2)/
	cp constraints/$(2).func.sdc constraints/$(2).shift.sdc build/views/$(2)/
	@ls -l build/views/$(2)
endef

$(eval $(call abstract_rules,hash,rce_hash))
$(eval $(call abstract_rules,cluster,rce_cluster))
$(eval $(call abstract_rules,top,rce_top,build/views/rce_cluster build/views/rce_hash,views-cluster views-hash))
