# Project checks: reset to known outputs, scan shift and SLVT share

FLOW_HOME ?= /opt/orfs/flow
LAYOUT ?= /usr/local/bin/laypnr
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_LEVELS = rce_hash rce_cluster rce_top
LEVEL ?= $(CHECK_LEVELS)
VIEW ?= rtl
RESET_X_ARGS ?=

CHECK_MODELS = tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v tb/models/fakeregfile_32x46.v
CHECK_SIM = poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1
STDCELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
STDCELL_FILES = $(addprefix $(STDCELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CELL_MODELS = $(CHECKS_DIR)/cells/asap7_cells.v

# Partitions a level's netlist needs beside its own
level_netlists = $(if $(filter rce_top,$(1)),rce_top rce_hash rce_cluster,$(1))

# Layout netlist of a level. NETLIST_DIR names a folder of copies
# (LEVEL.v) that is taken as it is, for netlists that are rebuilt meanwhile.
NETLIST_DIR ?=
layout_netlist = $(if $(NETLIST_DIR),$(NETLIST_DIR)/$(1).v,$(CHECKS_DIR)/netlists/$(1).v)

.PHONY: reset-x scan-shift slvt FORCE

# Copy the kit's RVT models once for each Vt. The UDPs are kept once, the
# kit's ICGx1 and ICGx4 give way to the bench model with its latch, and
# every flop output gets 20 ps, so that a clock that reaches one flop
# through more zero-delay gates than its neighbour cannot race the data.
$(CELL_MODELS): $(STDCELL_FILES) tb/models/ICGx1_ASAP7_75t_R.v
	@mkdir -p $(@D)
	@echo "== cell models for R, L and SL in $@"
	@rm -f $@.part
	@for vt in R L SL; do for file in $(STDCELL_FILES); do \
	  awk -v vt=$$vt '/^primitive /{skip = (vt != "R")} /^module ICGx[14]_ASAP7_75t_R /{skip = (vt == "R")} \
	    {if (!skip) print} /^endprimitive/{skip = 0} /^endmodule/{skip = 0}' $$file \
	  | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g; s/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/" >> $@.part; \
	done; done
	@sed 's/ICGx1_ASAP7_75t_R/ICGx4_ASAP7_75t_R/' tb/models/ICGx1_ASAP7_75t_R.v >> $@.part
	@mv $@.part $@

# Netlist of a level's latest layout: the final netlist, or one written
# from the latest database after the chains are stitched
$(CHECKS_DIR)/netlists/%.v: FORCE
	@mkdir -p $(@D)
	@results=build/$*/results/asap7/$*/base; \
	if [ -f $$results/6_final.v ]; then cp $$results/6_final.v $@; echo "== $*: $$results/6_final.v"; exit 0; fi; \
	for stage in 5_route 4_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp; do \
	  if [ -f $$results/$$stage.odb ]; then \
	    echo "== $*: netlist from $$results/$$stage.odb"; \
	    DATABASE=$$results/$$stage.odb NETLIST=$@ $(LAYOUT) -exit -no_init tests/scan_shift/write_netlist.tcl > $@.log 2>&1 \
	      || { tail -5 $@.log; exit 1; }; \
	    exit 0; \
	  fi; \
	done; \
	echo "FAIL $*: no stitched layout under $$results"; exit 1

# Four-state reset run per level: VIEW=rtl, synth (the synthesis netlist)
# or layout (the final or latest placed netlist)
reset_x_netlists = $(if $(filter synth,$(VIEW)),$(foreach level,$(1),build/$(level)/synth.v),$(foreach level,$(1),$(call layout_netlist,$(level))))
reset_x_inputs = $(if $(filter rtl,$(VIEW)),,$(CELL_MODELS) $(call reset_x_netlists,$(sort $(foreach level,$(LEVEL),$(call level_netlists,$(level))))))

reset-x: $(reset_x_inputs)
	@mkdir -p $(CHECKS_DIR)/reset_x
	@fail=0; for level in $(LEVEL); do \
	  log=$(CHECKS_DIR)/reset_x/$$level.$(VIEW).log; \
	  if [ "$(VIEW)" = rtl ]; then \
	    list=$${RESET_X_FILES:-tests/reset_x/$${level}_rtl.f}; options=""; \
	  else \
	    list=$(CHECKS_DIR)/reset_x/$$level.$(VIEW).f; options=-nospecify; \
	    case $$level in rce_top) parts="rce_top rce_hash rce_cluster";; *) parts=$$level;; esac; \
	    { echo $(CELL_MODELS); echo $(CHECK_MODELS) | tr ' ' '\n'; echo rtl/rce_pkg.sv; \
	      for part in $$parts; do \
	        if [ "$(VIEW)" = synth ]; then echo build/$$part/synth.v; else echo $(call layout_netlist,$$part); fi; \
	      done; echo tests/reset_x/$${level}_reset_x.sv; } > $$list; \
	  fi; \
	  echo "== reset-x $$level ($(VIEW), $$list)"; \
	  $(CHECK_SIM) -f $$list $$options --top $${level}_reset_x $(RESET_X_ARGS) > $$log 2>&1; status=$$?; \
	  grep '^reset_x' $$log | sed 's/^/   /'; \
	  if [ $$status -eq 0 ] && grep -q "^PASS reset_x $$level" $$log; then \
	    echo "PASS reset-x $$level ($(VIEW))"; \
	  else \
	    grep -m5 'ERROR\|FATAL\|FAIL\|rror:' $$log | sed 's/^/   /'; \
	    echo "FAIL reset-x $$level ($(VIEW)): simulator exit $$status, $$(grep -c 'ERROR' $$log) errors, log $$log"; fail=1; \
	  fi; \
	done; exit $$fail

# Scan shift through every chain of the latest stitched netlist. NETLIST
# replaces it with the given files, the level's own first.
scan_shift_netlists = $(if $(NETLIST),$(NETLIST),$(foreach level,$(call level_netlists,$(1)),$(call layout_netlist,$(level))))

scan-shift: $(CELL_MODELS) $(if $(NETLIST),,$(foreach level,$(sort $(foreach level,$(LEVEL),$(call level_netlists,$(level)))),$(call layout_netlist,$(level))))
	@fail=0; for level in $(LEVEL); do \
	  out=$(CHECKS_DIR)/scan_shift/$$level; mkdir -p $$out; rm -f $$out/scan_shift_dut.svh; \
	  case $$level in rce_top) files="$(call scan_shift_netlists,rce_top)";; \
	    rce_hash) files="$(call scan_shift_netlists,rce_hash)";; \
	    rce_cluster) files="$(call scan_shift_netlists,rce_cluster)";; \
	    *) files="$(NETLIST)";; esac; \
	  echo "== scan-shift $$level: $$files"; \
	  python3 scripts/check_scan_shift.py --level $$level --out $$out $$files; traced=$$?; \
	  if [ ! -f $$out/scan_shift_dut.svh ]; then echo "FAIL scan-shift $$level: no chain table"; fail=1; continue; fi; \
	  { echo $(CELL_MODELS); echo $(CHECK_MODELS) | tr ' ' '\n'; echo $$files | tr ' ' '\n'; \
	    echo tests/scan_shift/scan_shift_tb.sv; } > $$out/files.f; \
	  $(CHECK_SIM) -f $$out/files.f -I $$out -nospecify --top scan_shift_tb > $$out/sim.log 2>&1; status=$$?; \
	  grep '^scan_shift\|^PASS scan_shift\|^FAIL scan_shift' $$out/sim.log | sed 's/^/   /'; \
	  if [ $$status -eq 0 ] && [ $$traced -eq 0 ] && grep -q "^PASS scan_shift $$level" $$out/sim.log; then \
	    echo "PASS scan-shift $$level"; \
	  else \
	    grep -m5 'ERROR\|rror:' $$out/sim.log | sed 's/^/   /'; \
	    echo "FAIL scan-shift $$level: chain trace exit $$traced, shift simulation exit $$status, log $$out/sim.log"; fail=1; \
	  fi; \
	done; exit $$fail

# SLVT share over the latest view of every level, or over NETLIST_DIR
slvt_file = $(if $(NETLIST_DIR),$(NETLIST_DIR)/$(1).v,$(firstword $(wildcard build/$(1)/results/asap7/$(1)/base/6_final.def \
  build/$(1)/results/asap7/$(1)/base/6_final.v build/$(1)/routed.def build/$(1)/placed.def build/$(1)/synth.v) build/$(1)/synth.v))
SLVT_FILES ?= $(foreach level,$(CHECK_LEVELS),$(call slvt_file,$(level)))

slvt:
	@echo "== slvt: $(SLVT_FILES)"
	@python3 scripts/check_slvt.py $(SLVT_FILES)
