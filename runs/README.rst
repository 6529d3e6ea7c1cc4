Runs
====

Each row is one run of the flow. Placed timing is at SS in the func mode,
with scan flops, clock gates, 5% OCV and the uncertainty, and ideal clocks.
The top is placed on abstracts of the placed partitions, so its figures are
estimates. Hold at placement is with ideal clocks and no hold repair. No run
has reached the clock tree, global routing or detailed routing yet, so
global-route overflow and router DRC counts do not exist; the overflow
column gives the placer's final overflow where it was read.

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

Records:

- ``first-placement.rst``: the first placement of every level and the
  top's congestion diagnosis.
- ``ci-landing.rst``: the CI run from a clean checkout that gives the
  README's figures.
