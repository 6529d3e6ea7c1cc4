Nantokite-RCE integration notes
===============================

You integrate the raycaster as one hardened block, ``rce_top``, of
594.0 x 423.36 um. It holds four copies of the ``rce_cluster`` partition
and one ``rce_hash`` partition, each hardened on its own and placed as a
macro. Every signal between two partitions, and between a partition and
the top, leaves a register and enters a register with only wire and
buffers between them. The views of every level are handed off, so that
you can time the block either by its own model or flat over its
partitions. The ports and registers are specified in ``doc/interface.rst``
and the design in ``doc/plan.rst``.

Hand-off views
--------------

``make handoff`` builds every level from a clean checkout, writes the
views and collects them under ``build/handoff/LEVEL/``. There are four
sets: ``rce_cluster``, ``rce_hash``, ``rce_top`` and ``rce_hash_eco``,
which is the hash after the late ECO. The ECO keeps the hash's outline,
pins and macros, so its files carry the module name ``rce_hash`` too. The
target fails if any view is missing or empty, and the ECO set comes last,
so that the other three are complete when the ECO's own make targets are
not there yet. ``make handoff`` ran in the clean checkout of run
``signoff-0125317`` after its sign-off runs (commit ``baacec6``, which
adds only that run's record to ``0125317``) and wrote all four sets with
their manifests. At that commit each make merged the GDS again, so a
handed-off GDS carried a later date in its headers than the one that
sign-off judged; two merges of the cluster's GDS from the same DEF,
compared record by record, differed only in their 257 date records.
From commit ``16bf230`` on, every merged GDS gets fixed header dates
(``scripts/gds_dates.py``), so the same layout gives the same file.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``MODULE.gds``
     - The routed layout with the standard cells merged in. The SRAM
       cells (``fakeram_256x128``, ``fakeregfile_32x46``) are empty,
       because the platform ships no layout for them.
   * - ``MODULE.lef``
     - Abstract with the real shapes within 1 um of the edge. Every
       used layer is closed over the rest of the outline. A partition's
       own wire that continues an edge pin is part of the pin, and its via
       cuts within 1 um of the edge are obstructions, so that your router
       keeps end-of-line and cut spacing to them.
   * - ``MODULE_slow.lib``, ``MODULE_typical.lib``, ``MODULE_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C).
   * - ``MODULE.v``
     - The routed netlist, with scan and the clock tree.
   * - ``MODULE.spef``
     - Parasitics extracted from the routed layout.
   * - ``MODULE.func.sdc``, ``MODULE.shift.sdc``
     - The constraints of each mode, written from the routed layout.
   * - ``manifest.tsv``
     - Every file with its size, sha256 and source, headed by the routed
       database that the set comes from and the commit of the checkout.
       A manifest is written only beside a complete set.

Each timing model is written in a session of its own, with only that
corner's libraries loaded, because a session with several corners gives
every model the slow clock-to-output. It comes from the routed layout with
its extracted parasitics and propagated clocks. ``flow/abstract.tcl``
reads the functional constraints of the level with every
``set_driving_cell`` line left out, because the model would otherwise
count the port driver into every arc. The top's model reads the
partitions' models of the same corner. The models cover the functional
mode only, with ``test_mode`` and ``scan_en`` held low. In the top's
model, the arcs on ``core_rst_n`` and ``fabric_rst_n`` only bound the
wire to the first synchronizer stage.

The SDC files of the hand-off are written by ``flow/handoff_sdc.tcl``
from the routed layout after the sources in ``constraints/`` are read.
Those sources take every port delay from the mean clock arrival at the
level's registers through a helper of the sign-off command. The written
files resolve it, and name as ``-reference_pin`` the register clock pin
nearest that mean, so you can read them without the helper.

The top's GDS merges the partitions' layouts as they were when the top was
built, so it holds the hash before the ECO. To assemble the ECO'd block,
replace its ``rce_hash`` cell with the one in ``rce_hash_eco/rce_hash.gds``.
The top's timing models read the hash's models before the ECO too. Their
arcs end at the top's own port registers, so the ECO does not change
them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - function
     - scan shift
     - uncertainty, setup and hold
     - drives
   * - ``core_clk``
     - south edge, middle
     - 709 ps
     - 10 ns
     - 21 ps, 8 ps
     - every partition and both strips of the top
   * - ``fabric_clk``
     - south edge
     - 2.5 ns
     - 10 ns
     - 75 ps, 8 ps
     - the AHB-Lite registers in the south strip

The two clocks are asynchronous to each other. The top's tree runs up both
vertical channels to the partitions' clock pins, which are on the inner
edge of each cluster and on the south edge of the hash. Every partition
builds its own tree to one common insertion delay, and its timing models
carry that latency. The top's tree is balanced against it.

Resets
------

Both reset pins are asynchronous and active low, and both clocks must run
while a reset is asserted, because every register behind the
synchronizers has a synchronous reset. After power-up you must assert both
resets together. The sequence and the reasons for each length are in the
specification, section "Resets".

.. list-table::
   :header-rows: 1

   * - reset
     - pin low at least
   * - core alone
     - 3 core cycles (2.2 ns)
   * - fabric alone
     - 3 fabric cycles (7.5 ns)
   * - both, at power-up
     - both together for 20 ns
   * - a partition's own ``core_rst_n``
     - 2 core cycles (1.4 ns), with every sender to the partition in
       reset in the same cycles, as the top does it

A core reset first drains both AXI masters and then holds the core for at
least 16 cycles. ``insert_ready`` rises about 188 ns after the pin is
released, once the hash has cleared its buckets.

Partition budgets
-----------------

The budgets follow from the floorplan and the probe schedule. The probe
loop is exactly 7 cycles, so each boundary crossing must fit in one cycle
with the registers on both sides. One cycle less the setup uncertainty is
709 - 21 = 688 ps.

* A probe wire crosses one 12 um channel with up to 30 um of offset and
  one buffer, about 40 ps, and gets 60 ps more for skew between
  partitions and on-chip variation, 100 ps in all. Each side keeps
  (688 - 100) / 2 = 294 ps, so the port delay is 688 - 294 = 394 ps,
  constrained as 390 ps.
* A north-edge bus and a partition's ``core_rst_n`` run up to about
  400 um on M7 with repeaters, so the wire gets 250 ps. Each side keeps
  219 ps and the port delay is 470 ps.
* The hash's insert port is driven by the top's insert queue beside the
  east pins, about 230 um along the east channel, and gets 400 ps.

Every delay counts from the mean clock arrival at the level's registers.
In the partitions the minimum delays are 25 ps on inputs and 0 on
outputs, and at the top they are 0 on both. In scan shift every
port of every level gets 30% of the 10 ns period (3,000 ps). Inputs are
driven by ``BUFx4_ASAP7_75t_R``, clock pins by ``BUFx8_ASAP7_75t_R``,
and every output drives 10 fF.

.. list-table:: ``rce_cluster``, functional mode
   :header-rows: 1

   * - port group
     - inputs
     - outputs
     - maximum delay (ps)
   * - probe
     - ``probe_credit``, ``probe_rsp_*``
     - ``probe_req_*``
     - 390
   * - north edge
     - ``cfg_*``, ``ray_valid``, ``ray_pipe``, ``ray_pixel_*``,
       ``ray_dir_*``, ``ray_inv_norm``, ``result_credit``,
       ``fetch_credit``, ``fill_*``
     - ``ray_credit*``, ``result_valid``, ``result_pixel_*``,
       ``result_data*``, ``fetch_req_*``, ``perf_*``
     - 470
   * - reset
     - ``core_rst_n``
     -
     - 470
   * - scan
     - ``scan_in*``
     - ``scan_out*``
     - 300

.. list-table:: ``rce_hash``, functional mode
   :header-rows: 1

   * - port group
     - inputs
     - outputs
     - maximum delay (ps)
   * - probe, N = 0 to 3
     - ``probeN_req_*``
     - ``probeN_credit``, ``probeN_rsp_*``
     - 390
   * - insert
     - ``insert_valid``, ``insert_data*``
     - ``insert_ready``, ``insert_overflow``
     - 400
   * - reset
     - ``core_rst_n``
     -
     - 470
   * - scan
     - ``scan_in*``
     - ``scan_out*``
     - 300

At the pins of ``rce_top`` the budgets are the block's targets, which
``signoff/rce_top.limits.toml`` holds. The scan budget alone follows from the partitions, because each chain
passes through a partition whose own scan ports take 300 ps, and the wire
to the south edge takes most of the rest.

.. list-table:: ``rce_top``, functional mode
   :header-rows: 1

   * - interface
     - pins
     - clock
     - maximum delay (ps)
   * - AXI4 read and write masters
     - ``fetch_axi_*``, ``out_axi_*``
     - ``core_clk``
     - 320
   * - insert port
     - ``insert_*``
     - ``core_clk``
     - 285
   * - keyframe pass-through
     - ``keyframe_in_*``, ``keyframe_out_*``
     - ``core_clk``
     - 355
   * - AHB-Lite and interrupt
     - ``ahb_*``, ``irq``
     - ``fabric_clk``
     - 1,000
   * - scan, chains 101 to 0
     - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 50
   * - scan, chains 103 and 102
     - ``scan_in``, ``scan_out``
     - ``fabric_clk``
     - 50

The reset pins are timed only to the first stage of their synchronizers,
within one core period of each clock's source.

Scan and test
-------------

Every flop is on a chain of its own clock domain, and a chain holds at
most 1,000 flops. ``rce_top`` has 104 chains. Chains 0 to 79 are the
clusters' 20 each, 80 to 87 the hash's 8, 88 to 101 the top's core domain
and 102 and 103 its fabric domain. The top connects the partitions' chains
straight to its pins on the south edge. The full map is in
``doc/interface.rst``, section "Scan chains".

To shift, set ``test_mode`` and ``scan_en`` high, run both clocks at 10 ns
and hold both reset pins high. ``test_mode`` holds every clock gate open
and makes each reset synchronizer pass its pin straight through, which is
why the resets must stay released. ``make scan-shift`` shifts through every
chain of the routed netlists.

Supply and bumps
----------------

Each partition carries its grid on M1 to M6, and its supply pins are the
M6 straps (0.288 um, a VDD and VSS pair every 2.7 um). The top's M7 straps
(0.544 um, a pair every 10.8 um) cross every M6 pin and join it there. The
top carries an M8 and M9 mesh of 2.0 um straps, 6 um apart, on which the
bumps land.

The bumps have 16 um pads, 50 um apart on each rail, and the VSS bumps sit
24 um from the VDD bumps in x and y. On the 594.0 x 423.36 um outline
that gives 108 VDD and 96 VSS bumps. ``scripts/power_sources.py`` derives
their points from the top's floorplan and writes them into
``signoff/rce_top.toml``, which is where you find every position. If your
bump plan differs, give the drop analysis your own bumps, because the
figures below rest on this plan.

IR drop and power
-----------------

The static drop may be 3% of the supply on each rail. A cell inside a
partition sees the top's drop down to the partition's M6 pins plus the
drop of the partition's own grid, so the limit is shared as 2.25% at the
top and 0.75% inside each partition. The top's share is larger because
its current comes through the bumps and the long M7 to M9 path. All
figures below are estimates, because the SRAM views are abstract and
their power is added as the specification states.

.. list-table::
   :header-rows: 1

   * - level
     - run, commit
     - power (mW)
     - drop (% of supply)
     - limit (%)
   * - ``rce_hash``
     - ``signoff-0125317``, ``0125317``
     - 65.3
     - 0.31
     - 0.75
   * - ``rce_cluster``
     - ``signoff-0125317``, ``0125317``
     - 131.1
     - 0.63
     - 0.75
   * - ``rce_top``, each partition with its own power
     - ``signoff-0125317``, ``0125317``
     - 622.3
     - VDD 0.93, VSS 1.17
     - 2.25

Adding the worst figures of both levels, a cell in a cluster sees at most
0.63 + 1.17 = 1.80% of the 3%. The figures are recorded in
``runs/signoff-0125317.rst`` (the same as in the earlier runs of
``runs/top-routing.rst``).

Keep-outs
---------

* The block uses every metal layer over its whole outline: the partitions
  M1 to M6, the top M1 to M7, and the power mesh M8 and M9. Route nothing
  of the chip across it.
* The signal pins of every level are on M4 and M5. The top takes its
  supply at the M9 mesh.
* Inside the top, each partition keeps a halo of 1 um that holds no cell
  and no strap of the top's own grid. The channels between partitions
  (11.88 to 11.99 um) hold only buffers and the top's wires.
* A partition's abstract is closed on M1 to M6 except within 1 um of its
  edge, so the top reaches a partition only through its edge pins and
  crosses it on M7.

The partitions' own wire that continues an edge pin is part of the pin in
their abstracts, and their via cuts within 1 um of the edge are in the
abstracts too, so that the top's router keeps end-of-line and cut spacing
to them. With these abstracts sign-off's routing check and DRC of the
routed top find no violation (runs ``top-4fac576`` and ``signoff-0125317``).

Estimates
---------

The SRAMs have a typical view only, so every figure that rests on their
timing or power is an estimate:

* the partitions' setup and hold through an SRAM at SS and FF, which
  sign-off judges with a derate of 10% on the SRAM cells instead of 5%;
* the power and IR drop figures of every level, above;
* the GDS, which holds the SRAM cells empty.

The partitions' timing models do not pass through an SRAM, because every
partition port is registered in flops, but they come from layouts that
were repaired against the typical SRAM view. The top's model reads the
partitions' models and carries the same caveat.

Timing results
--------------

.. list-table::
   :header-rows: 1

   * - level
     - run, commit
     - verdict
     - setup / hold slack (ps)
   * - ``rce_hash``
     - ``signoff-0125317``, ``0125317``
     - SIGNOFF PASS
     - +29.6 / +6.8
   * - ``rce_cluster``
     - ``signoff-0125317``, ``0125317``
     - SIGNOFF PASS
     - +11.2 / +1.6
   * - ``rce_top``
     - ``signoff-0125317``, ``0125317``
     - SIGNOFF PASS
     - +11.9 / +0.7
   * - ``rce_hash`` after the ECO
     - ``signoff-0125317``, ``0125317``
     - SIGNOFF PASS
     - +25.6 / +5.6
   * - ``rce_top`` on the ECO'd hash
     - ``signoff-0125317``, ``0125317``
     - SIGNOFF PASS
     - +11.9 / +0.7

Flat timing judges register-to-register paths across every level with
each level's routed netlist and extracted parasitics, in both modes at SS
and FF (``make flat``). Before and after the ECO it ran on the outputs of
the sign-off runs above, and both are recorded in
``runs/signoff-0125317.rst`` and ``runs/hash-eco.rst``. Every path met:
register to register +14.8 ps setup at SS and +0.7 ps hold at FF, and
between the top and a partition +18.1 ps setup and +7.8 ps hold, the same
to 0.1 ps after the ECO. The top's worst hold path (+0.7 ps at FF, a scan
path inside ``u_control``) is thin in sign-off and flat alike.

If you time the block on the partitions' models rather than flat, leave
a margin on hold at the partition ports. Each model is written in a
session with its own corner's libraries only, and its delay arcs take
1.43 to 2.02 times as long at SS as at FF. Against flat timing,
pin by pin through the 3,310 partition pins, the models read setup
between 18.0 ps worse and 8.0 ps better. They read hold between 7.8 ps
worse and 13.7 ps better, the 13.7 ps at SS on a hash-to-cluster path
with 225 ps of slack. A model holds one delay table for each arc, so its
hold does not take the fastest path to an output (``runs/views-baacec6.rst``,
on the release's views and sign-off outputs, before and after the ECO).

``make signoff`` rebuilds every level and the ECO from a clean checkout,
runs the sign-off command on each configuration one at a time, then flat
timing before and after the ECO and the project's own checks. It writes
each verdict into ``build/signoff/summary.txt`` and fails unless every
line is a pass. ``RECORD=1`` lets the sign-off runs record their figures
in ``runs/signoff.csv``; ``RELEASE=1`` then applies the release bars,
which compare each run's figures with that record.
