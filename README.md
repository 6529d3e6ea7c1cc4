# Nantokite-RCE

Nantokite-RCE is the TSDF raycaster of a headset SLAM accelerator. For every
pixel of a depth frame it marches a ray from the camera through a truncated
signed distance field that lies in DRAM as 8x8x8-voxel blocks, found through
a spatial hash, and writes the depth and surface point of the first surface
back to DRAM. It is built in ASAP7 at 1.41 GHz (709 ps) as a top level with
four hardened clusters (two march pipelines each) and one hardened hash
partition: 64 SRAMs and, at the first synthesis, about 290,000 cells.

![Routed top level](doc/images/rce_top_routed.png)

The picture shows the routed top (commit `91fa29b`, drawn by `make picture
PICTURE_LEVEL=rce_top PICTURE_STAGE=routed`): the clusters in the four
corners as their abstracts, the hash in the middle column, the buses of
the lower clusters running over the upper ones on M7, and the top's logic
in the north and south strips. The routed partitions are in
`doc/images/rce_hash_routed.png` and `doc/images/rce_cluster_routed.png`.

**Status: not signed off as a whole.** The RTL froze at `0543a77` and
changed since for reasons named in its commits (a new AR address in the
drain, found by a bench check, and the reset synchronizers' test mux).
Both partitions are routed and passed their whole sign-off runs
(SIGNOFF PASS), and the hash after the late ECO passes its own
(`signoff-rce_hash_eco-a1560c2`, 0.59% of cells new or changed). The
top's whole sign-off run of commit `4fac576` (`top-4fac576`) ends SIGNOFF
FAIL: setup misses by 6.3 ps on 8 endpoints at SS, four pins break the
slew limit at SS, 317 port registers lie outside the skew window at SS
(96 at TT, 2 at FF), and the levels check finds no run of the partitions
on their rebuilt GDS files. Both partitions' whole runs were then repeated
on those files and pass again (`signoff-rce_hash` and `signoff-rce_cluster`
of commit `047a64a`), so the top's next whole run judges them. Commit
`a712c20` bounds the top's clock tree to 45 ps of skew and gives the routed
repair setup and slew margins; on its layout sign-off's slack, electrical
and clocks groups pass (`--only`: setup +11.9 ps, hold +0.7 ps, port skew
32.4 ps at SS, runs/top-closure.rst), but no whole run of it exists yet. Routing, DRC, LVS, crossings, equivalence,
hold, clock slew, IR and every functional group pass. The top on the
ECO'd hash is configured (`signoff/rce_top_eco.toml`) but not yet run
whole. Open items stand in `signoff/pending`, and `runs/top-closure.rst`
gives their causes.

## Targets

Each figure names its run: `signoff-rce_hash` and `signoff-rce_cluster`
are the partitions' whole sign-off runs, `signoff-rce_hash_eco-a1560c2` the
ECO'd hash's, `top-4fac576` the top's whole run of commit `4fac576`, and
the other runs are recorded in `runs/`. Sign-off timing is with extracted
parasitics, 5% OCV and the uncertainty, in both modes at SS, TT and FF.
Figures that rest on the typical-only SRAM views (timing through an SRAM,
power, IR drop) are estimates.

| target | limit | measured | state |
|---|---|---|---|
| core clock 709 ps, hash (sign-off, all modes and corners) | slack >= 0 | setup +29.6 ps, hold +6.8 ps (`signoff-rce_hash`, commit `1c45074`, with spare cells; the same again at `047a64a`) | met |
| core clock 709 ps, cluster (sign-off) | slack >= 0 | setup +11.2 ps, hold +1.6 ps (`signoff-rce_cluster`, commit `2014965`; the same again at `047a64a`) | met |
| core clock 709 ps, hash after the ECO (sign-off) | slack >= 0 | setup +25.6 ps, hold +5.6 ps, 0.59% of cells new or changed (`signoff-rce_hash_eco-a1560c2`) | met |
| core clock 709 ps, top (sign-off on the partitions' views) | slack >= 0 | setup -6.3 ps at SS in func (8 endpoints, control_fabric_seen_n to the status snapshot), hold +2.9 ps, shift met (`top-4fac576`) | open |
| flat timing across the hierarchy, SS and FF, both modes | slack >= 0 | register to register -6.3 ps at SS (the top's own path above), hold +1.6 ps at FF; every path between the top and a partition meets (setup +31.3 ps, hold +16.7 ps worst) (`make flat` on `top-4fac576`) | open |
| router and sign-off routing violations | none | hash 0, cluster 0, top 0 from the router and 0 in sign-off's routing check and DRC (`top-4fac576`) | met |
| port registers near the clock's mean arrival (top) | 35.5 ps | 317 of 1,206 over at SS (worst 45.6 ps, the keyframe input stage), 96 at TT, 2 at FF (`top-4fac576`) | open |
| clock slew at TT (top) | 60 ps | met on every clock pin (`top-4fac576`) | met |
| slew limit (top) | 0.32 ns | 4 pins over at SS, worst 0.338 ns (`top-4fac576`) | open |
| static IR drop, partitions | 0.75% | hash 0.31%, cluster 0.63% (sign-off runs) | met (estimates) |
| static IR drop, top | 2.25% | VDD 0.93%, VSS 1.17% (`top-91fa29b`, each partition with its own workload power); `top-4fac576` read 0.54% on the top's own power alone, since its levels check found no partition run on the rebuilt GDS | met (estimate) |
| cells | about 330,000 | 293,937 synthesized (4 x 57,432 + 17,049 + 47,160) | PIPES = 2 |
| SRAMs | 64 | 64 | met |
| starting utilization, clusters and hash | 62%, 63% | 63.2% and 63.0% at the floorplan | met |
| outline aspect of the top | 1.4 to 1.6 | 594.0 x 423.36 um, 1.403 | met |
| channels between partitions | at most 12 um | 11.88 to 11.99 um | met |
| SLVT share | at most 32% of cells | 10.40% of 390,954 cells on the routed netlists (`make slvt`, commit `4fac576`) | met |
| probe round trip | at most 7 cycles | 7 (hash 5 port to port, bench test=latency) | met in simulation |
| sustained march rate | at least 600 steps per 1,000 cycles | 786 (bench workload, `ci-45a7663`) | met in simulation |
| keyframe pass-through | exactly 2 cycles | 2 (bench, every run) | met in simulation |
| mutants caught | 85% of 30, 70% of 20 control | hash 90/90%, cluster 86.7/85%, top 90/95% | met |
| coverage | 90% of lines and branches | lines 100%, branches 99.6 to 100% at every level | met |
| scan | chains of at most 1,000 flops, shift through every chain | 8, 20 and 104 chains; shift passes on the routed netlists | met |

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis,
place and route, simulation and equivalence checking), OpenROAD-flow-scripts
with its ASAP7 platform, and the sign-off command `signoff`, which judges
the design and is the project's sign-off. Only its verdict SIGNOFF PASS
signs a level off.

| command | what it does |
|---|---|
| `make -j2 ci` | the test command: model tests, lock, design, bench, coverage and mutants of every level, the flow of every level to GDS, early sign-off, floorplan, stage and equivalence checks |
| `make place-hash`, `place-cluster`, `place-top` | synthesis and layout through placement (`VIEW_STAGE=place` places the top on placed partitions) |
| `make final-hash`, `final-cluster`, `views-hash`, `views-cluster`, `final-top` | routing to GDS, the partitions' hand-off views, and the top on them |
| `signoff run signoff/rce_LEVEL.toml` | a whole sign-off run of one level (the partitions first) |
| `make flat` | flat timing across the levels from the sign-off runs' outputs |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and each mode's SDC of every level, the ECO'd hash included, under `build/handoff/` |
| `make signoff` | every level and the ECO rebuilt, each sign-off configuration run in turn, flat timing and the own checks, with the verdicts in `build/signoff/summary.txt` (`RECORD=1` records the figures) |
| `make model` | the Murphi protocol models (outside CI) |
| `make -f tools/sim.mk bench-top`, `bench-hash` | the testbenches |
| `make reset-x`, `scan-shift`, `slvt` | the project's own checks |
| `make picture` | the layout pictures |

`build/` is a link to a folder under `/var/cache` that you make by hand;
nothing in it is committed.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and resets.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: review findings and what covers each.
- `doc/integration.rst`: the hand-off views, budgets, clocks, resets, scan, supply and keep-outs for chip integration.
- `model/README.rst`: the protocol models; `tests/README.rst`: the project's own checks.
- `runs/README.rst`: the table of runs and the records behind them.
