# Nantokite-RCE implementation
#
# make synth-hash, floorplan-hash, place-hash, and likewise for cluster and
# top. The tools that run each step are named in tools/README.rst.

.PHONY: all
all: place-hash place-cluster place-top

include tools/flow.mk
include tools/ci.mk
-include model/Makefile.model
-include tools/sim.mk

.PHONY: check-floorplan
check-floorplan:
	python3 scripts/check_floorplan.py rce_hash build/rce_hash/placed.def
	python3 scripts/check_floorplan.py rce_cluster build/rce_cluster/placed.def
	python3 scripts/check_floorplan.py rce_top build/rce_top/placed.def

# Continuous integration: the README's test command
LEVELS = rce_hash rce_cluster rce_top
CI_DIR = build/ci

.PHONY: ci ci-model ci-signoff ci-flow ci-early ci-checks ci-equiv
ci: ci-model ci-signoff ci-flow ci-early ci-checks ci-equiv
	@echo "ci: every step passed or is listed in signoff/pending"

ci-model:
	@echo "== reference model tests"
	python3 -m pytest -q -p no:cacheprovider model/test_ref.py

ci-signoff:
	@for level in $(LEVELS); do \
	  echo "== sign-off quick groups of $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants -j 8 --out $(CI_DIR)/signoff_$$level || exit 1; \
	done

ci-flow: place-hash place-cluster place-top

ci-early:
	@for level in $(LEVELS); do \
	  echo "== constraints and taps of $$level on its placed layout"; \
	  signoff run signoff/$$level.toml --early build/$$level/placed.def --out $(CI_DIR)/early_$$level || exit 1; \
	done

ci-checks: check-floorplan flow-check-hash flow-check-cluster flow-check-top

# An equivalence miss is open only while signoff/pending lists it
ci-equiv:
	@for level in hash cluster top; do \
	  $(MAKE) --no-print-directory equiv-$$level \
	    || grep -q "^equiv/rce_$$level " signoff/pending \
	    || exit 1; \
	done

# Layout picture of the placed top for the README
.PHONY: picture
picture:
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF_FILE=build/rce_top/placed.def \
	  EXTRA_LEFS="build/rce_cluster/abstract/rce_cluster.lef build/rce_hash/abstract/rce_hash.lef" \
	  IMAGE=doc/images/rce_top_placed.png openroad -exit -no_init -no_splash flow/picture.tcl > build/picture.log 2>&1
