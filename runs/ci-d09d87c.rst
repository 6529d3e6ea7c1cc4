CI from a clean checkout, commit d09d87c
========================================

A CI run on commit ``d09d87c`` stopped after 38 s: the disk was full.
The router could not write the hash's first database (no space left on
the device), and the coverage and mutant builds of the hash failed to
write their objects for the same reason. Nothing in the repository
caused it: build folders of earlier runs, kept outside the repository
under ``/var/cache``, held 119 GB of the machine's disk. They were
removed, which left 88 GB free.

``.ci/run`` then ran on a clean clone of commit ``d09d87c`` with an
empty build folder and no HOME, from 04:11:16 to 04:34:19 UTC on
2026-12-25 (23 minutes), and ended with ``ci: every step passed or is
listed in signoff/pending`` and exit 0. Its build folder, read once a
minute, peaked at 8.2 GB.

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
   * - corner order of the partitions' views (``make check-views``)
     - pass: cluster 740 arcs, slow over fast 1.513 to 1.936; hash 444
       arcs, 1.438 to 1.851
   * - equivalence of every level's routed netlist with the RTL
     - EQUIVALENT at every level
   * - partition link checks, insert bound and insert random benches
     - pass (bound n + 40)

Since then ``.ci/run`` checks the free space of the build folder's file
system before it builds, and stops with ``ci: not enough free disk
space for the build`` when less than 16 GB, twice the peak above, is
free (``CI_MIN_FREE_GB`` sets another amount). It was seen to stop so,
with exit 1, when asked for 100,000 GB.

``.ci/run`` ran again in the same way on commit ``310c10b``, which adds
the free-space check and records to ``d09d87c``, from 07:55:05 to
08:13:06 UTC on 2026-12-25 (18 minutes). It printed ``ci: 87 GB free
for build/, 16 GB needed`` and ended with ``ci: every step passed or is
listed in signoff/pending`` and exit 0.
