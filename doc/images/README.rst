Layout pictures
===============

Each picture is made by ``make picture`` from a layout's DEF, drawn at
3,200 pixels across and scaled down. Partitions at the top are drawn as
their abstracts.

- ``rce_top_routed.png``: the routed top of commit a712c20, which
  commit 0125317 rebuilds byte for byte (the layout of the sign-off runs
  of that commit, runs/signoff-0125317.rst).
- ``rce_hash_routed.png``, ``rce_cluster_routed.png``: the routed
  partitions that passed their whole sign-off runs (signoff-rce_hash,
  signoff-rce_cluster).
- ``rce_top_placed.png``: the first placed top of the trial netlist
  (worst setup slack -23.6 ps at placement in that run), before the RTL
  freeze.
