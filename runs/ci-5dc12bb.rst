CI on release 1.1's design
==========================

``.ci/run`` ran from a fresh clone of commit ``5dc12bb`` with an empty
HOME, on 2026-12-25 from 16:37 to 16:56 UTC (19 minutes, 75 GB free for
the build folder, which peaked near 7.9 GB). It ended with

.. code-block:: text

   PASS flow check rce_hash: 0 failures, all pending
   PASS flow check rce_cluster: 0 failures, all pending
   PASS flow check rce_top: 0 failures, all pending
   PASS equiv rce_hash
   PASS equiv rce_cluster
   PASS equiv rce_top
   ci: every step passed or is listed in signoff/pending

The run covered the model tests, sign-off's lock, design, bench, coverage
and mutants groups of every level, the flow of every level to GDS with
the macro clock gates and the top's clock steps, early sign-off, the
floorplan and stage checks (the stage check now timing registered paths
with propagated clocks on extracted wires), the view corner checks and
their bad cases, equivalence at every level, the partition link checks
and the insert visibility benches. The running sign-off run of the top
on the development build shared the machine with it.
