Whole sign-off with release bars from a clean checkout, commit bf7d8eb
======================================================================

Run ``signoff-bf7d8eb``: ``make signoff RELEASE=1 SIGNOFF_JOBS=14`` on a
clean clone of commit ``bf7d8eb``, with ``build/`` a link to an empty
folder and every layout step at its fixed 4 threads, from 23:47 UTC on
2026-12-24 to 02:50 UTC on 2026-12-25 (3 h 3 min). The commit holds the
design, constraints and flow of release 1.0 (``v1.0``, ``baacec6``) and
adds the checks of the partitions' timing views
(``runs/views-baacec6.rst``), which ran here for the first time in a
whole ``make signoff``: ``view-corners``, ``flat-views`` and
``flat-views-eco``. Every sign-off run had the release bars
(``--release``), so each compared its figures with ``runs/signoff.csv``
(the record of run ``signoff-0125317``) and allowed nothing open. The
figures were not recorded again.

Summary
-------

.. code-block:: text

   PASS build-partitions
   PASS views-partitions
   PASS build-top
   PASS build-eco
   SIGNOFF PASS rce_hash: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rce_hash_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat
   PASS flat-eco
   PASS view-corners
   PASS flat-views
   PASS flat-views-eco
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

The build took 15 minutes (partitions, their views, the top, the ECO and
the top's GDS with the ECO'd hash). The sign-off runs took 5 (hash), 15
(cluster), 72 (top), 6 (ECO'd hash) and 65 minutes (top on the ECO'd
hash); the top's were mostly drc (4,272 s and 3,890 s) and lvs.

Figures
-------

Every check ``record`` passed: each figure within the record's bars, none
missing. Of the 432 figures in the five reports, all equal those of
``signoff-0125317`` except the five RTL simulation times
(``rtl_simulation_s``). The slacks:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup (ps)
     - hold (ps)
   * - ``rce_hash``
     - +29.6
     - +6.8
   * - ``rce_cluster``
     - +11.2
     - +1.6
   * - ``rce_top``
     - +11.9
     - +0.7
   * - ``rce_hash_eco``
     - +25.6
     - +5.6
   * - ``rce_top_eco``
     - +11.9
     - +0.7

Flat timing, register to register, before and after the ECO (the same to
0.1 ps): setup +14.8 ps (func SS), hold +0.7 ps (FF), between levels
+18.1 ps setup and +7.8 ps hold. The views' corner order: cluster 740
arcs, slow over fast 1.513 to 1.936; hash and ECO'd hash 444 arcs, 1.438
to 1.851. The views against flat timing, before and after the ECO, gave
the figures of ``runs/views-baacec6.rst`` to 0.1 ps: at most 13.7 ps
optimistic (hold at SS, ``u_hash/probe1_rsp_pointer[4]``), no pin that
the views pass and flat timing fails.

The routed DEFs of the hash, the cluster, the top and the ECO'd hash are
byte for byte those of the release build. The GDS files differ from the
release build's, whose merges predate the fixed header dates.

Not covered
-----------

Sign-off's drc samples windows: the top's deck ran on 516 of its 2,580
windows of 10 um, the cluster's on 72 of 357 and the hash's on 49 of 245,
as many as in the record. A further draw of the top is below.

Another draw of the top's windows
---------------------------------

``signoff run signoff/rce_top.toml --only drc --seed 2 -j 14`` on the
same checkout and build, from 02:50 to 03:44 UTC on 2026-12-25: PASS,
drc 3 of 3 items (the GDS holds every wire, via, pin and cell of the
database; the deck ran 258 rules on another 516 of the 2,580 windows),
0 violations, and 555,429 markers in 15 rules that stock blocks break
too, which sign-off does not judge. How many windows the two draws share
was not counted, so the top's DRC has run on at least 516 and at most
1,032 of its windows; the rest is not checked. Three more draws on the
same routed DEF are in ``runs/drc-top-draws.rst``.
