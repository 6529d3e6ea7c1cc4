Clock gating of the clusters' macros
====================================

``runs/power-baseline.rst`` found the clusters' 80 macro clock pins drawing
303.6 mW of release 1.0's 622.3 mW, charged at every clock edge while a
bank is accessed in 77% to 80% of the cycles, a register file is read in
71% and two of a pipeline's three files are written in 1.4%. Each bank and
each register-file port now has a clock gate enabled by its own access,
with the macro's enable pins tied high (``doc/plan.rst``, Clocks; review
rows G1 to G8 in ``doc/design_review.rst``). All power figures rest on the
typical-only SRAM views and are estimates.

Cluster
-------

Whole sign-off runs of the cluster on the development build, 2026-12-25
(every check passes except ``record``, which compares with the release 1.0
figures until a run with ``--record`` writes new ones):

.. code-block:: text

   commit 8107682 (layout of this record), signoff run signoff/rce_cluster.toml
   FAIL  record       13 of 15 items passed
           fail power_mw: 100.55, recorded as 131.15 (within 2.62)
   figures: bench_steps_per_kcycle=786 synth_cells=57478 ... power_mw=100.55
            setup_slack_ns=0.016338 hold_slack_ns=0.001692
   SIGNOFF FAIL rce_cluster (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - cluster, TT, workload (mW)
     - release 1.0 (``signoff-0125317``)
     - gated (commit ``8107682``)
   * - power
     - 131.15
     - 100.55
   * - macros (with the 23.6 mW of fixed adders)
     - 101.58
     - 71.02
   * - clock buffers (978, then 980)
     - 9.27
     - 8.96
   * - clock gates (254, then 274)
     - 0.33
     - 0.56
   * - hold buffers (10,887, then 13,681)
     - 0.93
     - 1.11
   * - flops
     - 14.19
     - 14.15
   * - datapath and repair buffers
     - 4.85
     - 4.75

Each macro clock pin now takes exactly as many edges per cycle as its
port's enable was high in release 1.0 (``scripts/power_split.py``: banks
0.804 and 0.773, file reads 0.714 and 0.712, writes 0.014 and 0.655 to
0.662), so no access is lost and none is added. A register file 0 or 1
draws 2.9 mW (7.7 before), a file 2 draws 5.3 mW and a bank 3.1 to 3.2 mW
(3.95). The saving of 30.6 mW matches the estimate of 30.5 mW from the
access rates. The gates themselves (ICGx4, 20 a cluster) add 0.23 mW, and
the hold buffers that the later macro clocks needed 0.18 mW.

What the change cost in closure
-------------------------------

The first layout (commit ``23955eb``) clocked the macros 44 to 76 ps after
the registers' mean at SS, because an ICGx4 is slower than the leaf
buffer's copy that it replaced. The cluster passed its own sign-off
(setup +12.6 ps, hold +1.1 ps, 100.43 mW), but its timing view then gave
the clock pin a latency of 302.7 ps against 249.2 ps in release 1.0, and
the top, whose tree balances the partitions' pins against that latency,
left 423 of its 1,206 port registers outside the 35.5 ps window at SS.
The flow now moves each macro gate up the tree while its macro is clocked
more than 10 ps after its nearest register (37 moves), and the view's
latency is 251.3 ps. The macros' inputs then kept +74.4 ps of setup at
SS and +13.1 ps of hold at FF, and the gates' enables +112.9 and
+102.9 ps (``scripts/macro_gate_timing.tcl``).

Rebuilding the cluster three more times each left one thin miss that its
sign-off found and that the flow now prevents: hold in shift at FF on the
probe responses (-4.3 ps, now with port hold buffers), slew on the
test-mode pins of the new gates (0.415 ns, test nets now cut at 50 um) and
hold in shift on a configuration input (-0.2 ps, shift hold margin now
20 ps).

The top's stage check timed the routed cluster with ideal clocks and read
the hold buffers on the macros' inputs as a 9.9 ps setup miss. It now
times register-to-register paths with propagated clocks on the extracted
wires after the tree.

Top
---

Rebuilt on the new cluster views, the top first missed setup on the clear
of the configuration copy (-37.4 ps at SS, 24 endpoints): one register of
the core reset drove about 600 ps of wire across the north strip, to
registers clocked behind the copy's gate up to 75 ps ahead of it. Hanging
that register two buffers up the tree was tried and gave -11.7 ps, and was
not kept. The copy is now cleared from eight registers of the core reset,
each beside its slice (``rtl/rce_control.sv``), which passes.

The top's port registers then missed sign-off's window at SS: 361 of
1,206 lay more than 35.5 ps from the mean of all the clock's registers
(worst ``u_fetch.axi_arid[2]``, 50 ps late). Port registers behind a clock
gate are clocked a gate and a buffer after their neighbours, and the
keyframe stages, the insert queue and the south strip lie ahead of the
mean, which the writer's late gated queues pull up. Each step below was
judged by sign-off's clocks group on the routed top (arrivals nominal, at
SS):

.. list-table::
   :header-rows: 1

   * - step (commit, where the layout was kept)
     - port registers over the window, SS
     - worst
   * - no clock step (``2a3725b``)
     - 361 of 1,206
     - 50.0 ps late
   * - a gate raised while its port registers average 15 ps past the
       port registers' mean (2 moves, not kept)
     - 197
     - 47.6 ps early
   * - a gate raised while one port register lies 25 ps past the mean of
       all registers, the raise taken back where one lands 25 ps ahead
       (``8174473``, 1 move)
     - 423
     - 44.6 ps early
   * - every late gate of the top raised (209 moves, not kept)
     - not judged; port registers 507 to 644 ps, spread of all sinks
       184 ps in the flow's arrivals
     -
   * - as ``8174473``, and a tree buffer ahead of each leaf whose sinks
       all lie 25 ps ahead (41 leaves)
     - 89
     - 41.5 ps early
   * - a leaf delayed where one port register lies 20 ps ahead and no
       sink 5 ps past the mean (``9b0aa43``, 57 leaves)
     - 0
     - 27.1 ps early

On the layout of commit ``9b0aa43`` sign-off's slack, electrical and
clocks groups, run together with ``--only`` on the development build,
pass:

.. code-block:: text

   PASS  electrical   13 of 13 items passed (worst slew 0.264 ns)
   PASS  slack        36 of 36 items passed (setup +0.005896 ns SS, hold +0.002996 ns FF)
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/core_clk: 0.027063 ns (at most 0.03545), 0 of 1206 port registers over
         slew/func/TT: 47.445 ps (at most 60)

and its power group, with the cluster's and the hash's whole runs of the
same layouts counted:

.. code-block:: text

   PASS  power        4 of 4 items passed
   figures: bench_steps_per_kcycle=786 power_mw=500.02 power_per_march_rate=0.63616

That is 122.3 mW (19.7%) below release 1.0's 622.3 mW, and 0.636 against
0.792 mW per step per 1,000 cycles, under both goals (560 and 0.7125).
The march rate stays 786 steps per 1,000 cycles. The setup margin at SS
(+5.9 ps) is thinner than release 1.0's (+11.9 ps).

A whole sign-off run of the top on the layout of commit ``9b0aa43`` (with
``-j 4``, on the development build) was stopped unfinished after 84
minutes, at the session's end, while its DRC deck was at about window 108
of 516 and its mutants had not reported. Every group that had reported
passed: lock, size, structure, placement, design, crossings, equiv, grid,
parasitics, electrical, slack, corners, bench, rtl, power, coverage,
macros, clocks, constrained, exceptions, sdc, ir, lvs, gatesim and
routing. Not reported: drc, mutants, levels, goals and record (the last
would fail until a run with ``--record``, since the figures differ from
release 1.0's).

The top on the ECO'd hash (``rce_top_eco``, the same top layout with the
ECO'd hash's views and GDS) passes the same groups with the same timing
figures (setup +5.9 ps, hold +3.0 ps). Its power group counted the ECO'd
hash at its Liberty power only (434.72 mW), because no whole run of the
ECO'd hash had judged that GDS in this build.

The first mean was the wrong one: sign-off counts the window from the mean
over all the clock's registers, which the writer's late queues hold about
27 ps above the port registers' own mean. Raising every late gate widened
the spread and was not kept. The port registers of commit ``9b0aa43`` lie
528.1 to 565.2 ps against a mean of 552.9 ps in the flow's arrivals (with
the 5% late derate), 37.1 ps apart.

Not attempted
-------------

The other causes in the baseline were not attacked: clocking registers by
enable (the flops' 14.2 mW a cluster and 12.2 mW at the top), fewer tree
and hold buffers, and a threshold swap on the routed database. The macro
gates alone take the design below both goals.
