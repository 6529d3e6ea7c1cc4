# Late index change on the routed hash, with gatesyn and laypnr

ifeq ($(filter eco/patch.mk,$(MAKEFILE_LIST)),)
include eco/patch.mk
endif

ECO_SRC ?= build/eco/src
ECO_WORK = build/rce_hash_eco
ECO_RESULTS ?= $(ECO_WORK)/results
ECO_VIEWS ?= build/views/rce_hash_eco
ECO_FROZEN = $(rce_hash_RESULTS)
ECO_SLOW_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*))

# The flow's own make on the ECO's folders. The frozen layout's folders are
# only read.
ECO_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rce_hash/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_WORK) \
  FLOW_VARIANT=eco \
  RESULTS_DIR=$(CURDIR)/$(ECO_RESULTS) \
  LOG_DIR=$(CURDIR)/$(ECO_WORK)/logs \
  REPORTS_DIR=$(CURDIR)/$(ECO_WORK)/reports \
  OBJECTS_DIR=$(CURDIR)/$(ECO_WORK)/objects \
  OPENROAD_EXE=$(LAYOUT) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO_WORK)/synth.v

.PHONY: eco-hash eco-hash-check views-hash-eco

# Synthesis of the patched RTL. The synthesis script reads rtl/ and
# constraints/ of its working folder, so it runs in a copy of both.
$(ECO_WORK)/synth.v: $(ECO_SRC)/patched.txt tools/synth.tcl constraints/rce_hash.func.sdc
	@rm -rf $(ECO_WORK)/synth_src
	@mkdir -p $(ECO_WORK)/synth_src/constraints
	cp -r $(ECO_SRC)/rtl $(ECO_WORK)/synth_src/rtl
	cp constraints/rce_hash.func.sdc $(ECO_WORK)/synth_src/constraints/
	cd $(ECO_WORK)/synth_src && FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	  $(SYNTHESIS) $(CURDIR)/tools/synth.tcl rce_hash $(CURDIR)/$(ECO_WORK) > $(CURDIR)/$(ECO_WORK)/synth.log 2>&1 \
	  || (tail -20 $(CURDIR)/$(ECO_WORK)/synth.log; exit 1)
	@grep -E 'FLOW-04[0-6]' $(ECO_WORK)/synth.log || true

# Places on each index path where the z term can go, from the frozen netlist
$(ECO_WORK)/index_points.tsv: $(ECO_FROZEN)/6_final.odb eco/index_points.py
	@mkdir -p $(@D)
	@echo "== eco: index points in $(ECO_FROZEN)/6_final.v"
	@python3 eco/index_points.py --netlist $(ECO_FROZEN)/6_final.v --liberty $(ECO_SLOW_LIBS) --out $@ \
	  > $(ECO_WORK)/index_points.log || { tail -5 $(ECO_WORK)/index_points.log; exit 1; }
	@tail -1 $(ECO_WORK)/index_points.log

# The change on the signed-off database, written as the fill stage of the
# ECO's own variant, whose final report and GDS merge the flow then runs
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_FROZEN)/6_final.odb $(ECO_WORK)/index_points.tsv eco/hash_eco.tcl
	@mkdir -p $(@D)
	rm -f $(@D)/6_*
	cp $(ECO_FROZEN)/6_final.sdc $(@D)/6_1_fill.sdc
	cp $(ECO_FROZEN)/6_final.sdc $(@D)/6_final.sdc
	ECO_START=$(CURDIR)/$(ECO_FROZEN)/6_final.odb \
	ECO_SPEF=$(CURDIR)/$(ECO_FROZEN)/6_final.spef \
	ECO_POINTS=$(CURDIR)/$(ECO_WORK)/index_points.tsv \
	  $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/hash_eco.tcl RUN_LOG_NAME_STEM=5_eco > $(ECO_WORK)/eco.log 2>&1 \
	  || { grep -E 'Error|ERROR' $(ECO_WORK)/eco.log | tail -5; tail -20 $(ECO_WORK)/eco.log; exit 1; }
	@grep -E '^eco:' $(ECO_WORK)/eco.log

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_report do-gds > $(ECO_WORK)/final.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/final.log; exit 1; }
	python3 scripts/gds_dates.py $(ECO_RESULTS)/6_final.gds
	@ls -l $(@D)/6_final.*

# The change reaches every index bit of the new synthesis and of the ECO'd
# layout, and the new and changed cells stay under 3% of the hash's own
eco-hash-check: $(ECO_RESULTS)/6_final.odb $(ECO_WORK)/synth.v
	@echo "== eco: the change in the new synthesis"
	@python3 eco/index_points.py --check --netlist $(ECO_WORK)/synth.v --liberty $(ECO_SLOW_LIBS)
	@echo "== eco: the change in the ECO'd layout"
	@python3 eco/index_points.py --check --netlist $(ECO_RESULTS)/6_final.v --liberty $(ECO_SLOW_LIBS)
	@echo "== eco: cells touched"
	@python3 scripts/eco_count.py $(ECO_FROZEN)/6_final.def $(ECO_RESULTS)/6_final.def

eco-hash: eco-hash-check

# Views of the ECO'd hash, one corner a session, as the frozen hash's
$(ECO_VIEWS)/rce_hash.lef: $(ECO_RESULTS)/6_final.odb flow/abstract.tcl scripts/abstract_pins.py constraints/rce_hash.func.sdc
	rm -rf $(ECO_WORK)/abstract
	for corner in slow typical fast; do \
	  DATABASE=$(ECO_RESULTS)/6_final.odb SPEF_FILE=$(ECO_RESULTS)/6_final.spef \
	    LEVEL=rce_hash ABSTRACT_DIR=$(ECO_WORK)/abstract ABSTRACT_CORNER=$$corner \
	    FLOW_HOME=$(FLOW_HOME) $(LAYOUT) -exit -no_init flow/abstract.tcl > $(ECO_WORK)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_WORK)/abstract_$$corner.log; exit 1; }; \
	done
	python3 scripts/abstract_pins.py $(ECO_WORK)/abstract/rce_hash.lef --gds $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $(ECO_VIEWS)/
	cp $(ECO_WORK)/synth.v $(ECO_VIEWS)/synth.v
	cp constraints/rce_hash.func.sdc constraints/rce_hash.shift.sdc $(ECO_VIEWS)/
	cp $(ECO_WORK)/abstract/rce_hash_*.lib $(ECO_VIEWS)/
	cp $(ECO_WORK)/abstract/rce_hash.lef $@

views-hash-eco: eco-hash $(ECO_VIEWS)/rce_hash.lef
	@ls -l $(ECO_VIEWS)

# Top on the ECO'd hash: its generated sign-off configuration and its GDS
# merged with the ECO'd hash layout
ifeq ($(filter eco/top.mk,$(MAKEFILE_LIST)),)
include eco/top.mk
endif
