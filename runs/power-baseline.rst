Power of release 1.0
====================

Release 1.0 draws 622.3 mW at TT on the workload (run ``signoff-0125317``,
commit ``0125317``; the design of tag ``v1.0``): four clusters of 131.1 mW,
the hash's 65.3 mW and 32.4 mW of the top's own cells. This record splits
that figure by level, by kind of cell and by instance, and gives each
macro port's access rate, so that the changes of release 1.1 attack named
causes. All figures rest on the typical-only SRAM views and are estimates.

The per-instance figures come from two runs of sign-off's power check alone
on the release 1.0 layouts of the development build (routed DEFs identical
to those of ``signoff-bf7d8eb``), on 2026-12-25:

.. code-block:: text

   signoff run signoff/rce_cluster.toml --only power --out OUT/rce_cluster
   PASS  power        3 of 3 items passed, 395 s
   figures: power_mw=131.15

   signoff run signoff/rce_top.toml --only power --out OUT/rce_top
   PASS  power        4 of 4 items passed, 311 s
           note: each rce_cluster counts with the 131.1 mW of its own run
           note: the power of rce_hash is only what Liberty and power.macro_mw state, if anything, ...
   figures: power_mw=557.02

The cluster run repeats the record's 131.1 mW. In the top's run the hash
counted only at its Liberty power (about 0 mW), so 557.0 mW is the four
clusters and the top's own 32.4 mW. The whole run of record counted the
hash's 65.3 mW as well. The tables below are written by
``scripts/power_split.py`` from each run's ``power/instances.tsv`` and
``activity/activity.tcl``.

Split by level
--------------

The split is sign-off's, from the whole runs of ``signoff-0125317`` (mW).
The SRAM adders are the fixed 2.5 mW for each 256x128 and 0.6 mW for each
32x46 that the power check adds to every instance.

.. list-table::
   :header-rows: 1

   * - level
     - power
     - clock
     - sequential
     - combinational
     - macro (adders)
     - leakage
   * - rce_cluster (each of 4)
     - 131.1
     - 9.6
     - 14.2
     - 5.8
     - 101.6 (23.6)
     - 1.9
   * - rce_hash
     - 65.3
     - 3.2
     - 5.8
     - 4.7
     - 51.5 (20.0)
     - 1.1
   * - rce_top, own cells
     - 32.4
     - 8.8
     - 12.2
     - 11.5
     - (the partitions, 589.9)
     - 0.2

Where the power is
------------------

.. list-table::
   :header-rows: 1

   * - cause
     - mW
     - share of 622.3
   * - clock pins of the clusters' 24 register files, charged every cycle
     - 182.2
     - 29.3%
   * - clock pins of the clusters' 32 SRAMs, charged every cycle
     - 121.5
     - 19.5%
   * - fixed SRAM adders of the clusters
     - 94.4
     - 15.2%
   * - clusters' macros, other pins and leakage
     - 8.3
     - 1.3%
   * - hash (unchanged in release 1.1)
     - 65.3
     - 10.5%
   * - clusters' flops (internal power is nearly all at the clock pin)
     - 56.8
     - 9.1%
   * - clusters' clock trees (978 buffers each)
     - 37.1
     - 6.0%
   * - clusters' datapath, repair and hold buffers, clock gates
     - 24.4
     - 3.9%
   * - top's flops
     - 12.2
     - 2.0%
   * - top's clock tree (1,033 buffers)
     - 8.4
     - 1.4%
   * - top's repair buffers on the long nets (5,978 rebuffer, 8,129 slew, 1,409 port buffers)
     - 8.0
     - 1.3%
   * - top's datapath, hold buffers, clock gates
     - 3.8
     - 0.6%

The views of both macros charge 1.345 pJ at every rising and every falling
edge of a clock pin, whether or not the macro is enabled. A pin clocked in
every cycle at 1.41 GHz draws 3.79 mW. A register file has two clock pins
(7.59 mW of its 7.74 mW) and an SRAM one (3.80 of 3.95 mW), so the
clusters' 80 macro clock pins draw 303.6 mW, 48.8% of the whole.

Cluster, largest groups
-----------------------

.. code-block:: text

   kind               instances  internal mW  switching mW  total mW  share %
   macro              14         75.93        0.25          77.98     72.5
   clock buffer       978        3.59         5.67          9.27      8.6
   clock gate         254        0.26         0.06          0.33      0.3
   hold buffer        10887      0.67         0.26          0.93      0.9
   repair buffer      4518       0.12         0.53          0.67      0.6
   flop               14493      13.37        0.81          14.19     13.2
   datapath           42191      1.79         2.33          4.18      3.9
   tie, tap and fill  84401      0.00         0.00          0.00      0.0

   group                                               kind          instances  total mW
   (top level)                                         clock buffer  978        9.27
   g_pipe[0].u_march.u_state0.u_macro                  macro         1          7.74
   g_pipe[1].u_march.u_state2.u_macro                  macro         1          7.74
   g_pipe[0].u_march.u_state2.u_macro                  macro         1          7.73
   g_pipe[1].u_march.u_state0.u_macro                  macro         1          7.73
   g_pipe[0].u_march.u_state1.u_macro                  macro         1          7.73
   g_pipe[1].u_march.u_state1.u_macro                  macro         1          7.72
   g_pipe[0].u_march.u_cache.g_bank[0].u_bank.u_macro  macro         1          3.96
   g_pipe[0].u_march.u_cache.g_bank[2].u_bank.u_macro  macro         1          3.95
   g_pipe[0].u_march.u_cache.g_bank[3].u_bank.u_macro  macro         1          3.95
   g_pipe[0].u_march.u_cache.g_bank[1].u_bank.u_macro  macro         1          3.95
   g_pipe[1].u_march.u_cache.g_bank[1].u_bank.u_macro  macro         1          3.95
   g_pipe[1].u_march.u_cache.g_bank[3].u_bank.u_macro  macro         1          3.94
   g_pipe[1].u_march.u_cache.g_bank[0].u_bank.u_macro  macro         1          3.94
   g_pipe[1].u_march.u_cache.g_bank[2].u_bank.u_macro  macro         1          3.94
   g_pipe[0].u_march.u_sampler                         flop          1652       2.51
   g_pipe[1].u_march.u_sampler                         flop          1652       2.45
   g_pipe[0].u_march.u_position                        flop          771        1.16
   (top level)                                         flop          819        1.15
   g_pipe[1].u_march.u_position                        flop          771        1.13

The instances add up to 107.55 mW; the 23.6 mW of adders make the 131.15.

Top, largest groups
-------------------

.. code-block:: text

   kind               instances  internal mW  switching mW  total mW  share %
   clock buffer       1033       3.49         4.90          8.40      25.9
   clock gate         265        0.34         0.04          0.39      1.2
   hold buffer        4915       1.03         0.31          1.34      4.1
   repair buffer      15668      1.56         6.39          8.04      24.8
   flop               14654      11.49        0.68          12.19     37.6
   datapath           32486      0.51         1.53          2.07      6.4

   group        kind           instances  total mW
   (top level)  clock buffer   1033       8.40
   (top level)  repair buffer  15668      8.04
   u_raygen     flop           2755       4.48
   u_keyframe   flop           578        1.98
   u_fetch      flop           1412       1.42
   u_control    flop           2873       1.40
   (top level)  hold buffer    4915       1.34
   (top level)  flop           807        1.31
   u_writer     flop           4346       1.20
   (top level)  datapath       5900       0.91
   u_keyframe   datapath       289        0.44
   u_raygen     datapath       14922      0.25
   u_fetch      datapath       2071       0.23
   u_writer     clock gate     94         0.16
   u_writer     datapath       4446       0.13
   u_fetch      clock gate     78         0.13
   g_link[3]    flop           466        0.11
   u_control    datapath       4793       0.11
   g_link[1]    flop           466        0.09
   g_link[0]    flop           466        0.09

Macro access rates
------------------

The rates are cluster 0's (``u_cluster0`` in the top's workload, window
1,000 to 12,157.8 ns, about 15,737 core cycles). The enable's share of the time
high equals its share of cycles, since the activity comes from a run
without cell delays and the enables change only after a clock edge. Every
clock pin takes 1.000 edges per cycle. Each bank of a pipeline shares its
read and write enables with the other three, which have the same rates.

.. list-table::
   :header-rows: 1

   * - macro
     - port (enable)
     - pipeline 0
     - pipeline 1
   * - block cache bank (4 per pipeline)
     - access (``ce_in``)
     - 80.4%
     - 77.3%
   * - block cache bank
     - of which writes (``we_in``)
     - 2.6%
     - 1.9%
   * - ray state files 0 and 1
     - read (``ren_in``)
     - 71.4%
     - 71.2%
   * - ray state files 0 and 1
     - write (``wen_in``)
     - 1.4%
     - 1.4%
   * - ray state file 2
     - read (``ren_in``)
     - 71.4%
     - 71.2%
   * - ray state file 2
     - write (``wen_in``)
     - 65.5%
     - 66.2%

Clocking each port only in the cycles that access it would save
3.79 mW x (1 - rate) at each pin: 19.3 mW on the four files 0 and 1, 4.8 mW
on the two files 2 and 6.4 mW on the eight banks, 30.5 mW a cluster and
122 mW in all (an estimate from these rates). That alone is about twice the
62.3 mW that the 560 mW goal needs.

What the figures leave open
---------------------------

The flops draw 14.2 mW a cluster and 12.2 mW at the top, nearly all at
their clock pins. Clocking by enable would save only where registers hold
for long stretches, and this record does not measure how often each group
of registers loads. The top's repair buffers (8.0 mW) carry data across the
die between the strips and the partitions. The hold buffers draw 0.9 mW a
cluster and 1.3 mW at the top, and the clock trees 9.3 and 8.4 mW.
