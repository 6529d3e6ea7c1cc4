First routing and sign-off pass
===============================

The three levels were taken from placement through the clock tree,
routing and GDS, and each through a whole sign-off run. The partitions
were routed first and the top was built on views written from their
routed layouts. Commits are named with each step; the figures below come
from the runs named in each table.

Hash floorplan
--------------

The first global route of the hash stopped with congestion (GRT-0116):
6,697 tracks of overflow, 2,758 of them horizontal over the bank columns
and 3,191 vertical in the west logic strip, all between y = 126 and
210 um. With the bank columns back to back in the middle, 1,191 nets ran
from the west strip to the east strip, most of them bank reads for a port
on the far side, and M6 was the only horizontal layer over the banks.

::

   [WARNING GRT-1285] 1903 nets must cross the edge of the area from
   (0.0, 149.3) to (16.5, 233.1) um, but at these settings the router
   counts 1874 tracks across it

The banks now stand along the west and east edges with their pins facing
one logic column in the middle, so only the port wires cross a bank. The
hash then routed with no overflow that lacks free tracks and no router
violation. Six M4 spacing violations remained where the wire to a bank's
lowest pin met the bank below, so the banks of a column stand four tracks
apart (rows L1 and L2 of the review).

.. list-table::
   :header-rows: 1

   * - hash
     - back to back
     - at the edges
   * - global route overflow
     - 6,697 (route failed)
     - 80 edges over the adjusted capacity, all with free tracks
   * - router violations
     - not routed
     - 6, then 0 with the gap between banks

Clock tree and hold
-------------------

The tree builder gave the SRAMs a macro tree of their own. Hung on a
register leaf after the tree, the first version put all eight banks of
the cluster on one leaf, 260 ps after the flops, and hold repair added
18,589 buffers. Each SRAM clock pin now gets its own copy of its nearest
flop's leaf buffer. Register clock arrival at SS came out at a median of
254 ps in the hash and 261 ps in the cluster, which is the common
insertion target of the partitions within 7 ps.

The hash's first whole sign-off run missed hold in shift at the scan
chain heads (-10.8 ps at FF), where the scan ports have no input delay.
Repairing hold in shift with twice the margin doubled the cluster's hold
buffers (10,674 to 21,586), because it buffers every chain link. The
registers right behind the scan inputs, the partitions' reset input and
the cluster's ray inputs now get two buffers of their own instead. The
scan enable and test mode nets are repaired for slew with their constants
lifted, since repair skips constant nets.

Power grid
----------

The hash dropped 0.996% (VDD) at its workload, against 0.75%, and an
estimate of the cluster gave 7.4% at the register files. Most of the drop
was in the 18 nm rails between M5 straps 5.4 um apart, and each register
file hung on a single 0.12 um strap. The M5/M6 pairs now repeat every
2.7 um, the register files get five strap pairs, and the top's grid was
widened the same way (row L3 and the power section of the plan). The
top's first route had 584 cut spacing violations on V6 where core straps
reached into a partition's edge; the partitions' macro grid now takes the
rows' halo.

Partition views
---------------

The first abstracts closed every occupied layer over the whole block
(``-bloat_occupied_layers``), the partitions' pins included, and the top's
global route stopped with DRT-0073 (3,315 pins without an access point).
The views keep the real shapes within 1 um of the edge. 274 pins then
remained without access: the top's south strip of 27 um put the
partitions' M4 pins off the track grid. The lower origins are now on the
M4 pitch (26.976 um).

Top routing
-----------

The top was routed three times on the partitions' routed views. The
first had 584 V6 cut spacing violations at the partition edges (see the
power grid above). The second, after the partitions gained hold buffers
at their inputs and the top's clock-tree hook repaired the whole design
again with scan_en and test_mode lifted, had 28,595 violations, 90% of
them in the north strip east of the hash (x = 350 to 450 um), where the
writer and the east link registers stand; the flow's final report could
not extract it (RCX-0577). Without that repair at the top the third run
(commit ``162cfe7``) ended with 1,592 violations after the router stopped
converging, in the same area::

      845 Lef58EolKeepOut      372 Lef58SpacingEndOfLine
      177 Short                109 Cut Spacing
       63 Metal Spacing         24 Corner Spacing
        2 Cut Short              6 DeadEnd (second run only)

Global routing reported 19,160 gcell edges over the adjusted capacity,
all with free tracks; a trial run of the same floorplan at 18:01 with the
earlier constraints and views routed with none. The flow's final report
again stopped at extraction (316 layout faults), so the GDS was merged
from the final DEF by the flow's ``gds`` target. The north strip's
congestion is the top's main open item.

Flat timing
-----------

``make flat`` ran on the partitions' sign-off outputs (netlists and
extracted SPEF, each copy read by its path) and on the top's netlist
with wires estimated from the placement of its global-routed database,
with propagated clocks. It is an estimate (run ``grt_top`` in
``build/flat/runs``; 109 top nets without parasitics).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - worst crossing setup / hold (ps)
   * - func, SS
     - -604.1
     - -514.2
     - -509.2 / -326.6
   * - func, FF
     - -209.6
     - -345.8
     - -68.0 / -236.8
   * - shift, SS
     - -442.7
     - -514.2
     - +5,831.8 / -326.6
   * - shift, FF
     - +102.4
     - -345.8
     - +6,273.0 / -236.8

The worst paths end at the top's ports (keyframe outputs, AXI read data,
scan ports), whose budgets the flat session counts from the mean clock
arrival over every register of the hierarchy rather than over the top's
own. These figures were not analysed further and do not yet show whether
the partitions' boundary paths close flat; the run is to be repeated on
the extracted top.

Whole sign-off runs
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - verdict
     - setup / hold slack (ns)
     - power (mW)
     - drop (% of supply)
   * - rce_hash
     - ``7bdf6bc``, rebuilt at ``2014965``
     - SIGNOFF PASS
     - +0.0224 / +0.0086
     - 65.0
     - 0.20 (limit 0.75)
   * - rce_cluster
     - ``2014965``, rebuilt at ``162cfe7``
     - SIGNOFF PASS
     - +0.0112 / +0.0016
     - 131.1
     - 0.63 (limit 0.75)
   * - rce_top
     - ``162cfe7``
     - fails, see ``signoff/pending``
     - func SS -0.0502 / -0.0152
     - passes its power check; each partition counts with its own run
     - VDD 0.93, VSS 1.17 (limit 2.25)

The partitions' runs were made on layouts that the flow at ``162cfe7``
rebuilds byte for byte (DEF, final netlist and synthesized netlist
compared). Report lines of the hash::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS rce_hash: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

and of the cluster::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rce_cluster: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The top's run, on the routed top of ``162cfe7``::

   FAIL  structure    42 constant outputs and 12 unread inputs not listed
   FAIL  crossings    1055 crossings with no [[crossing]] entry
   FAIL  slack        setup/func/SS -0.050 ns, g_link[3].ray_copy[45] to
                      u_cluster3/ray_dir_y[13]; 85 endpoints
                      hold/func/FF -0.014 ns, fetch_axi_rdata[171] to
                      u_fetch.r_data[171]; 59 endpoints
                      setup/shift/SS -0.702 ns, fabric_rst_n to
                      u_control.group_read[153]; 1224 endpoints
   FAIL  clocks       port registers up to 68.8 ps from the mean arrival
                      (limit 35.5 ps); clock slew up to 95.5 ps at TT
   FAIL  lvs          142 shorts, from the router violations
   PASS  power, ir, gatesim, rtl, equiv, bench, coverage, mutants, macros,
         grid, sdc, constrained, exceptions, corners, parasitics

The routing, drc and levels checks and the run's verdict had not been
reported when this record was written; the open items assume that
routing and drc fail with the router's violations.
