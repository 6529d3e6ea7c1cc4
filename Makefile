# Nantokite-RCE implementation
#
# make synth-hash, floorplan-hash, place-hash, and likewise for cluster and
# top. The tools that run each step are named in tools/README.rst.

.PHONY: all
all: place-hash place-cluster place-top

include tools/flow.mk
-include model/Makefile.model
-include tools/sim.mk

.PHONY: check-floorplan
check-floorplan:
	python3 scripts/check_floorplan.py rce_hash build/rce_hash/placed.def
	python3 scripts/check_floorplan.py rce_cluster build/rce_cluster/placed.def
	python3 scripts/check_floorplan.py rce_top build/rce_top/placed.def
