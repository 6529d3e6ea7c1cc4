Whole sign-off from a clean checkout, commit 0125317
====================================================

Run ``signoff-0125317``: ``make signoff`` on a clean worktree of commit
``0125317``, with ``build/`` a link to an empty folder, the thread count of
every layout step at its fixed 4, and the two partitions built side by
side. It is the first run in which every level, the ECO'd hash and the
top on the ECO'd hash pass their whole sign-off runs.

How it ran
----------

1. ``make signoff RECORD=1 RELEASE=1 SIGNOFF_JOBS=12`` built every level
   from the empty folder in 28 minutes: both partitions to GDS, their
   views (one corner a session), the top to GDS, the ECO on the frozen
   hash database and the top's GDS with the ECO'd hash. Its five sign-off
   runs stopped at once with ``SIGNOFF ERROR: CI and releases compare
   figures with the record; write it in a run of your own``, and its two
   flat steps failed for want of sign-off outputs. Its own checks passed
   on these layouts (scan shift, four-state reset on RTL and layout,
   SLVT, floorplan, each before and after the ECO). ``make signoff`` now
   refuses ``RELEASE=1`` with ``RECORD=1`` (commit ``600b004``).
2. ``make signoff RECORD=1 SIGNOFF_JOBS=13`` in the same worktree found
   every build stage up to date by content, restreamed the top's GDS
   with the ECO'd hash, and ran the five sign-off configurations one at
   a time with ``--record``, then flat timing before and after the ECO
   and the own checks again. Its summary is below.

The routed DEFs of this build equal byte for byte those of the working
build at commit ``a712c20`` (rce_hash, rce_cluster, rce_top and the
ECO'd hash), so the ``--only`` trials recorded in
``runs/top-closure.rst`` judged this layout.

Summary
-------

.. code-block:: text

   PASS build-partitions
   PASS views-partitions
   PASS build-top
   PASS build-eco
   SIGNOFF PASS rce_hash: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rce_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rce_hash_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rce_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat
   PASS flat-eco
   PASS eco-netlists
   PASS scan-shift
   PASS scan-shift-eco
   PASS reset-x-rtl
   PASS reset-x-layout
   PASS reset-x-layout-eco
   PASS slvt
   PASS slvt-eco
   PASS check-floorplan
   PASS signoff: every level signed off and every check passed

Figures
-------

Sign-off timing is with extracted parasitics, 5% OCV and the clock
uncertainty, in the func and shift modes at SS, TT and FF. Power, IR drop
and any path through an SRAM rest on the typical-only SRAM views and are
estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - rce_hash
     - rce_cluster
     - rce_top
     - rce_hash after the ECO
     - rce_top on the ECO'd hash
   * - setup, worst (ps)
     - +29.6 (func SS)
     - +11.2 (func SS)
     - +11.9 (func SS)
     - +25.6 (func SS)
     - +11.9 (func SS)
   * - hold, worst (ps)
     - +6.8 (shift FF)
     - +1.6 (FF)
     - +0.7 (FF)
     - +5.6 (shift FF)
     - +0.7 (FF)
   * - port registers from the mean arrival, SS (ps; window 35.5)
     - 15.7
     - 15.0
     - 32.4, 0 of 1,206 over
     - 15.7
     - 32.4, 0 of 1,206 over
   * - clock slew at TT (ps; limit 60)
     - 32.6
     - 32.0
     - 52.3
     - 32.6
     - 52.3
   * - worst slew at SS (ns; limit 0.32)
     - 0.2321
     - 0.3026
     - 0.2853
     - 0.2321
     - 0.2853
   * - router and sign-off rule violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - static IR drop (limit 0.75% partitions, 2.25% top)
     - 0.31%
     - 0.63%
     - VDD 0.93%, VSS 1.17%
     - 0.31%
     - VDD 0.93%, VSS 1.17%
   * - power at TT, workload (mW)
     - 65.3
     - 131.1
     - 622.3 with the partitions
     - 65.4
     - 622.4 with the partitions
   * - mutants caught, all and control
     - 90%, 90%
     - 86.7%, 85%
     - 90%, 95%
     - 90%, 90%
     - 90%, 95%
   * - lines and branches covered
     - 100%, 100%
     - 100%, 99.6%
     - 100%, 99.9%
     - 100%, 100%
     - 100%, 99.9%

The ECO'd hash: 0 cells added, 55 removed (the spares' tie cells), 6
resized, 0 moved, 221 nets rerouted (sign-off's ``eco_cells_pct`` 0.22%,
the project's own count 0.59%); the [frozen] table keeps outline, pins,
pin order, placement and clock tree (0 changes, the 55 listed spares
aside).

Flat timing
-----------

``make flat`` and ``make flat FLAT_HASH=build/signoff/rce_hash_eco
FLAT_NAME=eco`` time every level flat on the sign-off runs' netlists and
SPEF, both modes at SS and FF. The judged figures are register to
register; a crossing is a path between the top and a partition.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - setup between levels (ps)
     - hold between levels (ps)
   * - func SS, before the ECO
     - +14.8
     - +22.3
     - +18.1
     - +36.3
   * - func FF, before the ECO
     - +219.0
     - +0.7
     - +287.2
     - +7.8
   * - shift SS, before the ECO
     - +2,131.6
     - +22.3
     - +9,309.1
     - +36.3
   * - shift FF, before the ECO
     - +2,451.1
     - +0.7
     - +9,578.2
     - +7.8
   * - every mode and corner, after the ECO
     - as before
     - as before
     - as before
     - as before

After the ECO every register-to-register figure is the one before it, to
0.1 ps: the hash's index paths are not the worst in any group. The worst
setup path flat runs from ``u_control.core_reset_n`` to
``u_control.config_copy[106]`` (+14.8 ps at SS), the worst hold path is
the top's own scan path of its sign-off run (+0.7 ps at FF), and the
worst paths between levels run from the top's link copies into
``u_cluster2`` (setup) and from ``u_cluster1`` into ``g_link[1]`` (hold).
The summary's first table also times the chip's ports, against budgets
counted from the mean clock arrival over every register of the flat
session rather than over the top's own as sign-off counts them; the
ports are judged by the top's sign-off run, so flat timing judges only
register-to-register paths (``scripts/flat_summary.py``).

What this run does not show
---------------------------

- Sign-off's DRC of the top ran the deck on 516 of the die's 2,580
  windows (a fifth, as it draws them); the rest of the die was not
  checked by the deck. Its routing check covers every net.
- LVS on ASAP7 traces the GDS's metal and vias to the cells' pins and
  extracts no device; at the top the partitions are traced to their pins
  and not checked inside (their own runs check them).
- The top's FF hold of +0.7 ps (``u_control.steps[111]`` to
  ``u_control.status_values[247]/SI``, a scan path) is thin; flat timing
  reads the same +0.7 ps.
- These are not release runs: ``--release`` compares figures with the
  record that this run wrote, so it runs after the record is committed.
