Layout pictures
===============

Each picture is made by ``make picture`` from a layout's DEF, drawn at
3,200 pixels across and scaled down. Partitions at the top are drawn as
their abstracts.

- ``rce_top_routed.png``: the routed top of release 1.1's design, from
  the build of commit f31d215 whose whole sign-off runs (the top and the
  top on the ECO'd hash) passed (run signoff-f31d215,
  runs/reset-start.rst).
- ``rce_hash_routed.png``, ``rce_cluster_routed.png``: the routed
  partitions of the same build, which passed their whole sign-off runs
  there (the cluster with its macro clock gates).
- ``rce_top_placed.png``: the first placed top of the trial netlist
  (worst setup slack -23.6 ps at placement in that run), before the RTL
  freeze.
