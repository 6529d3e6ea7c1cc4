# Equivalence of the ECO'd hash

EQUIV_ECO_DIR ?= build/equiv/rce_hash_eco
EQUIV_ECO_DATABASE ?= $(or $(ECO_RESULTS),build/rce_hash_eco/results)/6_final.odb
EQUIV_ECO_NETLIST ?=
eco_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/rce_hash_eco.json'))['files']))")

.PHONY: equiv-hash-eco

# Prove the ECO netlist equal to the patched RTL. EQUIV_ECO_NETLIST takes a
# netlist in place of the database, with its scan outputs already removed.
# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs one level below.
equiv-hash-eco: eco-src
	@mkdir -p $(EQUIV_ECO_DIR)
	@run=$$(realpath $(EQUIV_ECO_DIR)); rm -rf $$run/*; mkdir -p $$run/in; \
	start=$$(date +%s); \
	if [ -n "$(EQUIV_ECO_NETLIST)" ]; then \
	  echo "== equiv rce_hash_eco: $(EQUIV_ECO_NETLIST) against the patched RTL"; \
	  cp $(EQUIV_ECO_NETLIST) $$run/in/net.v || exit 1; \
	elif [ -f "$(EQUIV_ECO_DATABASE)" ]; then \
	  echo "== equiv rce_hash_eco: $(EQUIV_ECO_DATABASE) against the patched RTL"; \
	  DATABASE=$(EQUIV_ECO_DATABASE) NETLIST=$$run/in/net.v $(LAYOUT) -exit -no_init tools/equiv/netlist.tcl > $$run/netlist.log 2>&1 \
	    || { tail -5 $$run/netlist.log; echo "FAIL equiv rce_hash_eco: no netlist"; exit 1; }; \
	else echo "FAIL equiv rce_hash_eco: no ECO database $(EQUIV_ECO_DATABASE)"; exit 1; fi; \
	$(SYNTHESIS) ref --top rce_hash $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $$run/in/ref.findings -o $$run/in/ref.v $(eco_rtl) > $$run/ref.log 2>&1 \
	  || { tail -5 $$run/ref.log; echo "FAIL equiv rce_hash_eco: no reference"; exit 1; }; \
	sed -e 's|@FLOW_HOME@|$(FLOW_HOME)|g' -e 's|@WALL_S@|$(EQUIV_WALL_S)|g' tools/equiv/rce_hash.yaml > $$run/job.yaml; \
	echo "   netlist and reference ready after $$(( $$(date +%s) - start )) s"; \
	cd $$run && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -m1 -o 'Verdict: .\{0,200\}' eqcheck.out | sed 's/^/   /'; \
	echo "   took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ]; then echo "PASS equiv rce_hash_eco"; else \
	  grep -m3 'Found difference\|suspect' eqcheck.out | cut -c1-240 | sed 's/^/   /'; \
	  echo "FAIL equiv rce_hash_eco: exit $$status, log $$run/eqcheck.out"; exit 1; fi
