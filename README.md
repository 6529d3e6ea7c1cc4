# Nantokite-RCE

Nantokite-RCE is the TSDF raycaster of a headset SLAM accelerator. For every
pixel of a depth frame it marches a ray from the camera through a truncated
signed distance field that lies in DRAM as 8x8x8-voxel blocks, found through
a spatial hash, and writes the depth and surface point of the first surface
back to DRAM. It is built in ASAP7 at 1.41 GHz (709 ps) as a top level with
four hardened clusters (two march pipelines each) and one hardened hash
partition: 64 SRAMs and, at the first synthesis, about 290,000 cells.

![Placed top level](doc/images/rce_top_placed.png)

The picture shows the floorplan of the placed top (run `ci-1b34b25`, commit
`1b34b25`, drawn by `make picture` from the placed DEF): the clusters in the
four corners, the hash in the middle column, the 12 um channels, and the
regions of the top's units in the north and south strips.

**Status: not signed off.** Every level is synthesized and placed at full
size. The hash and the clusters meet 709 ps at placement; the top misses by
far and is the main open item. No clock tree, routing, GDS or whole sign-off
run exists yet. Open items stand in `signoff/pending`.

## Targets

Figures come from run `ci-1b34b25` on commit `1b34b25` (see `runs/`) unless
another run is named. Placed timing is at SS with scan flops, clock gates,
5% OCV and the uncertainty, with ideal clocks; the top's figures rest on
the partitions' abstracts and are estimates.

| target | limit | measured | state |
|---|---|---|---|
| core clock at SS, hash (placed WNS) | 709 ps, slack >= 0 | +32.6 ps | met at placement |
| core clock at SS, cluster (placed WNS) | 709 ps, slack >= 0 | +17.1 ps | met at placement |
| core clock at SS, top (placed WNS, estimate) | 709 ps, slack >= 0 | -1,330.5 ps | open |
| hold at FF, fabric clock 400 MHz, shift mode | slack >= 0 | not run (no clock tree yet) | open |
| cells | about 330,000 | 283,794 synthesized (4 x 57,446 + 17,057 + 36,953) | PIPES = 2, nearest |
| SRAMs | 64 | 64 | met |
| starting utilization, clusters and hash | 62%, 63% | 63.2% and 63.0% at the floorplan | met |
| outline aspect of the top | 1.4 to 1.6 | 556.0 x 388.0 um, 1.433 | met |
| channels between partitions | at most 12 um | 11.88 to 11.99 um | met |
| SLVT share | at most 32% of cells | 10.2% of all cells (placed) | met so far |
| static IR drop per rail | 3% (0.75% partitions, 2.25% top) | not run | open |
| probe round trip | at most 7 cycles | 7 (hash 5 port to port, bench test=latency) | met in simulation |
| sustained march rate | at least 600 steps per 1,000 cycles | 784 (bench workload) | met in simulation |
| keyframe pass-through | exactly 2 cycles | 2 (bench, every run) | met in simulation |
| mutants caught | 85% of 30, 70% of 20 control | hash and cluster pass; top 25 of 30 (83.3%) | top open |
| equivalence, placed netlist against RTL | proved | proved at all three levels (placed netlists) | see runs |

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis,
place and route, simulation and equivalence checking), OpenROAD-flow-scripts
with its ASAP7 platform, and the sign-off command `signoff`, which judges
the design and is the project's sign-off. Only its verdict SIGNOFF PASS
signs a level off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lock, design, bench, coverage and mutants of every level, the flow through placement, early sign-off, floorplan, stage and equivalence checks |
| `make place-hash`, `place-cluster`, `place-top` | synthesis and layout through placement (the top builds the partitions and their abstracts first) |
| `make model` | the Murphi protocol models (outside CI) |
| `make -f tools/sim.mk bench-top`, `bench-hash` | the testbenches |
| `make -f tools/checks.mk reset-x`, `scan-shift`, `slvt` | the project's own checks |
| `make picture` | the layout picture above |

`build/` is a link to a folder under `/var/cache` that you make by hand;
nothing in it is committed.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and resets.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: review findings and what covers each.
- `model/README.rst`: the protocol models; `tests/README.rst`: the project's own checks.
- `runs/README.rst`: the table of runs and the records behind them.
