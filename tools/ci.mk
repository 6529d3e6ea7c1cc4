# CI checks of the layout flow and the equivalence checker

FLOW_CHECK_DIR ?= build/flow_check
FLOW_CHECK_TIMEOUT ?= 1800
EQUIV_DIR ?= build/equiv
EQUIV_WALL_S ?= 3600
PENDING ?= signoff/pending
SYNTHESIS ?= gatesyn
LAYOUT ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# Latest database of a level, newest stage first. FLOW_CHECK_FILE and
# EQUIV_DATABASE replace it with a given DEF or database.
latest_database = $(firstword $(wildcard $(foreach stage,6_final 5_route 4_cts 3_place,build/$(1)/results/asap7/$(1)/base/$(stage).odb)))
stage_of = $(if $(filter 5_% 6_% %routed.def,$(notdir $(1))),route,$(if $(filter 4_%,$(notdir $(1))),cts,place))

EQUIV_LIBS = $(foreach vt,L R SL,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
rtl_of = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

.PHONY: flow-check equiv

# Rules of one level: $(1) short name, $(2) module, $(3) partitions taken as boxes
define ci_rules
.PHONY: flow-check-$(1) equiv-$(1)

flow-check-$(1):
	@mkdir -p $(FLOW_CHECK_DIR)/$(2)
	@design=$$(or $$(FLOW_CHECK_FILE),$$(call latest_database,$(2))); \
	if [ -z "$$$$design" ] || [ ! -f "$$$$design" ]; then \
	  echo "FAIL flow check $(2): no placed database under build/$(2)"; exit 1; fi; \
	report=$(FLOW_CHECK_DIR)/$(2)/flow_check.txt; \
	echo "== flow check $(2): $$$$design, stage $$(call stage_of,$$(or $$(FLOW_CHECK_FILE),$$(call latest_database,$(2))))"; \
	start=$$$$(date +%s); \
	LEVEL=$(2) DESIGN_FILE=$$$$design STAGE=$$(call stage_of,$$(or $$(FLOW_CHECK_FILE),$$(call latest_database,$(2)))) \
	  SDC_FILE=$$(or $$(FLOW_CHECK_SDC),constraints/$(2).func.sdc) \
	  DRC_REPORT=build/$(2)/reports/asap7/$(2)/base/5_route_drc.rpt REPORT=$$$$report FLOW_HOME=$(FLOW_HOME) \
	  timeout $(FLOW_CHECK_TIMEOUT) $(LAYOUT) -exit -no_init -threads $(NUM_CORES) flow/check_stage.tcl > $$$$report 2>&1; \
	status=$$$$?; \
	echo "   stage check took $$$$(( $$$$(date +%s) - start )) s, exit $$$$status"; \
	python3 scripts/check_flow.py $(2) $$$$report --pending $(PENDING) || exit 1; \
	if [ $$$$status -ne 0 ]; then echo "FAIL flow check $(2): the stage check ended with exit $$$$status"; exit 1; fi

# Prove the latest netlist equal to the RTL. The checker refuses inputs in
# its working folder and paths through links, so it runs in the real
# folder with its inputs one level below.
equiv-$(1):
	@mkdir -p $(EQUIV_DIR)/$(2)
	@run=$$$$(realpath $(EQUIV_DIR)/$(2)); rm -rf $$$$run/*; mkdir -p $$$$run/in; \
	database=$$(or $$(EQUIV_DATABASE),$$(call latest_database,$(2))); \
	if [ -z "$$$$database" ]; then echo "FAIL equiv $(2): no database under build/$(2)"; exit 1; fi; \
	echo "== equiv $(2): $(or $(EQUIV_NETLIST),$$$$database) against the RTL"; \
	start=$$$$(date +%s); \
	if [ -n "$(EQUIV_NETLIST)" ]; then cp $(EQUIV_NETLIST) $$$$run/in/net.v; \
	else DATABASE=$$$$database NETLIST=$$$$run/in/net.v $(LAYOUT) -exit -no_init tools/equiv/netlist.tcl > $$$$run/netlist.log 2>&1 \
	  || { tail -5 $$$$run/netlist.log; echo "FAIL equiv $(2): no netlist"; exit 1; }; fi; \
	$(SYNTHESIS) ref --top $(2) $$(addprefix --lib ,$$(EQUIV_LIBS)) $(addprefix --blackbox ,$(3)) --remove-port scan_out \
	  --findings $$$$run/in/ref.findings -o $$$$run/in/ref.v $$(call rtl_of,$(2)) > $$$$run/ref.log 2>&1 \
	  || { tail -5 $$$$run/ref.log; echo "FAIL equiv $(2): no reference"; exit 1; }; \
	sed -e 's|@FLOW_HOME@|$(FLOW_HOME)|g' -e 's|@WALL_S@|$(EQUIV_WALL_S)|g' tools/equiv/$(2).yaml > $$$$run/job.yaml; \
	if [ -d build/$(2)/stages ]; then cp -r build/$(2)/stages $$$$run/in/st; echo "hints: ['in/st']" >> $$$$run/job.yaml; fi; \
	echo "   netlist and reference ready after $$$$(( $$$$(date +%s) - start )) s"; \
	cd $$$$run && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	grep -m1 -o 'Verdict: .\{0,200\}' eqcheck.out | sed 's/^/   /'; \
	echo "   took $$$$(( $$$$(date +%s) - start )) s"; \
	if [ $$$$status -eq 0 ]; then echo "PASS equiv $(2)"; else \
	  grep -m3 'Found difference\|suspect' eqcheck.out | cut -c1-240 | sed 's/^/   /'; \
	  echo "FAIL equiv $(2): exit $$$$status, log $$$$run/eqcheck.out"; exit 1; fi

flow-check: flow-check-$(1)
equiv: equiv-$(1)
endef

$(eval $(call ci_rules,hash,rce_hash))
$(eval $(call ci_rules,cluster,rce_cluster))
$(eval $(call ci_rules,top,rce_top,rce_cluster rce_hash))
