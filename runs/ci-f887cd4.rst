CI from a clean checkout, commit f887cd4
========================================

``.ci/run`` on a clean clone of commit ``f887cd4`` with an empty build
folder and no HOME, from 23:24:56 to 23:46:50 UTC on 2026-12-24 (22
minutes). It ended with ``ci: every step passed or is listed in
signoff/pending`` and exit 0.

A first CI run on commit ``5ff220b`` failed in the model tests: they
replayed every folder of ``tests/cases`` as a scene, and the folder now
also holds the view checks' bad cases (``view_corners``,
``view_compare``). Commit ``f887cd4`` has the model tests replay every
scene that the generator names and fail on any other folder that is not
a named check case. It was seen to fail on an unknown folder and on a
missing scene. The first run was stopped.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - model tests
     - 34 passed
   * - sign-off groups lock, design, bench, coverage, mutants of every
       level
     - pass at every level
   * - every level routed to GDS, the partitions' views, the top
     - built
   * - early sign-off of every level on its placed layout
     - pass
   * - floorplan check and flow checks of every level
     - pass, 0 failures
   * - corner order of the partitions' views (``make check-views``)
     - pass: cluster 740 arcs, slow over fast 1.513 to 1.936; hash 444
       arcs, 1.438 to 1.851
   * - the view checks on their bad cases (``make check-views-cases``)
     - each of the three cases fails, as it must
   * - equivalence of every level's routed netlist with the RTL
     - EQUIVALENT at every level (cluster 62 s, top 48 s)
   * - partition link checks, insert bound and insert random benches
     - pass (bound n + 40)

Commit ``bf7d8eb``, which adds only a paragraph to
``runs/views-baacec6.rst``, followed during the run.

``.ci/run`` ran again in the same way on commit ``642ee9c``, which adds
only records and documents to ``f887cd4``, from 03:45:46 to 04:08:05 UTC
on 2026-12-25 (22 minutes), and ended with ``ci: every step passed or is
listed in signoff/pending`` and exit 0.
