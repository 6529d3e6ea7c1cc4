# Nantokite-RCE implementation
#
# make synth-hash, floorplan-hash, place-hash, and likewise for cluster and
# top. The tools that run each step are named in tools/README.rst.

.PHONY: all
all: place-hash place-cluster place-top

# The late ECO on the hash: the targets that build it and its views, where
# they are written, and the sign-off configurations of the ECO'd hash and
# of the top on its views
ECO_TARGETS ?= eco-hash views-hash-eco gds-top-eco
ECO_RESULTS ?= build/rce_hash_eco/results
ECO_VIEWS ?= build/views/rce_hash_eco
ECO_HASH_CONFIG ?= rce_hash_eco
ECO_TOP_CONFIG ?= rce_top_eco

# Shell test that make has a rule for the target named in $(1)
make_knows = $(MAKE) --no-print-directory -pq .no-such-target 2>/dev/null | grep -q "^$(1):"

include tools/flow.mk
include tools/eco.mk
include tools/ci.mk
include tools/handoff.mk
-include model/Makefile.model
-include tools/sim.mk
-include tools/flat.mk
-include tools/checks.mk
-include tools/insert_bound.mk
include tools/eco_equiv.mk

.PHONY: check-floorplan
check-floorplan:
	python3 scripts/check_floorplan.py rce_hash build/rce_hash/placed.def
	python3 scripts/check_floorplan.py rce_cluster build/rce_cluster/placed.def
	python3 scripts/check_floorplan.py rce_top build/rce_top/placed.def

# Timing views of the partitions: each corner's view must carry that
# corner's own delays (scripts/check_view_corners.py). VIEW_CHECK lists
# FOLDER:LEVEL pairs. check-views-cases runs this check and the comparison
# of views with flat timing (make flat-views) on the bad cases in
# tests/cases/, each of which must fail.
VIEW_CHECK ?= build/views/rce_cluster:rce_cluster build/views/rce_hash:rce_hash

.PHONY: check-views check-views-cases
check-views:
	python3 scripts/check_view_corners.py $(VIEW_CHECK)

check-views-cases:
	@fail=0; \
	for case in "scripts/check_view_corners.py tests/cases/view_corners/fast_with_slow_delays:blk" \
	    "scripts/view_compare.py tests/cases/view_compare/optimistic_fast_view" \
	    "scripts/view_compare.py tests/cases/view_compare/hidden_miss"; do \
	  if python3 $$case > /dev/null 2>&1; then echo "FAIL $$case passed a bad case"; fail=1; \
	  else echo "PASS $$case fails on the bad case"; fi; \
	done; exit $$fail

# Continuous integration: the README's test command
LEVELS = rce_hash rce_cluster rce_top
CI_DIR = build/ci

.PHONY: ci ci-model ci-signoff ci-flow ci-early ci-checks ci-equiv ci-links
ci: ci-model ci-signoff ci-flow ci-early ci-checks ci-equiv ci-links
	@echo "ci: every step passed or is listed in signoff/pending"

ci-model:
	@echo "== reference model tests"
	python3 -m pytest -q -p no:cacheprovider model/test_ref.py
	$(MAKE) --no-print-directory eco-cases-check eco-model-test ECO_SRC=$(CI_DIR)/eco/src ECO_CASES_CHECK=$(CI_DIR)/eco/cases_check

# Checks at the partitions' ports and the insert visibility benches, on
# the RTL
ci-links:
	$(MAKE) --no-print-directory partition-links insert-bound insert-random rate-short-rays SIM_DIR=$(CI_DIR)/links SIM_THREADS=2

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
	$(MAKE) --no-print-directory check-floorplan flow-check-hash flow-check-cluster flow-check-top check-views check-views-cases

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

# Whole sign-off from a clean checkout: every level and the ECO built to
# GDS, each configuration judged alone, then flat timing and the project's
# own checks. A failed step does not stop the ones after it. The summary
# lists every verdict, and any line but a pass fails the target at the end.
SIGNOFF_DIR = build/signoff
SIGNOFF_LOGS = $(SIGNOFF_DIR)/logs
SIGNOFF_SUMMARY = $(SIGNOFF_DIR)/summary.txt
SIGNOFF_JOBS ?= 4
RECORD ?= 0
# RELEASE = 1 applies the release bars to every run, so that nothing may
# be open. A release compares its figures with runs/signoff.csv, so the
# record is written by a run of its own (RECORD = 1) and committed first.
RELEASE ?= 0
ifeq ($(RELEASE)$(RECORD),11)
$(error RELEASE=1 compares with the committed record and RECORD=1 writes it: run make signoff RECORD=1, commit runs/signoff.csv, then make signoff RELEASE=1)
endif
# The two partitions are built side by side, each at the flow's fixed
# thread count
PARTITION_JOBS ?= 2
ECO_NETLISTS = $(SIGNOFF_DIR)/eco_netlists
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

# Run step $(1), the shell command $(2), and note its outcome. A dry run
# only shows the command.
define signoff_step
	$(if $(DRY_RUN),-$(2),@echo "== signoff step $(1)"; \
	{ ( $(2) ); echo $$? > $(SIGNOFF_LOGS)/$(1).status; } 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log; \
	if [ "$$(cat $(SIGNOFF_LOGS)/$(1).status 2>/dev/null)" = 0 ]; then echo "PASS $(1)" >> $(SIGNOFF_SUMMARY); \
	else echo "FAIL $(1): log $(SIGNOFF_LOGS)/$(1).log" | tee -a $(SIGNOFF_SUMMARY); fi)
endef

# Judge configuration $(1) with the sign-off command and note its verdict.
# Each run writes build/signoff/$(1)/.
define signoff_run
	@echo "== signoff run signoff/$(1).toml"; \
	if [ ! -f signoff/$(1).toml ]; then echo "FAIL $(1): no signoff/$(1).toml" | tee -a $(SIGNOFF_SUMMARY); \
	else \
	  signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release) 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log; \
	  verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b' $(SIGNOFF_LOGS)/$(1).log | tail -1); \
	  echo "$${verdict:-FAIL $(1): no verdict, log $(SIGNOFF_LOGS)/$(1).log}" >> $(SIGNOFF_SUMMARY); \
	fi
endef

# Show the summary, and fail unless every line of it is a pass
define signoff_verdict
	@echo "== signoff summary ($(SIGNOFF_SUMMARY))"; cat $(SIGNOFF_SUMMARY); \
	if grep -v -e '^PASS ' -e '^SIGNOFF PASS' $(SIGNOFF_SUMMARY) > /dev/null; then \
	  echo "FAIL signoff: $$(grep -c -v -e '^PASS ' -e '^SIGNOFF PASS' $(SIGNOFF_SUMMARY)) of $$(wc -l < $(SIGNOFF_SUMMARY)) lines are not a pass"; exit 1; \
	else echo "PASS signoff: every level signed off and every check passed"; fi
endef

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_LOGS) $(SIGNOFF_SUMMARY) $(ECO_NETLISTS)
	@mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_step,build-partitions,$(MAKE) --no-print-directory -j$(PARTITION_JOBS) final-hash final-cluster)
	$(call signoff_step,views-partitions,$(MAKE) --no-print-directory -j$(PARTITION_JOBS) views-hash views-cluster)
	$(call signoff_step,build-top,$(MAKE) --no-print-directory final-top)
	$(call signoff_step,build-eco,for target in $(ECO_TARGETS); do \
	  $(call make_knows,$$target) || { echo "FAIL build-eco: make has no target $$target"; exit 1; }; done \
	  && $(MAKE) --no-print-directory $(ECO_TARGETS))
	$(call signoff_run,rce_hash)
	$(call signoff_run,rce_cluster)
	$(call signoff_run,rce_top)
	$(call signoff_run,$(ECO_HASH_CONFIG))
	$(call signoff_run,$(ECO_TOP_CONFIG))
	$(call signoff_step,flat,$(MAKE) --no-print-directory flat)
	$(call signoff_step,flat-eco,$(MAKE) --no-print-directory flat FLAT_HASH=$(SIGNOFF_DIR)/$(ECO_HASH_CONFIG) FLAT_NAME=eco)
	$(call signoff_step,view-corners,$(MAKE) --no-print-directory check-views \
	  VIEW_CHECK="build/views/rce_cluster:rce_cluster build/views/rce_hash:rce_hash $(ECO_VIEWS):rce_hash")
	$(call signoff_step,flat-views,$(MAKE) --no-print-directory flat-views)
	$(call signoff_step,flat-views-eco,$(MAKE) --no-print-directory flat-views FLAT_HASH=$(SIGNOFF_DIR)/$(ECO_HASH_CONFIG) \
	  FLAT_VIEW_DIRS="build/views/rce_cluster $(ECO_VIEWS)" FLAT_NAME=eco)
	$(call signoff_step,eco-netlists,mkdir -p $(ECO_NETLISTS) \
	  && cp $(rce_top_RESULTS)/6_final.v $(ECO_NETLISTS)/rce_top.v \
	  && cp $(rce_cluster_RESULTS)/6_final.v $(ECO_NETLISTS)/rce_cluster.v \
	  && cp $(ECO_RESULTS)/6_final.v $(ECO_NETLISTS)/rce_hash.v)
	$(call signoff_step,scan-shift,$(MAKE) --no-print-directory scan-shift)
	$(call signoff_step,scan-shift-eco,$(MAKE) --no-print-directory scan-shift NETLIST_DIR=$(ECO_NETLISTS) CHECKS_DIR=build/checks/eco)
	$(call signoff_step,reset-x-rtl,$(MAKE) --no-print-directory reset-x)
	$(call signoff_step,reset-x-layout,$(MAKE) --no-print-directory reset-x VIEW=layout)
	$(call signoff_step,reset-x-layout-eco,$(MAKE) --no-print-directory reset-x VIEW=layout NETLIST_DIR=$(ECO_NETLISTS) CHECKS_DIR=build/checks/eco)
	$(call signoff_step,slvt,$(MAKE) --no-print-directory slvt)
	$(call signoff_step,slvt-eco,$(MAKE) --no-print-directory slvt NETLIST_DIR=$(ECO_NETLISTS))
	$(call signoff_step,check-floorplan,$(MAKE) --no-print-directory check-floorplan)
	$(signoff_verdict)
