# Nantokite-RCE

Nantokite-RCE is the TSDF raycaster of a headset SLAM accelerator. For every
pixel of a depth frame it marches a ray from the camera through a truncated
signed distance field that lies in DRAM as 8x8x8-voxel blocks, found through
a spatial hash, and writes the depth and surface point of the first surface
back to DRAM. It is built in ASAP7 at 1.41 GHz (709 ps) as a top level with
four hardened clusters (two march pipelines each) and one hardened hash
partition: 64 SRAMs and, at the first synthesis, about 290,000 cells.

![Routed top level](doc/images/rce_top_routed.png)

The picture shows the routed top of release 1.1's design (the build of
commit `f31d215` that run `signoff-f31d215` signed off; drawn by `make
picture PICTURE_LEVEL=rce_top PICTURE_STAGE=routed`): the clusters in the four corners as their
abstracts, the hash in the middle column, the buses of the lower clusters
running over the upper ones on M7, and the top's logic in the north and
south strips. The routed partitions are in
`doc/images/rce_hash_routed.png` and `doc/images/rce_cluster_routed.png`.

**Status: every level of release 1.1's design is signed off on a
development build; the release itself is not.** Its design is in: every
SRAM and register-file port of the clusters is clocked only in the
cycles that access it (`runs/power-baseline.rst`,
`runs/macro-clock-gating.rst`), and the fabric side launches no
configuration transfer while it sees a core reset, so that no start is
taken with a later configuration (`runs/reset-start.rst`). The top was
laid out again on that RTL, with a routed stage that holds the port
registers in the port window. On a build of commit `f31d215` from an
empty build folder (run `signoff-f31d215`, the development build, not
`make signoff`), the whole sign-off runs of rce_hash, the ECO'd hash,
rce_cluster, rce_top and the top on the ECO'd hash (rce_top_eco) give
SIGNOFF PASS, the last three with `--record` (`runs/signoff.csv`: top
501.05 mW, setup +15.2 ps, hold +4.2 ps). Flat timing passes before and
after the ECO, and the own checks pass on it (scan shift, four-state
reset, SLVT, floorplan, views, equivalence). There is no `make signoff`
from a clean checkout of this design yet, no release run and no tag
`v1.1`. See *Changes since release 1.0* below.

**Release 1.0 (tag `v1.0`, commit `baacec6`) is signed off at every
level.** One `make signoff` from a clean checkout of commit
`0125317` (run `signoff-0125317`, `runs/signoff-0125317.rst`) built every
level and the ECO from an empty build folder and gave SIGNOFF PASS in the
whole sign-off runs of rce_hash, rce_cluster, rce_top, the ECO'd hash
(rce_hash_eco) and the top on the ECO'd hash (rce_top_eco). Flat timing
before and after the ECO passes at SS and FF in both modes, and the own
checks (scan shift, four-state reset, SLVT, floorplan) pass. The figures
of these runs are recorded in `runs/signoff.csv`. Commit `baacec6` adds
that record and nothing that changes the design or the flow, and the
release runs on it (`signoff run --release`, run `release-baacec6`,
`runs/release-baacec6.rst`) give SIGNOFF PASS for all five
configurations, each with its figures within 2% of the record. `make
handoff` wrote every view set in the same checkout.

Still open, and listed in `signoff/pending`: the designed clock trunk of
the top (the tree builder, bounded to 45 ps of skew, stands in) and the
scan-enable tree's slews, met by margin rather than by a repair that sees
them. After the release, a directed bench showed that the interface's
bound for a probe to see an insert was 4 edges short: the RTL reaches
n + 40, not n + 36 (`doc/design_review.rst`, row D3). The interface now
states n + 40, with the RTL and every signed-off result unchanged, and
the insert bound benches and the frame start check are in
`tests/README.rst`. The interface in `v1.0` still states n + 36. Also
after the release, the partitions' timing views were checked corner by
corner and the top on those views was compared pin by pin with flat
timing (`runs/views-baacec6.rst`): each view carries its own corner's
delays, and the views read at most 13.7 ps more slack than flat timing
at any partition pin and pass no pin that flat timing fails. With those
checks added, one `make signoff RELEASE=1` from a clean checkout of
commit `bf7d8eb` (run `signoff-bf7d8eb`, `runs/signoff-bf7d8eb.rst`)
rebuilt every level and the ECO to the same routed DEFs, gave SIGNOFF
PASS under the release bars for all five configurations with every
figure of the table below again, and passed flat timing, the view
checks and the own checks.

## Targets

Each figure names its run and commit. Run `signoff-bf7d8eb` (commit
`bf7d8eb`, release bars) measured every sign-off and flat timing figure
of this table again to 0.1 ps. `signoff-0125317` is the run above
(every level's whole sign-off run and `make flat` on its outputs); other
runs are recorded in `runs/`. Sign-off timing is with extracted
parasitics, 5% OCV and the uncertainty, in both modes at SS, TT and FF.
Figures that rest on the typical-only SRAM views (timing through an SRAM,
power, IR drop) are estimates.

| target | limit | measured (`signoff-0125317`, commit `0125317`, unless named) | state |
|---|---|---|---|
| core clock 709 ps, hash (sign-off, all modes and corners) | slack >= 0 | setup +29.6 ps, hold +6.8 ps | met |
| core clock 709 ps, cluster | slack >= 0 | setup +11.2 ps, hold +1.6 ps | met |
| core clock 709 ps, top (on the partitions' views) | slack >= 0 | setup +11.9 ps (func SS), hold +0.7 ps (FF, a scan path in `u_control`) | met |
| core clock 709 ps, hash after the ECO | slack >= 0 | setup +25.6 ps, hold +5.6 ps | met |
| core clock 709 ps, top on the ECO'd hash | slack >= 0 | setup +11.9 ps, hold +0.7 ps (the top's figures unchanged) | met |
| core clock 709 ps, cluster, release 1.1 design | slack >= 0 | setup +16.3 ps, hold +1.7 ps (whole run, `signoff-f31d215`) | met, signed off |
| core clock 709 ps, top, release 1.1 design | slack >= 0 | setup +15.2 ps (func SS), hold +4.2 ps (func and shift FF) (whole run with `--record`, `signoff-f31d215`) | met, signed off |
| core clock 709 ps, top on the ECO'd hash, release 1.1 design | slack >= 0 | setup +15.2 ps, hold +4.2 ps, the top's figures (whole run with `--record`, `signoff-f31d215`) | met, signed off |
| share of new or changed cells in the ECO | under 3% | 0.59% by the project's count (167 of 28,183 cells: 0 added, 55 removed, 112 changed), 0.22% by sign-off's | met |
| flat timing, register to register, SS and FF, func and shift | slack >= 0 | before the ECO: setup +14.8 ps, hold +0.7 ps; between levels +18.1 and +7.8 ps. After: the same figures to 0.1 ps | met |
| port registers near the clock's mean arrival (top), release 1.1 design | 35.5 ps | 34.8 ps at FF (`u_fetch.r_data[72]`), 34.3 at SS, 29.8 at TT; 0 of 1,206 over (whole runs of the top and the top on the ECO'd hash, `signoff-f31d215`); clock slew at TT 54.1 ps | met, thin (0.6 ps) |
| flat timing, release 1.1 design | slack >= 0 | on the layouts of `f31d215` (the top's SPEF from its `--only slack,electrical` run, equal to the whole run's but for its date line): setup +13.7 ps, hold +4.2 ps register to register; between levels +13.7 and +20.1 ps. After the ECO the same | met |
| router and sign-off rule violations | none | 0 and 0 at every level (the top's DRC deck ran on 516 of 2,580 windows; a second draw, `--seed 2` in `signoff-bf7d8eb`, and three more, `--seed 3` to `5` on the same routed DEF (`runs/drc-top-draws.rst`), found 0 in 516 windows each; the draws' overlap was not counted) | met |
| router and sign-off rule violations, release 1.1 design | none | 0 and 0 at every level (whole runs of `signoff-f31d215`; the tops' DRC deck on 516 of 2,580 windows each) | met |
| port registers near the clock's mean arrival (top) | 35.5 ps | 32.4 ps at SS, 0 of 1,206 over | met |
| clock slew at TT | 60 ps | top 52.3 ps, cluster 32.0, hash 32.6 | met |
| slew limit | 0.32 ns | worst 0.285 ns (top, SS), 0 pins over at any level | met |
| static IR drop, partitions | 0.75% | hash 0.31%, cluster 0.63% | met (estimates) |
| static IR drop, top | 2.25% | VDD 0.93%, VSS 1.17% | met (estimate) |
| static IR drop and slew, top, release 1.1 design | 2.25%, 0.32 ns | VDD 0.71%, VSS 0.90%; slew worst 0.311 ns (SS), 0 pins over (whole runs, `signoff-f31d215`) | met (IR an estimate) |
| power at TT on the workload | none | 622.3 mW for the top with its partitions | estimate |
| power at TT on the workload, release 1.1 | at most 560 mW (10% below 622.3) | 501.05 mW (top's whole run with `--record`, `signoff-f31d215`; clusters 4 x 100.55 mW, hash 65.3 mW); 501.12 mW on the ECO'd hash | met (estimate) |
| energy per march step, release 1.1 | power_mw / bench_steps_per_kcycle at most 0.7125 (release 1.0: 0.792) | 0.637 (501.05 mW at 786 steps per 1,000 cycles, same run); 0.638 on the ECO'd hash | met (estimate) |
| cells | about 330,000 | 294,126 synthesized (4 x 57,432 + 17,049 + 47,349); 391,795 placed with scan, tree, repair and taps | PIPES = 2 |
| SRAMs | 64 | 64 | met |
| starting utilization, clusters and hash | 62%, 63% | 63.2% and 63.0% at the floorplan | met |
| outline aspect of the top | 1.4 to 1.6 | 594.0 x 423.36 um, 1.403 | met |
| channels between partitions | at most 12 um | 11.88 to 11.99 um | met |
| SLVT share | at most 32% of cells | 10.21% of 391,795 cells on the routed netlists (10.21% after the ECO) | met |
| probe round trip | at most 7 cycles | 7 (hash 5 port to port, bench test=latency) | met in simulation |
| sustained march rate | at least 600 steps per 1,000 cycles | 786 (bench workload, sign-off's goal) | met in simulation |
| sustained march rate, short rays with every block cached | at least 600 steps per 1,000 cycles | lowest pipeline 164 at 3 steps a ray, 587 at 11, 638 at 12, 887 at 17; met from 12 steps a ray (bench `rate` on the `wall_depth` cases, `make rate-short-rays`, commit `e225f20`) | missed below 12 steps a ray, listed in `signoff/pending` |
| keyframe pass-through | exactly 2 cycles | 2 (bench, every run) | met in simulation |
| mutants caught | 85% of 30, 70% of 20 control | hash 90/90%, cluster 86.7/85%, top 90/95% | met |
| coverage | 90% of lines and branches | lines 100%, branches 99.6 to 100% at every level | met |
| scan | chains of at most 1,000 flops, shift through every chain | 8, 20 and 104 chains; shift passes on the routed netlists, before and after the ECO | met |

## Changes since release 1.0

- The interface states that a probe sees an insert by edge n + 40 (n + 36
  in `v1.0`), with the RTL unchanged (`doc/design_review.rst`, D3).
- `make signoff` also checks the partitions' timing views corner by
  corner and against flat timing; `.ci/run` checks the build folder's free
  space first.
- The locked limits of the top add the goals of release 1.1 (power at most
  560 mW, power per march rate at most 0.7125), and the testbench and the
  workload's case are locked.
- Clock gates for the clusters' SRAMs and register-file ports, enabled by
  each port's access, with the macros' own enables tied high
  (`rtl/rce_block_cache.sv`, `rtl/rce_rf_32x46.sv`, `rtl/rce_march.sv`).
  The flow hangs each gate in place of the leaf buffer's copy that clocked
  the macro, sizes it to ICGx4 and raises it until its macro is clocked
  within 10 ps of its nearest register (`flow/pre_cts.tcl`,
  `flow/post_cts.tcl`). The plan's review rows are G1 to G8.
- The cluster's flow gives its probe-response inputs port hold buffers,
  cuts its test nets at 50 um and repairs shift hold with 20 ps of margin.
- The top's configuration copy is cleared from eight registers of the
  core reset (`rtl/rce_control.sv`), and the top's flow raises the gates
  of late port registers and delays early leaves of port registers after
  the tree (`doc/plan.rst`, Clocks).
- The stage check of CI times register-to-register paths with propagated
  clocks on the extracted wires once the tree is built.
- The fabric side launches no configuration transfer while it sees a core
  reset (`rtl/rce_control.sv`), so a start written then is ignored and no
  resend follows a taken start into its frame. The interface gives the
  window in which a start near the end of a core reset is taken, and the
  top bench's `reset_start` test sweeps it (`runs/reset-start.rst`,
  `doc/design_review.rst` row S6).
- The top's last stage on the routed layout holds its port registers in
  the port window by threshold swaps of tree buffers, and times its setup
  swaps against port delays counted from the mean arrival on the
  extracted layout (`flow/rce_top/last_violations.tcl`).
- The march rate of short rays with every block cached is measured
  (`make rate-short-rays`) and listed as a miss below 12 steps a ray.
- The interface and the plan give the reset edges of `insert_ready` and
  of the AXI outputs, the snapshots' source edges and the other points of
  a documents review.

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis,
place and route, simulation and equivalence checking), OpenROAD-flow-scripts
with its ASAP7 platform, and the sign-off command `signoff`, which judges
the design and is the project's sign-off. Only its verdict SIGNOFF PASS
signs a level off.

| command | what it does |
|---|---|
| `make -j2 ci` | the test command: model tests, the ECO patches applied to a copy with its cases and model tests, lock, design, bench, coverage and mutants of every level, the flow of every level to GDS, early sign-off, floorplan, stage and equivalence checks, the partitions' view corners, the partition link checks and the insert visibility benches |
| `make place-hash`, `place-cluster`, `place-top` | synthesis and layout through placement (`VIEW_STAGE=place` places the top on placed partitions) |
| `make final-hash`, `final-cluster`, `views-hash`, `views-cluster`, `final-top` | routing to GDS, the partitions' hand-off views, and the top on them |
| `signoff run signoff/rce_LEVEL.toml` | a whole sign-off run of one level (the partitions first) |
| `make flat` | flat timing across the levels from the sign-off runs' outputs |
| `make flat-views`, `check-views`, `check-views-cases` | the top on the partitions' timing views against flat timing, pin by pin; the corner order of each view's delays; both checks on bad cases that must fail |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and each mode's SDC of every level, the ECO'd hash included, under `build/handoff/` |
| `make signoff` | every level and the ECO rebuilt, each sign-off configuration run in turn, flat timing, the views against flat timing and the own checks, with the verdicts in `build/signoff/summary.txt` (`RECORD=1` records the figures; `RELEASE=1` applies the release bars, against the committed record) |
| `make model` | the Murphi protocol models (outside CI) |
| `make -f tools/sim.mk bench-top`, `bench-hash` | the testbenches |
| `make reset-x`, `scan-shift`, `slvt` | the project's own checks |
| `make rate-short-rays` | the march rate of short rays with every block cached, on the top bench |
| `make partition-links`, `insert-bound`, `insert-random` | the checks at the partitions' ports around the top bench, and the insert visibility benches (`tests/README.rst`) |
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
