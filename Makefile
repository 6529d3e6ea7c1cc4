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
-include tools/flat.mk
-include tools/checks.mk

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
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI_DIR)/signoff_$$level || exit 1; \
	done

# Every level routed to GDS, the partitions first and the top on their routed
# views. With make -j2 the partitions route side by side, and beside the
# sign-off groups.
ci-flow:
	$(MAKE) --no-print-directory final-hash final-cluster
	$(MAKE) --no-print-directory views-hash views-cluster
	$(MAKE) --no-print-directory final-top

ci-early: ci-flow
	@for level in $(LEVELS); do \
	  echo "== constraints and taps of $$level on its placed layout"; \
	  signoff run signoff/$$level.toml --early build/$$level/placed.def --out $(CI_DIR)/early_$$level || exit 1; \
	done

ci-checks: ci-flow
	$(MAKE) --no-print-directory check-floorplan flow-check-hash flow-check-cluster flow-check-top

# An equivalence miss is open only while signoff/pending lists it
ci-equiv: ci-flow
	@for level in hash cluster top; do \
	  $(MAKE) --no-print-directory equiv-$$level \
	    || grep -q "^equiv/rce_$$level " signoff/pending \
	    || exit 1; \
	done

# Layout picture of a placed or routed level for the README. Standard
# cells are smaller than a pixel at 800 pixels across and would not be
# drawn, so the picture is drawn four times as wide and scaled down.
PICTURE_LEVEL ?= rce_top
PICTURE_STAGE ?= placed
PICTURE_LEFS = $(if $(filter rce_top,$(PICTURE_LEVEL)),build/rce_cluster/abstract/rce_cluster.lef build/rce_hash/abstract/rce_hash.lef)
PICTURE_DEF = $(if $(filter routed,$(PICTURE_STAGE)),build/$(PICTURE_LEVEL)/results/asap7/$(PICTURE_LEVEL)/base/6_final.def,build/$(PICTURE_LEVEL)/placed.def)
PICTURE_NAME = $(PICTURE_LEVEL)_$(PICTURE_STAGE)

.PHONY: picture
picture:
	@mkdir -p build/picture doc/images
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF_FILE=$(PICTURE_DEF) SHOW_WIRES=$(if $(filter routed,$(PICTURE_STAGE)),1,0) \
	  EXTRA_LEFS="$(PICTURE_LEFS)" IMAGE=build/picture/$(PICTURE_NAME).png IMAGE_WIDTH=3200 \
	  openroad -exit -no_init -no_splash flow/picture.tcl > build/picture/$(PICTURE_NAME).log 2>&1 \
	  || { tail -5 build/picture/$(PICTURE_NAME).log; exit 1; }
	magick build/picture/$(PICTURE_NAME).png -resize 800x800 -colors 128 doc/images/$(PICTURE_NAME).png
	@echo "picture: doc/images/$(PICTURE_NAME).png from $(PICTURE_DEF)"
