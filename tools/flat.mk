# Flat timing of the top over its partitions, on laypnr's timer
#
# Include from the top Makefile, or run alone:
#   make -f tools/flat.mk flat          the sign-off runs' netlists and SPEF
#   make -f tools/flat.mk flat-placed   the placed databases, with estimated wires

FLOW_HOME ?= /opt/orfs/flow
LAYOUT ?= /usr/local/bin/laypnr
FLAT_DIR ?= build/flat
FLAT_THREADS ?= 2

# Output folders of the levels' sign-off runs, judged as extracted. Set
# FLAT_PARASITICS = estimated and FLAT_CLOCKS = ideal for levels that are
# not yet routed, and FLAT_NAME to keep such a run apart.
FLAT_TOP ?= build/signoff/rce_top
FLAT_CLUSTER ?= build/signoff/rce_cluster
FLAT_HASH ?= build/signoff/rce_hash
FLAT_PARASITICS ?= spef
FLAT_CLOCKS ?= propagated
FLAT_NAME ?= signoff

FLAT_LEVELS = rce_top rce_cluster rce_hash

.PHONY: flat flat-placed flat-placed-inputs

# One session for each mode and corner, then the table of all four.
# $(1) run name, $(2) parasitics, $(3) clocks, $(4) top, $(5) cluster, $(6) hash
define flat_run
	@mkdir -p $(FLAT_DIR)/runs/$(1)
	@fail=0; for mode in func shift; do for corner in SS FF; do \
	  run=$(FLAT_DIR)/runs/$(1)/$${mode}_$$corner; \
	  echo "== flat timing $(1): $$mode at $$corner"; \
	  FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_PARASITICS=$(2) FLAT_CLOCKS=$(3) \
	    FLAT_TOP=$(4) FLAT_CLUSTER=$(5) FLAT_HASH=$(6) FLAT_REPORT_DIR=$$run \
	    $(LAYOUT) -exit -no_init -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $$run.log 2>&1; status=$$?; \
	  grep -h '^flat timing:\|^FAIL\|^Error' $$run.log | sed 's/^/   /'; \
	  if [ $$status -ne 0 ]; then echo "   session exit $$status, log $$run.log"; fail=1; fi; \
	done; done; \
	python3 scripts/flat_summary.py $(FLAT_DIR)/runs/$(1) || fail=1; \
	exit $$fail
endef

flat:
	$(call flat_run,$(FLAT_NAME),$(FLAT_PARASITICS),$(FLAT_CLOCKS),$(FLAT_TOP),$(FLAT_CLUSTER),$(FLAT_HASH))

# Netlists and wire estimates of the placed levels, laid out as the
# sign-off runs lay out theirs
flat-placed-inputs:
	@for level in $(FLAT_LEVELS); do \
	  database=build/$$level/results/asap7/$$level/base/3_place.odb; \
	  echo "== flat inputs of $$level from $$database"; \
	  mkdir -p $(FLAT_DIR)/placed; \
	  DATABASE=$$database OUT_DIR=$(FLAT_DIR)/placed/$$level FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT) -exit -no_init -threads $(FLAT_THREADS) scripts/flat_placed_inputs.tcl > $(FLAT_DIR)/placed/$$level.log 2>&1 \
	    || { tail -5 $(FLAT_DIR)/placed/$$level.log; echo "FAIL flat inputs of $$level"; exit 1; }; \
	done

flat-placed: flat-placed-inputs
	$(call flat_run,placed,estimated,ideal,$(FLAT_DIR)/placed/rce_top,$(FLAT_DIR)/placed/rce_cluster,$(FLAT_DIR)/placed/rce_hash)

# The top timed on its partitions' timing views, as its sign-off run times
# it, against flat timing, pin by pin: one laypnr session a mode and corner
# on the views (scripts/view_timing.tcl) and one flat (FLAT_PIN_SLACK=1),
# then scripts/view_compare.py. FLAT_VIEW_DIRS names the view folders, and
# FLAT_HASH the hash's sign-off run, so that the ECO'd hash is compared
# with its own views.
FLAT_VIEW_DIRS ?= build/views/rce_cluster build/views/rce_hash

.PHONY: flat-views
flat-views:
	@mkdir -p $(FLAT_DIR)/views/$(FLAT_NAME)
	@fail=0; for mode in func shift; do for corner in SS FF; do \
	  run=$(FLAT_DIR)/views/$(FLAT_NAME); \
	  echo "== views against flat timing $(FLAT_NAME): $$mode at $$corner"; \
	  FLOW_HOME=$(FLOW_HOME) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_TOP=$(FLAT_TOP) VIEW_DIRS="$(FLAT_VIEW_DIRS)" \
	    VIEW_REPORT_DIR=$$run/views_$${mode}_$$corner \
	    $(LAYOUT) -exit -no_init -threads $(FLAT_THREADS) scripts/view_timing.tcl > $$run/views_$${mode}_$$corner.log 2>&1 \
	    || { grep -h '^FAIL\|^Error' $$run/views_$${mode}_$$corner.log; echo "   view session failed, log $$run/views_$${mode}_$$corner.log"; fail=1; }; \
	  FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_PARASITICS=spef FLAT_CLOCKS=propagated \
	    FLAT_TOP=$(FLAT_TOP) FLAT_CLUSTER=$(FLAT_CLUSTER) FLAT_HASH=$(FLAT_HASH) FLAT_REPORT_DIR=$$run/flat_$${mode}_$$corner \
	    FLAT_PIN_SLACK=1 $(LAYOUT) -exit -no_init -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $$run/flat_$${mode}_$$corner.log 2>&1 \
	    || { grep -h '^FAIL\|^Error' $$run/flat_$${mode}_$$corner.log; echo "   flat session failed, log $$run/flat_$${mode}_$$corner.log"; fail=1; }; \
	done; done; \
	python3 scripts/view_compare.py $(FLAT_DIR)/views/$(FLAT_NAME) || fail=1; \
	exit $$fail
