Top closure, first round
========================

The top's whole sign-off run ``top-91fa29b`` ended with six classes of
misses: setup at SS on the configuration copy, slew on nine pins, port
registers outside the skew window and clock slew at TT, end-of-line
keep-out violations at the partitions' edges, four via spacing markers,
and a crossing of scheme "other" from the core reset pin. This round took
each at its cause. Layouts were judged with sign-off's own groups
(``--only``) before the whole run of commit ``4fac576``.

Configuration copy (setup)
--------------------------

Sign-off's worst path of ``top-91fa29b``:

.. code-block:: text

   u_control.config_copy[262]/CLK   551.7   (through u_copy_gate in the south strip, 5 buffers north)
   u_raygen.s5_rb[245]/D           1192.1   data arrival
   capture clock                    482     slack -48.4 ps (5% OCV)

The copy's registers stood in the fetch region of the north strip, by
their name, while their clock gate stood in the south strip by its unit's
name, so the gated branch crossed the die and clocked the copy about 80 ps
after the ray generator that it feeds. From the fetch region the ray
generator's fields then crossed to their loads through two repair buffers
(93 ps). Moving only the gate north, in an earlier trial, cost 106 ps on
its enable.

Fixes in ``flow/macros.tcl``: each register of the copy joins the
north-strip region of most of its loads (269 moved, most into the ray
generator's region), and every clock gate joins the region of most of the
registers that it clocks (12 moved, the copy's gate among them). After the
tree, setup repair ended at +9.5 ps on the same netlist where it had ended
at -50.8 ps.

Clock tree
----------

The tree builder now aims its leaves at 50 ps at SS, with at most 24
sinks within 40 um, and the gates and the copy stand beside their
registers. ``scripts/clock_report.tcl`` gives the arrival of every group
on the routed, extracted layout at SS:

.. list-table::
   :header-rows: 1

   * - routed layout, SS
     - ``top-91fa29b``
     - gates and copy moved, aim 50 ps
     - same, clusters of 24 (commit ``4fac576``)
   * - mean register arrival (ps)
     - 570.5
     - 491.5
     - 521.9
   * - spread over all sinks (ps)
     - 160.8
     - 131.0
     - 110.2
   * - spread of the 1,199 port registers (ps)
     - 64.7
     - 68.9
     - 66.2
   * - partitions' registers, pin plus view latency (ps)
     - 489 to 572
     - 421 to 503
     - 464 to 534
   * - worst register clock slew (ps)
     - 70.1
     - 78.4
     - 77.3
   * - hold buffers
     - 4,426
     - 3,847
     - 4,905

The first of these layouts, judged by sign-off: setup and slew limits
passed, 12 of 1,206 port registers lay over the window at SS (worst
``insert_spare_data[60]``, 39.0 ps early, the insert queue in the east
margin), TT and FF passed, and clock slew at TT reached 68.6 ps on 107
pins in the writer's gated queues.

Two attempts at the tree did not stand:

- A trunk of our own from the pin along the south strip, up both channels
  beside the hash and along the north strip, with nine taps, a driver
  for each partition's clock pin and a loop that delays early taps and
  raises late clock gates. Its first loop raised gates up the trunk and
  padded every tap in turn, and the layout ended with arrivals from 589 to
  1,517 ps. Its trunk alone reached cluster 1's pin at about 290 ps, so
  with the partitions' own latency of about 250 ps it could not have
  clocked the top's registers much before 540 ps either.
- A strong buffer behind every clock gate, for the slew of the small
  gated branches (ICGx1 is the only gate the flow may use): the tree then
  clocked the partitions up to 80 ps apart, and setup after the routed
  repair ended at -79.3 ps.

Last violations after routing
-----------------------------

The routed repair ends at +11.8 ps in its own extraction, where sign-off
reads -6.4 ps on the same layout. ``flow/rce_top/last_violations.tcl``
now swaps cells on paths under 25 ps, and drivers of nets over 280 ps of
slew, to SLVT, which keeps the routed wires, and takes back any swap that
leaves under 10 ps of hold (133 kept, 27 taken back). The one path that
remains is sign-off's worst:

.. code-block:: text

   control_fabric_seen_n/CLK        524.5   (launch, through a chain of single buffers)
   hold17819, hold17820, hold20817   92.1   (on the wire shared with a short path)
   u_control.status_values[302]/CLK  452.8   (capture, through u_snapshot_gate)
   slack -6.3 ps, 8 endpoints

The hold buffers serve a short path from ``u_control.steps[214]`` into the
same register, so no swap on the shared wire can stay, and the launch
branch was padded by the tree to match the partitions.

Partition edges
---------------

Each of the 1,606 end-of-line markers lay in front of a top wire that
ended on a partition's edge pin, against the partition's own wire that
continues the pin inward, which the abstract listed as an obstruction of
another net. The four via markers were top pin-access vias beside the
partition's own cuts, which the abstract did not carry. The abstracts now
make that wire part of its pin and carry the partition's cuts within 1 um
of the edge, those on a pin's own metal in the pin
(``scripts/abstract_pins.py``). A first form that also joined the closed
interior to pins left 643 pins without access (DRT-0073). Sign-off's
routing check on the routed top of this form passed, with the router at
0 violations.

Reset test mux
--------------

The synchronizers' test-mode mux is now ``rce_test_mux``, an INVx1 and an
AO22x1 that synthesis keeps, so the reset pin no longer reaches
``insert_ready`` in function mode and the crossing of scheme "other" is
gone (``signoff/rce_top.toml``).

Whole run
---------

The whole sign-off run of commit ``4fac576`` (``top-4fac576``, recorded
with ``--record``) ends SIGNOFF FAIL with 25 checks passed:

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.006257 ns, control_fabric_seen_n to u_control.status_values[302]; 8 of 31977 endpoints miss
   OPEN  electrical   slew/func/SS: 4 pins over; worst load_slew1744/A 0.3383 ns (at most 0.32)
   OPEN  clocks       port_skew/func/SS/core_clk: 0.045629 ns (at most 0.03545), u_keyframe.stage1_data[192]; 317 of 1206 over
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       rce_cluster, rce_hash: no run of its own has judged this GDS

.. list-table::
   :header-rows: 1

   * - class
     - ``top-91fa29b``
     - ``top-4fac576``
   * - setup, func SS
     - -45.7 ps, 66 endpoints, TNS -225.8 ps
     - -6.3 ps, 8 endpoints, TNS -34.4 ps
   * - hold (worst mode and corner)
     - +4.7 ps
     - +2.9 ps
   * - slew limit, SS
     - 9 pins, worst 0.434 ns
     - 4 pins, worst 0.338 ns
   * - clock slew, TT
     - 60.99 ps on 46 pins
     - met
   * - port registers over 35.5 ps, SS / TT / FF
     - 123 / 3 / 3, worst 50.8 ps
     - 317 / 96 / 2, worst 45.6 ps
   * - sign-off routing check
     - 1,606 end-of-line keep-out violations
     - 0
   * - DRC markers beyond a stock block's
     - 4 (V4, V5 spacing)
     - 0
   * - crossing of scheme "other"
     - listed
     - gone, crossings pass
   * - flat timing, register to register, func SS
     - -46.1 ps
     - -6.3 ps (the same top path as sign-off's)
   * - flat timing between levels, worst setup / hold
     - +2.8 / +10.7 ps
     - +31.3 / +16.7 ps

The port registers spread less than before in the routed repair's view
(66.2 against 64.7 ps), but sign-off's measure of the keyframe input stage,
at the west end of the south strip, reads 45.6 ps early, so more of them
fall outside the window than in ``top-91fa29b``. A pass that delays the
early port registers with a buffer each was tried on the tree's own
estimates: its buffers moved unrelated branches by up to 37 ps, and it was
not kept.

The levels check failed because the partitions' views were copied again
from layouts that make rebuilt byte for byte, except for the GDS headers,
after the partitions' whole runs; it therefore took the top's power
(32.3 mW) and drop (0.54%) without the partitions'. Both partitions'
whole runs were repeated on the present views at commit ``047a64a`` and
pass (hash setup +29.6 ps, hold +6.8 ps; cluster +11.2 ps, +1.6 ps). Flat timing (``make flat`` on this run and
the partitions' runs of the same layouts) meets on every path between
levels at SS and FF in both modes; its one miss is the top's own path
above.

Not run in this round: the top on the ECO'd hash views as a whole run,
and CI from a clean checkout of this commit.

Second round (commit ``a712c20``)
---------------------------------

Causes read on the routed layout of ``top-4fac576``:

- The four slew pins were on the scan-enable tree (net ``net1702``, a
  BUFx2 driving about 40 fF). Under the function mode's case analysis the
  flow's timer gives that tree no slew (0 ps at the driver, 105 ps at
  ``load_slew1744/A``, where sign-off reads 0.338 ns), so no repair saw it.
  Freeing ``scan_en`` inside the routed repair was tried once: the repair
  then timed a -4.9 ns path and wrecked the layout, and it was dropped.
- The setup gap is the extraction: the flow's extraction reads the status
  path +16.5 ps where sign-off reads -6.3 ps. Via resistance is not the
  cause (the same result with and without the platform's via values).
- Clock arrivals at the tree: the partitions' insides lay 473 to 549 ps
  (77 ps apart), the port registers 499 to 565 ps.

Changes: the tree builder is bounded to 45 ps of skew (``-max_skew 45``),
the routed repair aims 20 ps past zero in setup and takes a 30% slew
margin (``ROUTE_REPAIR_SETUP_MARGIN``, ``ROUTE_REPAIR_SLEW_MARGIN``).
Trials at the tree from the placement of ``top-4fac576``, estimated, SS:

.. list-table::
   :header-rows: 1

   * - tree
     - partitions' insides (ps)
     - port registers (ps)
     - all sinks spread (ps)
     - setup after the tree's repair
   * - stock (``top-4fac576``)
     - 473 to 549
     - 499 to 565
     - 116.6
     - -24.0 ps, TNS -528
   * - ``-max_skew 60``
     - not read
     - 506 to 571
     - 89.2
     - 321 ends over 4% of the period
   * - ``-max_skew 45``
     - 533 to 550
     - 521 to 567
     - 81.0
     - -24.1 ps, TNS -27
   * - ``-max_skew 35``
     - 539 to 548
     - 544 to 591
     - 88.8
     - -4.5 ps, TNS -7

Routed, both 45 and 35 were judged by sign-off's slack, electrical and
clocks groups (``--only``): with 35, 21 port registers fell outside the
window at SS (36.1 ps); with 45 all three groups pass. ``make final-top``
at commit ``a712c20`` then built a routed DEF byte for byte equal to that
trial's, so the trial's figures are this commit's layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed (worst slew 0.2853 ns at SS)
   PASS  slack        36 of 36 items passed (setup +0.011903 ns SS, hold +0.000703 ns FF)
   PASS  clocks       16 of 16 items passed (port skew 0.032442 ns SS, 0 of 1206 over)

Not run on this layout: the whole sign-off run (started and stopped
unfinished at the session's end), flat timing, the own checks and the
top on the ECO'd hash. The FF hold of +0.7 ps is thin. The ECO'd hash's
views were rebuilt with the present edge-pin script (its abstract had
still joined the closed interior to its pins); its GDS equals the frozen
hash's within 2 um of the edge on every layer.
