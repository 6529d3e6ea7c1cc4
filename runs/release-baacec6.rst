Release runs on commit baacec6
==============================

Run ``release-baacec6``: ``signoff run signoff/NAME.toml --release -j 14``
for each configuration, one at a time, in the clean checkout of run
``signoff-0125317`` moved to commit ``baacec6``. That commit adds to
``0125317`` only the record of that run in ``runs/signoff.csv`` and the
guard that keeps ``RELEASE=1`` and ``RECORD=1`` apart in ``make signoff``;
its design, constraints and flow are those of ``0125317``, and its build
is that run's. A release run applies the release bars, compares the main
figures with ``runs/signoff.csv`` (check ``record``) and fails on any open
item.

Between run ``signoff-0125317`` and these runs, ``make handoff`` merged
every GDS again with new header dates (see ``doc/integration.rst``), so
the partitions' release runs came before the top's, whose levels check
compares the partitions' GDS files with their runs. A first start of the
top's release run, begun before that merge, was stopped.

.. list-table::
   :header-rows: 1

   * - configuration
     - start (UTC)
     - verdict
     - record
   * - ``rce_hash``
     - 19:15
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 14 of 14 figures within 2% of the record
   * - ``rce_cluster``
     - 19:21
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 15 of 15 figures within 2% of the record
   * - ``rce_hash_eco``
     - 19:36
     - SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 16 of 16 figures within 2% of the record
   * - ``rce_top``
     - 19:42
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults (levels passes on the partitions' release runs)
     - 16 of 16 figures within 2% of the record
   * - ``rce_top_eco``
     - 21:08
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 16 of 16 figures within 2% of the record

The top's release run ended at 20:47 after 65 minutes (drc 3,866 s on
516 of 2,580 windows, routing 3,414 s, lvs 2,296 s).

The release run of ``rce_top_eco`` ran alone, in the same checkout and
build with nothing made in between, and ended at 22:21 after 72 minutes
(drc 4,316 s, routing 3,514 s, lvs 2,361 s). Its figures are the top's:
setup +11.9 ps, hold +0.7 ps, power 622.4 mW.

Every configuration has passed its release run, so commit ``baacec6`` is
tagged ``v1.0``.
