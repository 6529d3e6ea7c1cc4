# Simulator commands for the insert visibility benches
#
#   make -f tools/insert_bound.mk insert-bound
#   make -f tools/insert_bound.mk insert-bound BOUND_ARGS="+bursts=5 +insert_visible_edges=31"
#   make -f tools/insert_bound.mk insert-random
#   make -f tools/insert_bound.mk insert-random RANDOM_ARGS="+seed=264 +seeds=1 +bound=37"

SIM_DIR ?= build/bench
SIM_THREADS ?= 4
PERIOD_NS ?= 0.709
BOUND_ARGS ?=
BOUND_DIR = $(SIM_DIR)/insert_bound
BOUND_MODELS = tb/models/fakeram_256x128.v tb/models/fakeregfile_32x46.v tb/models/ICGx1_ASAP7_75t_R.v \
  tb/models/INVx1_ASAP7_75t_R.v tb/models/AO22x1_ASAP7_75t_R.v
BOUND_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/rce_top.json'))['files']))")
BOUND_BENCH = tests/insert_bound/rce_insert_bound_tb.sv

# Poppy builds the bench through its Verilator interface, as for the other
# two-state benches
BOUND_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
              --build-jobs $(SIM_THREADS) -j $(SIM_THREADS)

.PHONY: insert-bound insert-bound-build insert-random insert-random-build

insert-bound-build:
	@echo "== building the insert bound bench"
	@mkdir -p $(BOUND_DIR)
	@poppy verilate $(BOUND_FLAGS) --top-module rce_insert_bound_tb -Mdir $(BOUND_DIR)/obj -o Vinsert_bound \
	  $(BOUND_MODELS) $(BOUND_RTL) $(BOUND_BENCH) > $(BOUND_DIR)/build.log 2>&1 || (grep -m20 -i 'error' $(BOUND_DIR)/build.log; exit 1)

# The console gets the summary lines, run.log every probe
insert-bound: insert-bound-build
	@echo "== running the insert bound bench"
	@$(BOUND_DIR)/obj/Vinsert_bound +period_ns=$(PERIOD_NS) $(BOUND_ARGS) 2>&1 | tee $(BOUND_DIR)/run.log | \
	  grep --line-buffered -E '^(rce_insert|keys|==|insert [0-9]|last insert|result|worst|BENCH)'; \
	last=$$(grep -v '^- ' $(BOUND_DIR)/run.log | tail -1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(BOUND_DIR)/run.log; then \
	  echo "  pass  insert bound, log in $(BOUND_DIR)/run.log"; \
	else echo "  FAIL  insert bound, log in $(BOUND_DIR)/run.log"; exit 1; fi

# Random search: seeds run one after another in one process
RANDOM_ARGS ?= +seed=1 +seeds=300
RANDOM_DIR = $(SIM_DIR)/insert_random
RANDOM_BENCH = tests/insert_bound/rce_insert_random_tb.sv

insert-random-build:
	@echo "== building the insert random bench"
	@mkdir -p $(RANDOM_DIR)
	@poppy verilate $(BOUND_FLAGS) --top-module rce_insert_random_tb -Mdir $(RANDOM_DIR)/obj -o Vinsert_random \
	  $(BOUND_MODELS) $(BOUND_RTL) $(RANDOM_BENCH) > $(RANDOM_DIR)/build.log 2>&1 || (grep -m20 -i 'error' $(RANDOM_DIR)/build.log; exit 1)

# The console gets one line a seed and the worst cases, run.log the rest
insert-random: insert-random-build
	@echo "== running the insert random bench"
	@$(RANDOM_DIR)/obj/Vinsert_random +period_ns=$(PERIOD_NS) $(RANDOM_ARGS) 2>&1 | tee $(RANDOM_DIR)/run.log | \
	  grep --line-buffered -E '^(rce_insert|seed|worst|result|BENCH)'; \
	last=$$(grep -v '^- ' $(RANDOM_DIR)/run.log | tail -1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(RANDOM_DIR)/run.log; then \
	  echo "  pass  insert random, log in $(RANDOM_DIR)/run.log"; \
	else echo "  FAIL  insert random, log in $(RANDOM_DIR)/run.log"; exit 1; fi
