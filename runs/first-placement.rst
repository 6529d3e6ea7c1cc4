First placement at 709 ps
=========================

The first placements of all three levels ran on the tree committed as
ecd9378 (RTL of 01214f0 and cd9f9dd, constraints and flow of ecd9378), at
SS with scan flops and clock gates in, 5% OCV and the uncertainty, ideal
clocks and the flow's setup repair. The top was placed on abstracts written
from the placed partitions, so its figures are estimates.

Hash
----

Before repair the hash missed by 327 ps on the hit and pointer select of
``u_response`` (read data register to the response port register through
the key compare and the entry mux). The placer's timing-driven mode and
repair closed it to +32.6 ps. The narrowest margin left is
``g_queue.arrived_key`` into the queue FIFO (+33 ps).

Cluster
-------

The cluster placed at -9.2 ps on the first netlist and at +17.1 ps after
the probe-port and sampler RTL settled. The narrowest path runs from
``u_sampler.u_along_z`` into ``u_step`` (the z lerp sum into the step adder).

Top
---

The top missed by 1,330 ps. Global routing ran 33 to 51% of the die over
capacity. The partitions block M1 to M6 over their whole area, so every
horizontal top wire must fit in the north strip (26.19 um), the south strip
(19.44 um) or a 12 um channel. About 3,660 top nets cross the cut at
x = 417 um against about 3,250 horizontal tracks. repair_timing ended worse
than it began. The worst paths:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - internal core reset (south strip) to ``u_control.config_copy`` (north strip)
     - -1,314
     - one cycle across the die
   * - ``u_control.g_field`` (fabric) to ``config_copy`` (core)
     - -1,330
     - held-data crossing bounded at one core period
   * - ``g_field`` to ``ahb_hrdata``
     - -1,059
     - read mux across the 556 um south strip, at 2.5 ns
   * - ``u_fetch.fill_data`` to the four clusters' north pins
     - -1,125
     - 256-bit broadcast in one cycle
   * - inside ``u_writer``, ``u_fetch`` and ``u_raygen``
     - -700 to -1,000
     - cells spread along the strips

Tried without success: tighter unit regions, compact AXI pins, soft
blockages in the channels, rce_control moved north, cluster pins on the
inner half.

Fix under way
-------------

The RTL is being changed to distribute the core reset as a registered tree
(three stages to every core register), to add one register stage per
cluster on the north-edge buses, to register the AHB read path (one wait
state on reads, which the interface document must then allow) and to stop
the ray generator in the drain. The held-data crossings are to be bounded by
the time the data is stable before the load (four core periods fabric to
core, two fabric periods core to fabric). None of this has landed or been
placed yet.

.. list-table::
   :header-rows: 1

   * - level
     - WNS before repair (ps)
     - WNS placed (ps)
     - TNS placed (ps)
     - utilization placed
   * - rce_hash
     - -327
     - +32.6
     - 0
     - 64.1%
   * - rce_cluster
     - -9.2 (earlier netlist)
     - +17.1
     - 0
     - 63.9%
   * - rce_top (estimate)
     - not recorded
     - -1,330.5
     - -1,174,465
     - 78.5% with partitions
