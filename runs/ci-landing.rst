CI run from a clean checkout (ci-1b34b25)
=========================================

``make ci`` ran on a clean checkout of commit 1b34b25 with an empty build
folder, in two parts on the same tree: the model tests and the sign-off
groups lock, design, bench and mutants of every level, then the flow
through placement with the early sign-off, the floorplan, stage and
equivalence checks. It repeats the first placement's figures exactly.

Sign-off groups
---------------

::

   rce_hash     PASS lock, design, bench (12 runs), mutants
   rce_cluster  PASS lock, design, bench (15 runs, through the top's bench), mutants
   rce_top      PASS lock, design, bench (16 runs)
                OPEN mutants: 83.333 % (at least 85), 25 of 30 caught
   bench_steps_per_kcycle = 784 (limit at least 600)
   control_mutants_percent (top) = 90

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
     - SLVT (placed)
     - WNS (ps)
     - TNS (ps)
   * - rce_hash
     - 17,057
     - 20,471
     - 17.2%
     - +32.6
     - 0
   * - rce_cluster
     - 57,446
     - 60,517
     - 5.2%
     - +17.1
     - 0
   * - rce_top (estimate)
     - 36,953
     - 65,142
     - 26.8%
     - -1,330.5
     - -1,174,465

Over the whole design (four clusters) the placed cells are 327,681 with
10.2% SLVT, and the synthesized cells 283,794.

Checks
------

The early sign-off gave SIGNOFF PARTIAL at every level with lock,
placement (taps), constrained, exceptions and sdc passing. The floorplan
check passed at all three levels. The stage check found, at every level,
hold misses at FF with ideal clocks (no hold repair before the clock tree)
and, in the partitions, macro pins off the M4 tracks; at the top it found
the setup misses, three unconstrained endpoints behind the asynchronous
reset pins and the missing input delays on those pins. All of these are
listed in signoff/pending; the first CI pass failed on them before the
rows were added.

Not run
-------

Clock tree, routing, GDS, a whole sign-off run, coverage in CI, flat timing,
power and IR drop. The top's RTL changes for its worst paths and the
reworked top floorplan were in progress and are not in this commit.
