CI run of commit 2014965 (ci-2014965)
=====================================

``.ci/run`` ran on a clean checkout of commit 2014965 with an empty build
folder and an empty HOME, and ended with exit 0 after 1,797 s. Later
commits change the clock-tree hook, the partitions' settings after
placement, the documents and the open items, none of which a CI step
reads except ``signoff/pending``, whose placed figures come from this run.

::

   rce_hash     PASS lock, design, bench (12 runs), coverage, mutants
   rce_cluster  PASS lock, design, bench (15 runs), coverage, mutants
   rce_top      PASS lock, design, bench (16 runs), coverage, mutants
   early sign-off on the placed DEF, every level: PASS lock, placement,
                exceptions, constrained, sdc
   check_floorplan: PASS (three levels)
   PASS flow check rce_hash: 2 failures, all pending
   PASS flow check rce_cluster: 2 failures, all pending
   PASS flow check rce_top: 2 failures, all pending
   PASS equiv rce_hash (13 s), rce_cluster (65 s), rce_top (49 s)

.. list-table::
   :header-rows: 1

   * - level
     - placed WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF, ideal clocks (ps)
     - area, utilization
   * - rce_hash
     - +46.3
     - 0
     - -6.9
     - 14,580 um2, 64%
   * - rce_cluster
     - +22.9
     - 0
     - -7.0
     - 22,194 um2, 65%
   * - rce_top (on placed partition views, estimate)
     - -29.0
     - -371.0
     - 0
     - 170,136 um2, 68%

The SLVT share of the placed levels was 7.30% of 327,308 cells. The
top's worst paths at placement run through the ray generator's stages and
the writer's pixel total; the placed negative slack and the partitions'
placed hold are listed in ``signoff/pending``.
