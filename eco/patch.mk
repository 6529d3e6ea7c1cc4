# Patched sources of the late change

ECO_SRC ?= build/eco/src
ECO_SIM_DIR ?= build/eco/bench
ECO_PATCHES ?= eco/rtl.patch eco/model.patch eco/bench.patch
ECO_COPIED = rtl model tb designs
ECO_INPUTS = $(ECO_PATCHES) $(wildcard rtl/*.sv model/*.py tb/*.sv tb/models/*.v designs/*.json eco/cases/*/*.hex)

.PHONY: eco-src eco-cases eco-cases-check eco-model-test eco-bench-hash eco-bench-top eco-bench

eco-src: $(ECO_SRC)/patched.txt

# Copy, patch, then take the ECO cases. A patch that no longer applies
# exactly stops the build, because a fuzzy hunk could land in the wrong place.
$(ECO_SRC)/patched.txt: $(ECO_INPUTS)
	@echo "== eco: copying $(ECO_COPIED) to $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@rm -rf $(ECO_SRC)/model/__pycache__
	@for patch in $(ECO_PATCHES); do \
	  echo "   applying $$patch"; \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "FAIL eco: $$patch does not apply"; exit 1; }; \
	done
	@if [ -d eco/cases ]; then cp -r eco/cases $(ECO_SRC)/tests/cases; \
	else echo "   eco/cases is missing, run make eco-cases"; fi
	@sha256sum $(ECO_PATCHES) > $@

# Regenerate the ECO cases with the patched generator
eco-cases: eco-src
	@echo "== eco: writing eco/cases with the patched generator"
	python3 $(ECO_SRC)/model/make_cases.py --out eco/cases

# Regenerate into the build folder and compare with the committed cases
ECO_CASES_CHECK ?= build/eco/cases_check

eco-cases-check: eco-src
	@echo "== eco: comparing eco/cases with a fresh run of the patched generator"
	@rm -rf $(ECO_CASES_CHECK)
	@mkdir -p $(ECO_CASES_CHECK)
	@python3 $(ECO_SRC)/model/make_cases.py --out $(ECO_CASES_CHECK) > $(ECO_CASES_CHECK).log 2>&1 \
	  || { tail -5 $(ECO_CASES_CHECK).log; echo "FAIL eco: the generator stopped"; exit 1; }
	@diff -r -q eco/cases $(ECO_CASES_CHECK) && echo "PASS eco cases match their generator" \
	  || { echo "FAIL eco: eco/cases differ from the patched generator"; exit 1; }

eco-model-test: eco-src
	@echo "== eco: reference model tests on the patched model and cases"
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/model/test_ref.py

# Benches on the patched copy, with the simulator rules of the frozen design
eco-bench-hash: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tools/sim.mk bench-hash SIM_DIR=$(abspath $(ECO_SIM_DIR))

eco-bench-top: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tools/sim.mk bench-top SIM_DIR=$(abspath $(ECO_SIM_DIR))

eco-bench: eco-model-test eco-bench-hash eco-bench-top
