Runs
====

Each row is one run of the flow. Placed timing is at SS in the func mode,
with scan flops, clock gates, 5% OCV and the uncertainty, and ideal clocks;
a top placed on partition views gives estimates. Hold at placement is with
ideal clocks and no hold repair. Routed rows give the flow's global-route
figure (gcell edges over the adjusted capacity) and the detailed router's
violations, and the timing of the level's whole sign-off run where one
exists (every mode and corner, extracted).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
   * - first-placement
     - ecd9378
     - rce_hash
     - placement
     - +32.6
     - 0
     - +22.7
     - not read
     - not routed
     - 14,745 um2 cells, 65%
   * - first-placement
     - ecd9378
     - rce_cluster
     - placement
     - +17.1
     - 0
     - +29.5
     - not read
     - not routed
     - 22,121 um2 cells, 64%
   * - first-placement
     - ecd9378
     - rce_top
     - placement
     - -1,330.5
     - -1,174,465
     - +4.6
     - placer 0.096; global route 33 to 51% of the die over capacity
     - not routed
     - 169,784 um2 with partitions, 79%
   * - ci-1b34b25
     - 1b34b25
     - rce_hash
     - placement
     - +32.6
     - 0
     - +24.5
     - not read
     - not routed
     - 14,703 um2, 65%
   * - ci-1b34b25
     - 1b34b25
     - rce_cluster
     - placement
     - +17.1
     - 0
     - +29.9
     - not read
     - not routed
     - 22,127 um2, 64%
   * - ci-1b34b25
     - 1b34b25
     - rce_top
     - placement
     - -1,330.5
     - -1,174,465
     - +4.6
     - placer 0.096
     - not routed
     - 169,784 um2 with partitions, 79%

   * - ci-2014965
     - 2014965
     - rce_hash
     - placement
     - +46.3
     - 0
     - -6.9 (FF)
     - not read
     - not routed
     - 14,580 um2, 64%
   * - ci-2014965
     - 2014965
     - rce_cluster
     - placement
     - +22.9
     - 0
     - -7.0 (FF)
     - not read
     - not routed
     - 22,194 um2, 65%
   * - ci-2014965
     - 2014965
     - rce_top
     - placement
     - -29.0
     - -371.0
     - 0 (FF)
     - not read
     - not routed
     - 170,136 um2 with partitions, 68%
   * - signoff-rce_hash
     - 7bdf6bc
     - rce_hash
     - GDS, whole sign-off (PASS)
     - +22.4
     - 0
     - +8.6
     - 220 edges, all with free tracks
     - 0
     - 15,326 um2, 68%
   * - signoff-rce_cluster
     - 2014965
     - rce_cluster
     - GDS, whole sign-off (PASS)
     - +11.2
     - 0
     - +1.6
     - 3 edges, all with free tracks
     - 0
     - 23,319 um2, 68%
   * - top-162cfe7
     - 162cfe7
     - rce_top
     - GDS, whole sign-off (fails)
     - -50.2
     - see record
     - -15.2
     - 19,160 edges, all with free tracks
     - 1,592
     - 170,728 um2 at the clock tree, 68%
   * - top-7e30c53-grt
     - 7e30c53
     - rce_top
     - global route
     - not read
     - not read
     - not read
     - 29,035 edges, all with free tracks
     - not routed
     - writer region 75.7% full, 13,493 hold buffers
   * - top-wide-writer
     - 7e30c53 with chains by gate, regions of 140 and 125 um
     - rce_top
     - global route
     - not read
     - not read
     - not read
     - 45,790 edges after repair, east channel congested
     - not routed
     - writer region 38.4%
   * - top-gate-chains-grt-repair
     - 7e30c53 with chains by gate
     - rce_top
     - detailed route, stopped
     - -70.0 (global route)
     - -823
     - not read
     - 16,123 edges, all with free tracks
     - 21 when stopped
     - 10,998 hold buffers
   * - top-91fa29b-trial
     - 91fa29b
     - rce_top
     - detailed route and repair
     - -48.3 (repair's own view)
     - -56.5
     - +4.7
     - 11,369 edges, all with free tracks
     - 0
     - 3,930 hold buffers after the tree
   * - top-copy-gate-north
     - 91fa29b, copy gate in the fetch region
     - rce_top
     - GDS
     - -106.0 (repair's own view)
     - -16,326
     - +5.1
     - not read
     - 0
     - not kept
   * - top-repair-dont-use
     - 91fa29b, repair with barred cells and margins
     - rce_top
     - detailed route and repair
     - -36.1 (repair's own view)
     - -40.0
     - +5.6
     - 11,369 edges
     - 0
     - not committed
   * - signoff-rce_hash-1c45074
     - 1c45074
     - rce_hash
     - GDS, whole sign-off (PASS)
     - +29.6
     - 0
     - +6.8
     - not read
     - 0
     - 4,041 um2 of cells, with 130 spare cells
   * - top-91fa29b
     - 91fa29b
     - rce_top
     - GDS, whole sign-off (FAIL, open items)
     - -45.7
     - -225.8
     - +4.7
     - 11,369 edges, all with free tracks
     - 0
     - 10,451 um2 of cells without partitions
   * - ci-45a7663
     - 45a7663
     - rce_top
     - GDS (CI)
     - -16.4 (flow check's wire model)
     - -84.0
     - met
     - 11,369 edges, all with free tracks
     - 0
     - byte for byte the layout of top-91fa29b
   * - signoff-rce_hash_eco-a1560c2
     - a1560c2
     - rce_hash (ECO)
     - GDS, whole sign-off (PASS)
     - +25.6
     - 0
     - +5.6
     - incremental, 221 nets rerouted
     - 0
     - 4,039 um2 of cells, 0 added, 55 ties removed, 112 changed
   * - top-4fac576
     - 4fac576
     - rce_top
     - GDS, whole sign-off (FAIL, open items)
     - -6.3
     - -34.4
     - +2.9
     - router 0 violations
     - 0 (router, sign-off routing and DRC)
     - 10,643 um2 of cells without partitions
   * - signoff-0125317
     - 0125317
     - rce_hash
     - GDS, whole sign-off (PASS), clean checkout
     - +29.6
     - 0
     - +6.8
     - router 0 violations
     - 0 (router, sign-off routing and DRC)
     - 4,041 um2 of cells
   * - signoff-0125317
     - 0125317
     - rce_cluster
     - GDS, whole sign-off (PASS), clean checkout
     - +11.2
     - 0
     - +1.6
     - router 0 violations
     - 0 (router, sign-off routing and DRC)
     - 11,363 um2 of cells
   * - signoff-0125317
     - 0125317
     - rce_top
     - GDS, whole sign-off (PASS), clean checkout; flat timing PASS
     - +11.9
     - 0
     - +0.7
     - router 0 violations
     - 0 (router, sign-off routing and DRC on 516 of 2,580 windows)
     - 10,681 um2 of cells without partitions
   * - signoff-0125317
     - 0125317
     - rce_hash (ECO) and rce_top on it
     - GDS, whole sign-off of both (PASS); flat timing after the ECO PASS
     - +25.6 (hash), +11.9 (top)
     - 0
     - +5.6 (hash), +0.7 (top)
     - incremental, 221 nets rerouted
     - 0
     - 0 cells added, 55 ties removed, 112 changed
   * - signoff-bf7d8eb
     - bf7d8eb
     - every level, the ECO'd hash and the top on it
     - GDS, whole sign-off of all five configurations with release bars
       (PASS), clean checkout; flat timing and the view checks PASS
     - +29.6 (hash), +11.2 (cluster), +11.9 (top), +25.6 (ECO'd hash)
     - 0
     - +6.8, +1.6, +0.7, +5.6
     - routed DEFs equal to those of signoff-0125317
     - 0 (router, sign-off routing and DRC; the top's DRC on 516 of 2,580
       windows)
     - as signoff-0125317
   * - cluster-8107682
     - 8107682
     - rce_cluster, macro clock gates
     - GDS, whole sign-off on the development build: every check but
       ``record`` passes (100.55 mW against the recorded 131.15)
     - +16.3
     - 0
     - +1.7
     - 8 tracks on 8 edges, all with free tracks
     - 0 (router, sign-off routing and DRC on 72 of 357 windows)
     - 11,625 um2 of cells
   * - top-9b0aa43
     - 9b0aa43
     - rce_top on the gated cluster
     - GDS; sign-off ``--only`` slack, electrical, power (PASS); the
       whole run is in ``runs/macro-clock-gating.rst``
     - +12.99 (the flow's report)
     - 0
     - see the record
     - 5,927 tracks on 5,745 edges, 340 edges short
     - 0 (router)
     - 1,047 tree cells, 4,618 hold buffers
   * - top-05f4bb6
     - 05f4bb6
     - rce_top on the control mend
     - GDS; sign-off ``--only`` slack, electrical, clocks: clocks FAIL,
       199 of 1,206 port registers outside the window at SS
     - +1.1 (sign-off, SS)
     - 0
     - +4.2 (sign-off, FF)
     - not read
     - 0 (router)
     - see ``reset-start.rst``
   * - signoff-f31d215
     - f31d215
     - every level, development build from an empty build folder
     - whole runs: rce_hash, rce_hash_eco PASS; rce_cluster, rce_top and
       rce_top_eco PASS with ``--record`` (the tops' runs at ``-j 14`` in
       75 and 64 minutes; a first top run at ``-j 4`` was stopped in its
       DRC)
     - +29.6 (hash), +16.3 (cluster), +25.6 (ECO'd hash), +15.2 (top and
       top on the ECO'd hash)
     - 0
     - +6.8, +1.7, +5.6, +4.2
     - not read
     - 0 (router); sign-off DRC PASS at every level, the tops' 0 in 516
       windows
     - 100.55 mW a cluster; top 501.05 mW, 501.12 on the ECO'd hash

Records:

- ``first-placement.rst``: the first placement of every level and the
  top's congestion diagnosis.
- ``ci-landing.rst``: the CI run from a clean checkout that gives the
  README's figures.
- ``routing-first-pass.rst``: the first clock trees, routes, GDS and
  whole sign-off runs of every level, the hash's floorplan change, the
  grids, the partition views, the top's routing and flat timing.
- ``ci-2014965.rst``: the CI run of commit 2014965.
- ``top-routing.rst``: the top's congestion cause and fix, its routing
  without violations, its second whole sign-off run, the hash's spare
  cells and flat timing on the extracted top.
- ``ci-45a7663.rst``: the first CI run that routes every level.
- ``top-closure.rst``: the top's first closure round: the configuration
  copy and clock gates beside their loads and registers, the tree, the
  last violations, the partitions' edges in the abstracts, the reset test
  mux, and the whole run top-4fac576.
- ``ci-047a64a.rst``: a CI run from a clean checkout that found the
  cluster bench's missing test-mux models, and the rest of CI on the fix.
- ``hash-eco.rst``: the late change of the hash index, carried onto the
  signed-off hash on its spare cells, and its whole sign-off run.
- ``signoff-0125317.rst``: the first ``make signoff`` from a clean
  checkout in which every level, the ECO'd hash and the top on it pass
  their whole sign-off runs, with flat timing before and after the ECO
  and the own checks.
- ``release-baacec6.rst``: the release runs (``--release``) on the
  build of run ``signoff-0125317``.
- ``views-baacec6.rst``: the partitions' timing views of release 1.0
  checked corner by corner, and the top on them compared pin by pin with
  flat timing.
- ``signoff-bf7d8eb.rst``: a whole ``make signoff`` with the release
  bars from a clean checkout of ``bf7d8eb``, the first with the view
  checks; every configuration SIGNOFF PASS with the record's figures.
- ``ci-f887cd4.rst``: the CI run from a clean checkout with the view
  checks, and the model tests' fix that it needed.
- ``drc-top-draws.rst``: three more draws of the top's DRC windows
  (``--seed 3`` to ``5``) on the routed DEF of the whole runs of record.
- ``ci-d09d87c.rst``: a CI run stopped by a full disk, the run from a
  clean checkout after the disk was cleared, and the free-space check
  that ``.ci/run`` makes since.
- ``signoff.csv``: the main figures of the whole sign-off runs, written by
  ``signoff run --record``.
- ``power-baseline.rst``: release 1.0's 622.3 mW split by level, kind of
  cell and instance, with each macro port's access rate on the workload.
- ``macro-clock-gating.rst``: the clusters' macro clock gates of release
  1.1, their power before and after, and the closure of the cluster and
  the top on them.
- ``ci-5dc12bb.rst``: CI from a clean clone on release 1.1's design.
- ``reset-start.rst``: the mend of starts at the end of a core reset, its
  test, the top laid out again with the routed port window stage, the
  whole runs of ``signoff-f31d215`` (SIGNOFF PASS at every level), and
  the ECO model patch that had stopped applying.
- ``ci-43c2879.rst``: CI from a clean clone with the control mend, the
  routed port window stage and the short-ray rate check.
- ``ci-ecf1aeb.rst``: CI from a clean clone that applies the ECO patches
  and compares the ECO cases with their generator.
