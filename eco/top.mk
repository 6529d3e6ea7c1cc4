# Top on the ECO'd hash

ECO_TOP_WORK = build/rce_top_eco
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results
ECO_TOP_GDS = $(CURDIR)/build/views/rce_cluster/6_final.gds $(CURDIR)/$(ECO_VIEWS)/6_final.gds

.PHONY: eco-top-config eco-top-config-check gds-top-eco

# Sign-off configuration and design description of the top on the ECO'd
# hash, written from the top's own and the bench patch
ECO_TOP_CONFIG_INPUTS = signoff/rce_top.toml designs/rce_top.json eco/bench.patch eco/top_config.py

eco-top-config: $(ECO_TOP_CONFIG_INPUTS)
	@echo "== eco: writing signoff/rce_top_eco.toml and designs/rce_top_eco.json"
	@python3 eco/top_config.py

eco-top-config-check: $(ECO_TOP_CONFIG_INPUTS)
	@echo "== eco: comparing signoff/rce_top_eco.toml and designs/rce_top_eco.json with their sources"
	@python3 eco/top_config.py --check

# The top's routed layout streamed again with the ECO'd hash in place of the
# frozen one. The flow's own GDS merge runs in a folder of its own, on a copy
# of the top's DEF, so the top's results are only read and it is never
# routed again. The DEF is read with the abstracts that the top was routed
# with, and only the partitions' GDS are swapped.
ECO_TOP_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rce_top/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_TOP_WORK) \
  FLOW_VARIANT=eco \
  RESULTS_DIR=$(CURDIR)/$(ECO_TOP_RESULTS) \
  LOG_DIR=$(CURDIR)/$(ECO_TOP_WORK)/logs \
  REPORTS_DIR=$(CURDIR)/$(ECO_TOP_WORK)/reports \
  OBJECTS_DIR=$(CURDIR)/$(ECO_TOP_WORK)/objects \
  ADDITIONAL_GDS='$(ECO_TOP_GDS)'

$(ECO_TOP_RESULTS)/6_final.gds: $(rce_top_RESULTS)/6_final.def $(ECO_VIEWS)/6_final.gds build/views/rce_cluster/6_final.gds
	@echo "== eco: streaming $(rce_top_RESULTS)/6_final.def with $(ECO_VIEWS)/6_final.gds"
	@mkdir -p $(@D) $(ECO_TOP_WORK)/logs
	rm -f $(@D)/6_*
	cp $< $(@D)/6_final.def
	$(ECO_TOP_FLOW) do-gds > $(ECO_TOP_WORK)/gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP_WORK)/gds.log; exit 1; }
	@if grep -q -e '^\[ERROR\]' -e 'Macro not found' $(ECO_TOP_WORK)/gds.log || ! grep -q 'No orphan cells' $(ECO_TOP_WORK)/gds.log; then \
	  grep -m10 -e '^\[ERROR\]' -e 'Macro not found' $(ECO_TOP_WORK)/gds.log; echo "FAIL eco: the merge of $@ left cells without layout"; rm -f $@; exit 1; fi
	python3 scripts/gds_dates.py $@
	@ls -l $@

gds-top-eco: $(ECO_TOP_RESULTS)/6_final.gds
