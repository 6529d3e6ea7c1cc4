# Simulator commands for the testbenches
#
# Include from the top Makefile, or run alone:
#   make -f tools/sim.mk bench-hash
#   make -f tools/sim.mk bench-top
#   make -f tools/sim.mk bench-four-state
#   make -f tools/sim.mk partition-links
#   make -f tools/sim.mk rate-short-rays

SIM_DIR ?= build/bench
SIM_THREADS ?= 4
PERIOD_NS ?= 0.709
BENCH_ARGS ?=
MODELS = tb/models/fakeram_256x128.v tb/models/fakeregfile_32x46.v tb/models/ICGx1_ASAP7_75t_R.v \
  tb/models/INVx1_ASAP7_75t_R.v tb/models/AO22x1_ASAP7_75t_R.v

# Poppy builds the two-state benches through its Verilator interface, with
# Verilator's own options, so the runs match the sign-off bench check.
VERILATE = poppy verilate
VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  --x-initial unique --build-jobs $(SIM_THREADS) -j $(SIM_THREADS)

# design and bench files from the design descriptions
design_files = $(shell python3 -c "import json; d = json.load(open('designs/$(1).json')); print(' '.join(d['files'] + d['bench']['files']))")
design_runs = $(shell python3 -c "import json; d = json.load(open('designs/$(1).json')); print('\n'.join(a.replace(' ', '~') for a in d['bench']['plusargs']))")

.PHONY: bench-hash bench-top bench-hash-build bench-top-build bench-four-state partition-links rate-short-rays

# Build one bench
define build_bench
	@echo "== building $(1) bench"
	@mkdir -p $(SIM_DIR)/$(1)
	@$(VERILATE) $(VERILATOR_FLAGS) --top-module $(1)_tb -Mdir $(SIM_DIR)/$(1)/obj -o V$(1)_tb \
	  $(MODELS) $(call design_files,$(1)) > $(SIM_DIR)/$(1)/build.log 2>&1 || (grep -m20 -i 'error' $(SIM_DIR)/$(1)/build.log; exit 1)
endef

# Run every plusargs entry of a design description and list the verdicts
define run_bench
	@echo "== running $(1) bench"
	@fail=0; for run in $(call design_runs,$(1)); do \
	  args=$$(echo $$run | tr '~' ' '); name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s%N); \
	  $(SIM_DIR)/$(1)/obj/V$(1)_tb $$args $(BENCH_ARGS) +period_ns=$(PERIOD_NS) > $(SIM_DIR)/$(1)/$$name.log 2>&1; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$(1)/$$name.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(SIM_DIR)/$(1)/$$name.log; then \
	    printf "  pass  %-60s %6d ms\n" "$$name" "$$took"; \
	  else printf "  FAIL  %-60s %6d ms  %s\n" "$$name" "$$took" "$$(grep -m1 'BENCH FAIL\|%Error' $(SIM_DIR)/$(1)/$$name.log)"; fail=1; fi; \
	done; exit $$fail
endef

bench-hash-build:
	$(call build_bench,rce_hash)

bench-top-build:
	$(call build_bench,rce_top)

bench-hash: bench-hash-build
	$(call run_bench,rce_hash)

bench-top: bench-top-build
	$(call run_bench,rce_top)

# Four-state runs: the hash latency test and one top case, from X
FOUR_STATE_SEED ?= 1
FOUR_STATE_TOP_ARGS ?= +test=cases +case=block_faces +seed=2
FOUR_STATE_HASH_ARGS ?= +test=latency +seed=2
POPPY_SIM = poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(FOUR_STATE_SEED)

define four_state_run
	@mkdir -p $(SIM_DIR)/four_state
	@echo "$(MODELS) $(call design_files,rce_$(1))" | tr ' ' '\n' > $(SIM_DIR)/four_state/$(1).f
	@echo "== four-state $(1): $(2)"
	@$(POPPY_SIM) -f $(SIM_DIR)/four_state/$(1).f --top rce_$(1)_tb $(2) +period_ns=$(PERIOD_NS) \
	  > $(SIM_DIR)/four_state/$(1).log 2>&1; status=$$?; \
	last=$$(grep -v '^- ' $(SIM_DIR)/four_state/$(1).log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(SIM_DIR)/four_state/$(1).log; then \
	  echo "  pass  $(1)"; \
	else echo "  FAIL  $(1) (exit $$status): $$(grep -m1 'BENCH FAIL\|rror' $(SIM_DIR)/four_state/$(1).log)"; exit 1; fi
endef

bench-four-state:
	$(call four_state_run,hash,$(FOUR_STATE_HASH_ARGS))
	$(call four_state_run,top,$(FOUR_STATE_TOP_ARGS))

# The top bench inside checks on the ports between the partitions, which
# the bench itself may not reach
LINK_CHECKS = tests/partition_links/rce_partition_checks.sv tests/partition_links/rce_frame_start_check.sv \
  tests/partition_links/rce_partition_links_tb.sv

partition-links:
	@echo "== building the partition link checks"
	@mkdir -p $(SIM_DIR)/links
	@$(VERILATE) $(VERILATOR_FLAGS) --top-module rce_partition_links_tb -Mdir $(SIM_DIR)/links/obj -o Vlinks \
	  $(MODELS) $(call design_files,rce_top) $(LINK_CHECKS) > $(SIM_DIR)/links/build.log 2>&1 || (grep -m20 -i 'error' $(SIM_DIR)/links/build.log; exit 1)
	@echo "== running the partition link checks"
	@fail=0; for run in $(call design_runs,rce_top); do \
	  args=$$(echo $$run | tr '~' ' '); name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  $(SIM_DIR)/links/obj/Vlinks $$args $(BENCH_ARGS) +period_ns=$(PERIOD_NS) > $(SIM_DIR)/links/$$name.log 2>&1; \
	  if grep -q '^BENCH PASS' $(SIM_DIR)/links/$$name.log && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(SIM_DIR)/links/$$name.log; then \
	    echo "  pass  $$name"; \
	  else echo "  FAIL  $$name  $$(grep -m1 'BENCH FAIL\|%Error' $(SIM_DIR)/links/$$name.log)"; fail=1; fi; \
	  grep '^links:' $(SIM_DIR)/links/$$name.log | sed 's/^/        /'; \
	done; exit $$fail

# March rate of short rays. Every wall_depth case whose rays take
# RATE_FROM_STEPS steps or more must keep all eight pipelines at the rate
# target. 12 is the shortest ray length at which every case passes with
# the workload's DRAM timing.
RATE_FROM_STEPS ?= 12

rate-short-rays: bench-top-build
	@echo "== running rce_top bench, rate of rays from $(RATE_FROM_STEPS) steps"
	@start=$$(date +%s%N); \
	$(SIM_DIR)/rce_top/obj/Vrce_top_tb +test=rate +seed=1 +rate_from_steps=$(RATE_FROM_STEPS) $(BENCH_ARGS) \
	  +period_ns=$(PERIOD_NS) > $(SIM_DIR)/rce_top/rate.log 2>&1; \
	took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	grep '^FIGURE rate' $(SIM_DIR)/rce_top/rate.log | sed 's/^/  /'; \
	last=$$(grep -v '^- ' $(SIM_DIR)/rce_top/rate.log | tail -1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(SIM_DIR)/rce_top/rate.log; then \
	  printf "  pass  rate from %s steps %6d ms\n" "$(RATE_FROM_STEPS)" "$$took"; \
	else printf "  FAIL  rate from %s steps %6d ms  %s\n" "$(RATE_FROM_STEPS)" "$$took" "$$(grep -m1 'BENCH FAIL\|%Error' $(SIM_DIR)/rce_top/rate.log)"; exit 1; fi
