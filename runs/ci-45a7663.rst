CI run of commit 45a7663 (ci-45a7663)
=====================================

``.ci/run`` ran on a clean checkout of commit 45a7663 with an empty build
folder and an empty HOME, and ended with exit 0 after 1,964 s. It is the
first CI run that routes every level to GDS. Later commits change only the
documents and ``signoff/pending``'s rows that no CI step reads (the flow
check reads only the ``flow/`` rows, which are unchanged).

::

   rce_hash     PASS lock, design, bench (12 runs), coverage, mutants
   rce_cluster  PASS lock, design, bench (15 runs), coverage, mutants
   rce_top      PASS lock, design, bench (16 runs), coverage, mutants
   early sign-off on the placed DEF, every level: PASS lock, placement,
                exceptions, constrained, sdc
   check_floorplan: PASS (three levels)
   PASS flow check rce_hash: 0 failures, all pending
   PASS flow check rce_cluster: 0 failures, all pending
   PASS flow check rce_top: 2 failures, all pending
   PASS equiv rce_hash (14 s), rce_cluster (67 s), rce_top (54 s), on the
        routed databases

The routed DEFs of all three levels are byte for byte those of the build
that the whole sign-off runs ``signoff-rce_hash-1c45074``,
``signoff-rce_cluster`` and ``top-91fa29b`` judged.

.. list-table::
   :header-rows: 1

   * - level
     - routed setup WNS at SS (ps), the check's own wire model
     - TNS (ps)
     - hold WNS, SS and FF (ps)
     - router violations
   * - rce_hash
     - 0 (met)
     - 0
     - met
     - 0
   * - rce_cluster
     - 0 (met)
     - 0
     - met
     - 0
   * - rce_top
     - -16.4
     - -84.0
     - met
     - 0

The top's negative slack stands in ``signoff/pending``
(``flow/rce_top/setup_wns_slow``, ``setup_tns_slow``); its whole sign-off
run, with extracted wires, gives -45.7 ps on the same paths. The
cluster's bench took 45 s in all, over the 40 s that sign-off notes as the
point where gatesim and mutants slow down.
