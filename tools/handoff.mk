# Hand-off views of every level

FLOW_HOME ?= /opt/orfs/flow
LAYOUT ?= /usr/local/bin/laypnr
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4

.PHONY: handoff handoff-eco-views

# Rules of one hand-off set: $(1) name, $(2) module, $(3) folder of its
# views, $(4) routed database, $(5) partition views that the top's timing
# reads, $(6) targets that make the views
define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): $(6)
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs
	@for mode in func shift; do \
	  log=$(HANDOFF_DIR)/logs/$(1).$$$$mode.sdc.log; \
	  echo "== handoff $(1): $$$$mode constraints from $(4)"; \
	  DATABASE=$(4) SPEF_FILE=$(3)/6_final.spef SDC_FILE=constraints/$(2).$$$$mode.sdc \
	    OUT_SDC=$(HANDOFF_DIR)/$(1)/$(2).$$$$mode.sdc PARTITION_VIEWS="$(5)" FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT) -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff_sdc.tcl > $$$$log 2>&1 \
	    || { tail -5 $$$$log; echo "FAIL handoff $(1): no $$$$mode constraints, log $$$$log"; exit 1; }; \
	done
	@python3 scripts/collect_handoff.py --level $(1) --database $(4) --out $(HANDOFF_DIR)/$(1) \
	  $(2).gds=$(3)/6_final.gds '$(2).lef=$(3)/*.lef' \
	  '$(2)_slow.lib=$(3)/*_slow.lib' '$(2)_typical.lib=$(3)/*_typical.lib' '$(2)_fast.lib=$(3)/*_fast.lib' \
	  $(2).v=$(3)/6_final.v $(2).spef=$(3)/6_final.spef \
	  $(2).func.sdc=$(HANDOFF_DIR)/$(1)/$(2).func.sdc $(2).shift.sdc=$(HANDOFF_DIR)/$(1)/$(2).shift.sdc
endef

$(eval $(call handoff_rules,rce_cluster,rce_cluster,build/views/rce_cluster,build/rce_cluster/results/asap7/rce_cluster/base/6_final.odb,,views-cluster))
$(eval $(call handoff_rules,rce_hash,rce_hash,build/views/rce_hash,build/rce_hash/results/asap7/rce_hash/base/6_final.odb,,views-hash))
$(eval $(call handoff_rules,rce_top,rce_top,build/views/rce_top,build/rce_top/results/asap7/rce_top/base/6_final.odb,build/views/rce_cluster build/views/rce_hash,views-top))
$(eval $(call handoff_rules,rce_hash_eco,rce_hash,$(ECO_VIEWS),$(ECO_RESULTS)/6_final.odb,,handoff-eco-views))

# The ECO's rules live in an include of their own, which may be missing
handoff-eco-views:
	@for target in $(ECO_TARGETS); do \
	  $(call make_knows,$$target) || { echo "FAIL handoff rce_hash_eco: make has no target $$target"; exit 1; }; \
	done
	$(MAKE) --no-print-directory $(ECO_TARGETS)

# The ECO'd hash comes last, so that a missing ECO leaves the other sets
# complete
handoff: handoff-rce_cluster handoff-rce_hash handoff-rce_top handoff-rce_hash_eco
	python3 scripts/check_view_corners.py $(HANDOFF_DIR)/rce_cluster:rce_cluster $(HANDOFF_DIR)/rce_hash:rce_hash \
	  $(HANDOFF_DIR)/rce_top:rce_top $(HANDOFF_DIR)/rce_hash_eco:rce_hash
	@echo "handoff: rce_cluster, rce_hash, rce_top and rce_hash_eco under $(HANDOFF_DIR), each with its manifest.tsv"
