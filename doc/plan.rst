Nantokite-RCE specification
===========================

Nantokite-RCE casts one ray for every pixel of a depth frame through a
truncated signed distance field (TSDF) held in DRAM as 8x8x8-voxel blocks.
For each pixel it finds the first surface along the ray and writes the depth
and the surface point to DRAM. The volume is located through a spatial hash
of block coordinates, which the fusion engine fills through the insert port.
What you see at the ports and registers is given in ``doc/interface.rst``.

Units
-----

The design has three levels. The top holds four copies of the cluster
partition and one hash partition, each hardened on its own.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - unit
     - level
     - job
   * - ``rce_raygen``
     - top
     - Turns pose and intrinsics into ray directions and deals tiles to
       the eight march pipelines.
   * - ``rce_fetch``
     - top
     - Queues block fetches, issues AXI4 read bursts and drives the fill
       bus.
   * - ``rce_writer``
     - top
     - Collects results and writes them over AXI4.
   * - ``rce_control``
     - top
     - AHB-Lite registers on ``fabric_clk``, the interrupt and the
       crossings to the core clock.
   * - ``rce_reset_ctrl``
     - top
     - Synchronizes both resets, runs the drain and holds the internal core
       reset.
   * - ``rce_keyframe_pipe``
     - top
     - The 288-bit pass-through, two register stages.
   * - ``rce_march``
     - cluster
     - One march pipeline with 32 ray slots, its tag table, miss unit,
       four-bank block cache, sampler and step logic.
   * - ``rce_cluster``
     - cluster
     - PIPES march pipelines and the arbiters for the probe, fetch and
       result ports.
   * - ``rce_hash_index``
     - hash
     - The hash and the bank and row select. No other module computes the
       hash.
   * - ``rce_hash``
     - hash
     - Probe queues, bank arbiters, eight bucket banks, the insert
       read-modify-write unit, the responses and the bucket clear.

A march pipeline issues at most one ray evaluation a cycle from its ready
slots, round robin from the slot after the last one issued. An evaluation
passes 22 stages:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - stage
     - work
   * - 0, 1
     - issue, read of the three ray-state register files
   * - 2
     - ray state (a new ray takes T_NEAR, a refined ray its surface depth)
   * - 3 to 5
     - t x d, both step lengths, position and block decode, range check
   * - 6, 7
     - tag lookup of up to eight blocks, resolve (end, miss, unallocated
       step, step back or sample)
   * - 8 to 10
     - bank reads, with a second read cycle for an x crossing
   * - 11 to 19
     - trilinear interpolation
   * - 20
     - step and sign change
   * - 21
     - ray state written back, slot ready again

A ray that needs a missing block goes to a waiting state and is issued
again when the miss unit completes a block. If a ray comes back to the
scheduler L cycles after its issue, 32 slots allow at most 32/L evaluations
a cycle, so the target of 0.6 steps a cycle needs L to be at most 53
cycles, against the 22 of the pipeline. The difference to one evaluation a
cycle covers the second bank cycle of an x crossing, fills, ray arrival and
the refinement divider.

Number formats
--------------

All fixed-point values are two's complement where signed. ``Qm.n`` has
``n`` fraction bits. Every shift of a signed value is arithmetic and rounds
towards minus infinity (``>>>``). Products and sums are formed at full
width before any shift, saturation or range check.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - format
   * - block coordinate (x, y, z)
     - 14
     - signed integer, in blocks
   * - block key
     - 42
     - ``{z, y, x}``, x in bits 13:0
   * - block pointer
     - 20
     - unsigned, the block lies at volume base + pointer x 1024
   * - TSDF voxel
     - 16
     - signed, any unit, only its sign and ratios are used
   * - position p, origin o
     - 26
     - signed Q17.8, in voxels
   * - camera depth t
     - 20
     - unsigned Q12.8, in voxels along the camera axis
   * - ray direction d
     - 16 each
     - signed Q2.14, camera z component of R^T d equal to 1
   * - 1/\|d\|
     - 16
     - unsigned Q1.15
   * - truncation step
     - 12
     - unsigned Q4.8, in voxels of space
   * - principal point cx, cy
     - 16
     - unsigned Q12.4, in pixels
   * - inverse focal length 1/fx, 1/fy
     - 24
     - unsigned Q0.24, per pixel
   * - rotation R
     - 9 x 16
     - signed Q2.14, row major (r00 r01 r02 r10 ...)

Ray generation
--------------

For pixel (u, v) the ray generator computes, with integer arithmetic:

1. ``du = 16u + 8 - cx`` and ``dv = 16v + 8 - cy`` (pixel centres, Q.4).
2. ``a = sat16((du * inv_fx) >>> 14)`` and ``b = sat16((dv * inv_fy) >>> 14)``
   (Q2.14). ``sat16`` clamps to -32768..32767.
3. ``d_i = sat16((r_i0 * a + r_i1 * b + r_i2 * 16384) >>> 14)`` for
   i = x, y, z.
4. ``s = min((a * a + b * b) >> 14, 65535)`` (a^2 + b^2 in unsigned Q2.14,
   clamped below 4).
5. ``k = s >> 10``, ``g = s & 1023``,
   ``inv_norm = N[k] - (((N[k] - N[k+1]) * g) >> 10)``, where
   ``N[i] = round(32768 / sqrt(1 + i / 16))`` for i = 0 to 64. The table is
   generated by the reference model and typed into the RTL.

Because R is a rotation, \|d\| = sqrt(1 + a^2 + b^2), so 1/\|d\| depends on
a and b alone. The formulas hold for any register values. If R is not a
rotation, inv_norm still follows from a and b alone.

Ray marching
------------

A ray holds its camera depth t, the step back ``back`` to its last sample,
the last sample value ``f_last``, and three flags: ``have_last``, ``near``
(truncation stepping) and ``last_alloc`` (the last sample lay in an
allocated block). A new ray starts at t = T_NEAR with all flags clear.
Because ``back`` is always either ``dt_block`` or ``dt_trunc``, and both
are constant for a ray, the pipeline stores it as one bit that selects
between them and recomputes both step lengths at every evaluation. Its
ray state is 41 bits: t on 21 bits, ``f_last``, the three flags and that
bit.

Each evaluation of a ray at t does the following:

1. ``p_i = o_i + ((t * d_i) >>> 14)`` (Q17.8). If any voxel coordinate
   ``p_i >>> 8`` lies outside -65536..65535, or t > T_FAR, the ray ends
   with no surface.
2. The voxel is ``v_i = p_i >>> 8``, the fraction ``w_i = p_i & 255``, the
   centre block ``c_i = v_i >>> 3`` and the local voxel ``l_i = v_i & 7``.
3. The centre block is looked up. If it is unallocated, the sample value is
   ``f = TRUNC_VALUE`` and ``last_alloc`` is cleared. If ``near`` is set and
   ``last_alloc`` was clear, ``near`` stays set and ``dt = dt_trunc``.
   Otherwise ``near`` is cleared and the ray steps one block length,
   ``dt = dt_block``. The two step lengths are
   ``dt_block = max(1, inv_norm >> 4)`` and
   ``dt_trunc = max(1, (TRUNC_STEP * inv_norm) >> 15)``. Go on at 6.
4. If the centre block is allocated, ``near`` is clear and ``have_last`` is
   set, the last step was a block step that landed in an allocated block.
   The ray goes back: ``t = t - back + dt_trunc``, ``back = dt_trunc``,
   ``near`` is set, and no sample is taken.
5. Otherwise the ray samples the field. The eight corners ``v_i`` and
   ``v_i + 1`` can lie in up to eight blocks (the centre block and its +x,
   +y and +z neighbours where ``l_i = 7``). A corner in an unallocated
   block reads ``TRUNC_VALUE``. The value is three levels of linear
   interpolation, x first, then y, then z, each
   ``lerp(e, h, w) = e + (((h - e) * w) >>> 8)`` with ``h - e`` on 17 bits.
   ``near`` and ``last_alloc`` are set, and ``dt = dt_trunc``.
6. A surface is found when ``have_last`` is set, ``f_last > 0`` and
   ``f <= 0``. Then
   ``t_s = t - back + ((back * f_last) / (f_last - f))`` (unsigned integer
   division, truncating), and the ray ends.
7. Otherwise ``f_last = f``, ``have_last`` is set, ``back = dt``,
   ``t = t + dt``.

An evaluation is one step, whatever its outcome. Steps 3 and 5 count the
sample of an unallocated centre block as positive, so a surface that lies
wholly in the first allocated block after free space is still seen when a
step lands in that block. A ray that crosses an allocated block for less
than one block step can pass it without a sample.

A step is at most 4,095, because 1/\|d\| is at most 1, so t can pass T_FAR by that much
before the next evaluation ends the ray. T_FAR must be at most
2^20 - 4096 (0xFF000) so that t stays below 2^20, which the reference model
assumes. With a larger T_FAR the RTL still ends a ray whose t passed 2^20
at its next evaluation, because it keeps t on 21 bits, while the model
stops with an assertion.

Results
-------

A result is 64 bits: ``{depth, point_z, point_y, point_x}``, 16 bits each.
``depth = t_s >> 4`` (Q12.4) and ``point_i = sat16(((t_s * d_i) >>> 14)
>>> 6)``, the surface point relative to the camera origin in signed Q13.2
voxels. A ray without a surface gives depth 16'hFFFF and a zero point.

Block cache
-----------

Each pipeline caches 16 blocks. In DRAM a block holds voxel (x, y, z) at
byte ``2(x + 8y + 64z)``, so AXI beat k carries the x-rows ``y = 2(k mod 4)``
(bits 127:0) and ``y + 1`` (bits 255:128) at ``z = k div 4``. The cache has
four 256x128 banks. The row (y, z) of slot s lies in bank ``{z[0], y[0]}``
at word ``16s + 4(z >> 1) + (y >> 1)``, with voxel x in bits
``16x + 15 : 16x``.

A fill beat passes the cluster's fill input register and one register that
routes it to its pipeline, and is then written into two banks. A sample
reads each bank once, and a second time for the +x neighbour blocks where
``l_x = 7``. That second cycle is skipped when none of the +x blocks is
cached, because an unallocated block needs no read. A fill beat takes all
four banks of its pipeline for its cycle, and the sample waits.

Block coordinates are 14 bits, so the voxel range -65536 to 65535 holds
blocks -8192 to 8191. The +x, +y or +z neighbour of block 8191 lies outside
the volume and reads as unallocated, whatever the hash holds for the key
that the coordinate would wrap to.

Tag table
~~~~~~~~~

The tag table of a pipeline has 16 cached entries, one for each cache slot,
and 16 unallocated entries, which hold keys that the hash reported missing
and take no slot. A cached entry is free, filling or valid.

A sample looks up all the blocks it needs (up to eight) at once. It goes
ahead only if every one of them is valid or unallocated. Its cached blocks
are then pinned from the lookup until its bank reads are done. A sample
that finds a block missing or filling pins nothing, and its ray waits.

The miss unit handles one key at a time. It probes the hash. On a miss it
writes the key into the next unallocated entry, round robin. On a hit it
searches a victim slot, marks it filling, requests the fetch and marks the
entry valid when beat 31 has been written. The issue stage is held while
the victim is searched. Each completion (a fill done or an unallocated
entry written) releases every waiting ray. A released ray is issued again
and either finds its blocks or waits again. Because the miss unit takes a
new key only when it is idle, a key is never fetched twice at once.

The holder is the ray whose miss the idle miss unit took while there was
no holder. While it holds, the miss unit takes only the holder's misses,
every slot that is filled is reserved, and other rays that miss only wait.
The holding ends when the holder's evaluation passes the lookup (sample,
step or end). Its reservations then clear and every waiting ray is
released, so the first miss after that makes the next holder, and every
other waiting ray began waiting after the holder did. A holder waits at
the same position, so it needs at most eight blocks and at most eight
slots are reserved. With pins held only by samples in flight, a victim is
always found in the end and the pipeline cannot deadlock. Unallocated
entries are not reserved, because at most eight are written for the holder
before its sample and 16 are kept.

The victim is a free entry if there is one (the lowest), else the next
valid entry, round robin, that is neither pinned nor reserved. A victim is
taken one cycle after its choice and checked again then. If there is none,
the miss unit waits for a pin to clear.

Three bypasses keep a cycle-level hazard from losing a ray or a block:

* A ray whose lookup finds a block missing in the cycle of a completion or
  of the end of a holding goes straight back to ready.
* The victim search skips every slot that a lookup in stage 6 or 7 may
  pin, as well as the slots pinned by samples in the cache stages.
* A completion while a ray is in stage 6 or 7 makes its lookup stale, and
  the ray is issued again with its state unchanged.

``cfg_flush`` at each frame start makes every cached and unallocated entry
free and ends any holding. It arrives only while no ray is in the
pipeline, so nothing is pinned, reserved or filling then. Inserts and DRAM
writes completed before the start are therefore seen by the whole frame.

Ending rays
~~~~~~~~~~~

A ray that ends goes into the refinement queue (4 entries) of its
pipeline. The divider takes two quotient bits a cycle (radix 4) and needs 7
cycles for the 14-bit quotient. A ray without a surface passes without a
division. The refined depth re-enters the pipeline at stage 0 ahead of new
issues, once the result queue (4 entries) has room, and forms its result in
stages 3 and 4. The result then enters the result queue, and in the same
cycle the slot is freed and its ray credit counted for return.

If the refinement queue is full when a ray ends, the ray is parked with its
state unchanged. It is released when the queue takes an entry and repeats
its last evaluation. Only the repeated evaluation counts as a step.

Cycle schedules
---------------

Every signal that crosses a partition boundary leaves a register at its
source and enters a register at its destination, with only wire and
buffers between them. In the tables, edge n is the core clock edge that
loads the named register.

Probe loop
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - edge
     - place
     - register loaded
   * - E0
     - cluster
     - probe request at the cluster's output port
   * - E1
     - hash
     - probe input port register
   * - E2
     - hash
     - queue entry with the hashed index (the index is computed between E1
       and E2 and is the tightest path of the hash)
   * - E3
     - hash, beside each bank
     - bank address register (grant and row), credit output register
   * - E4
     - SRAM
     - the bank takes the row address
   * - E5
     - hash
     - bucket read data
   * - E6
     - hash
     - key compare, response at the hash's output port
   * - E7
     - cluster
     - response at the cluster's input port

The round trip from E0 to E7 is 7 cycles, exactly the limit, and the hash's
port-to-port latency is 5. No stage can be added, so a long path in this
loop is fixed in the logic and never with a wire cycle.

A queue head that loses bank arbitration stays at the head, so probes of
one cluster are answered in order. Each bank grants one row a cycle, round
robin over five requesters: the four queue heads and the insert unit. Every
requester that wants the granted bank and row is served by the same read,
the insert unit included. An insert therefore loses at most four grants in
a row. The bank takes no grant for the edge on which an insert's write
loads its address register.

Inserts
~~~~~~~

At the top an insert taken at the pins enters a two-entry queue beside
them, whose head drives the hash's insert port, so the hash's port
register takes it one edge later at the earliest. The hash takes an
insert into its port register, then into an insert buffer of 3 entries, and hashes the buffer head into a staged register,
from which it requests its bank. Without contention an insert taken on
edge n goes through these edges:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - register loaded
   * - n
     - port register (``insert_valid`` and ``insert_ready`` high)
   * - n + 1
     - insert buffer
   * - n + 2
     - staged register with the hashed index
   * - n + 3
     - bank address register for the read (the grant, edge g)
   * - n + 4
     - the SRAM reads the bucket
   * - n + 5
     - merged bucket and bank address register for the write
   * - n + 6
     - the SRAM writes the bucket, ``insert_overflow`` for a dropped insert

Under contention the grant g comes later and every later edge moves with
it. A probe granted on g shares the insert's read and one granted on g + 1
reads before the write, so both see the old bucket. No read is granted on
g + 2, and a probe granted on g + 3 or later sees the new bucket. A second
insert to the same bank and row waits while the first is read and while
the bank is held for its write, so it is granted on g + 3 at the earliest
and merges into the new bucket.

An insert whose key is in the bucket replaces that entry's pointer. A new
key takes entry 0 if it is free, else entry 1. An insert into a full
bucket is dropped, the bucket is written back unchanged, and
``insert_overflow`` pulses for one cycle.

Credit loop
~~~~~~~~~~~

The hash returns a probe credit when the probe leaves its queue. The
credit register is loaded on E3, the cluster's credit input register on
E4, and the cluster may load its next probe on E5, because the pulse is
added to the counter in the same cycle (bypass). A credit spent on E0 can
therefore be spent again on E5, five cycles later. To send one probe every
cycle, a cluster must hold five credits in flight, and the queue must hold
every probe for which a credit is out. Queues and credits are therefore at
least 5 deep. ``PROBE_QUEUE_DEPTH`` is 6, one more, so a single lost
arbitration does not stop a cluster that sends one probe a cycle.

Fetch and fill
~~~~~~~~~~~~~~

After a probe hit, the miss unit takes a victim and sends a fetch request
with the tag {pipeline, slot}. The cluster passes the two pipelines'
requests round robin. The top keeps a queue of ``FETCH_CREDITS`` (4)
requests for each cluster and returns the credit when a request leaves the
queue. Queue heads are taken round robin into an address stage with one
skid entry, and each burst gets a free ARID from a table of 16. The table
entry keeps the cluster, the tag and the beat count.

Each R beat is loaded into the top's port register, then into the fill bus
register with ``fill_valid`` raised only for its cluster, then into the
cluster's fill input register and the routing register of its pipeline,
from which it is written into two cache banks. ``fetch_axi_rready`` stays high, so the fill bus carries at
most one beat a cycle for the whole design, and a block takes 32 cycles of
it.

Ray dispatch and tiles
~~~~~~~~~~~~~~~~~~~~~~

The frame is cut into 8x8-pixel tiles, numbered in frame order (row major).
The ray generator keeps one open tile for each of the eight pipelines. In
every cycle it deals the next tile to the lowest-numbered pipeline without
an open tile, and it issues one ray, round robin, to a pipeline that has an
open tile and a ray credit. The rays of a tile are issued in row-major
order, and the tile closes after its 64th ray. Each pipeline grants 32 ray
credits after reset and one more whenever it frees a slot. The ray
generator has 12 stages, from the pixel issue to the ray port register.
The rotation products and the squares are formed from 4-bit slices of a
and b in one stage, whose slices are added in pairs in the next and in
full in the one after.

Results and the writer
~~~~~~~~~~~~~~~~~~~~~~

A ray that ends puts its result into its pipeline's result queue and frees
its slot. The cluster sends the results of its pipelines round robin, one
a cycle, against result credits. The writer keeps a queue of
``RESULT_CREDITS`` (8) results for each cluster, returns a credit when a
result leaves it, and takes the heads round robin. Two stages form the
address, and a four-entry buffer holds address and data until the AXI
output stage is free. Every write is one beat, and its address and data
are raised in the same cycle and each held until its own ready. The writer
keeps at most 16 writes outstanding, and the fetch unit at most 16 read
bursts, one for each ARID. The writer counts the write responses. The frame is done when that count reaches
width x height. The row product y x width is formed from three slices of
y (bits 3:0, 7:4 and 10:8), whose products are added with the base at the
buffer's input. The pixel count of the frame is formed the same way over
two stages, so the done check is armed in the third cycle after a start.

Configuration and status
------------------------

The AHB-Lite registers live on ``fabric_clk`` and are themselves the held
data of the configuration crossing. A start, or the end of a core reset,
flips a request toggle. The core sees it through a two-stage synchronizer
and two settling registers, loads its own copy of the whole configuration
(437 bits) on the fifth core edge after the toggle and, for a start,
starts the frame. The held data therefore has four core periods
(2,836 ps) to cross the die. Its receiver's state crosses back as the acknowledge. A
write to CTRL or a configuration register waits with ``ahb_hreadyout`` low
while a transfer is in flight, because the held data must not change. The
core takes no start while it is busy, so its copy, and with it every
``cfg_`` port, changes only between frames. A read takes one wait state,
in which the read data of the register fields, spread along the south
strip, is gathered into registers ahead of the bus.

Status crosses back continuously. The core sends a snapshot of busy, the
counters and its receiver's state, together with the events (frame done,
fetch error, write error, insert overflow) collected since the last
snapshot, and takes the next one in the cycle after the acknowledge
arrives. The fabric side loads the snapshot on the third fabric edge after
the request toggle, so the snapshot has two fabric periods (5,000 ps). The
constraints bound each crossing by these times less the setup
uncertainty. The fabric side counts a start as busy until a snapshot taken after
the start arrives, so a start that was sent into a core reset reads busy
until the first snapshot after that reset.

A sender's toggle and held data clear only while both resets are
asserted, and a receiver in reset follows its synchronizer without a
load, so a reset of one domain alone never creates a transfer. A snapshot
that arrives during a fabric reset is absorbed, and its events set no
sticky bit. The core's own copy of the configuration clears with the core
reset and is sent again when the reset ends. The fabric side launches no
transfer while it sees the core reset, so a start written then is ignored,
and the first transfer after the reset, a start or the resend, carries
the whole held configuration. A start launched before the fabric side
sees the reset is lost in the core, and one launched after the reset
finds the core's receiver out of reset with no resend still to come.

The clock gates of the held data are an exception to the rule that a gate
is open while its domain is in reset (the clusters' macro gates, under
Clocks, are the other). The gates of the configuration
registers, of the fabric side's status copy and of the core's status
snapshot open for a load or for their own clear, which is asserted only
when both resets are. An open gate during a reset of one domain alone would
load new data into registers that must keep their values through it.

Resets
------

Both reset pins are asynchronous and active low. Each is synchronized in
two stages (``rce_reset_sync``) in every domain that uses it:
``core_rst_n`` on ``core_clk``, ``fabric_rst_n`` on ``fabric_clk`` and on
``core_clk``. Behind the synchronizers every register has a synchronous,
active-low reset, because no ASAP7 scan flop has an asynchronous one, so
both clocks must run while a reset is asserted. After power-up both resets
must be asserted together. A reset of one domain alone assumes that the
other has been reset once since power-up.

Core reset
~~~~~~~~~~

The reset controller (``rce_reset_ctrl``) sees the pin two core edges
after it is sampled low and then runs a drain and a hold.

In the first cycle of the drain, ``insert_ready`` drops, so it is sampled
low from edge 4 of a core reset alone (edge 1 samples ``core_rst_n`` low).
An insert taken on edge 3 is lost with the bucket clear. The address
stages of the fetch unit and the writer stop. They stop on a copy of the
controller's drain request (``core_stop_next``), which the controller
sends without a register of its own. The copy beside them is then high
from the first cycle of the drain, two cycles ahead of the copy of the
drain state, and a request that reaches an address stage in that cycle
is held back and dropped with the internal reset. The fetch and result
credits stop a cycle later and the ray generator two cycles later. Rays
already in its 12 stages still reach the clusters, which drop them with
the internal reset. The probe link is not drained: the hash has no drain
input and keeps returning probe credits, and the internal reset clears
both ends of the link in the same cycle. The edges at the ports are given
in ``doc/interface.rst``, section "Ports in reset". The fetch unit and the
writer hold every raised VALID until its READY, raise nothing new, and
take and drop every outstanding R beat and B response. The fetch unit
drops its skid entry, which was never raised on the bus. Fill beats and
results that arrive in the drain are dropped. Because every write is one
beat whose address and data are raised together, no accepted address ever
waits for its data, so the drain never has to send a beat with WSTRB
zero. The drain ends when both AXI masters report nothing outstanding,
which depends on the NoC alone.

The hold is the internal reset. It lasts at least 16 core cycles and until
the synchronized pin is released. While both resets are seen asserted
together the hold counter stays at zero, so after both resets its 16
cycles run from the cycle in which one of the pins is seen released.
Three register stages carry it: one in
the controller, one copy beside each partition and top unit, and one at
the input of the partition or unit. Every core register therefore enters
and leaves reset in the same cycle. If the fabric reset is
seen on the core side while the core pin is asserted, in the drain too,
the hold starts at once without a drain, because after power-up the
outstanding counts are random and the NoC is being reset as well.

After the hold, the hash clears all 256 rows of its eight banks in
parallel, then raises ``insert_ready`` and grants its 6 probe credits, one
a cycle. The clusters grant their ray credits and the top its fetch and
result credits one a cycle on each link, starting within two cycles after
the reset. The hash keeps no entry across a reset. The fabric side sees the
hold through its own synchronizer and, once the hold ends, sends the whole
configuration again without a start.

.. list-table::
   :header-rows: 1
   :widths: 60 14 14

   * - step of a core reset
     - core cycles
     - ns
   * - pin sampled low to the reset controller (two stages)
     - 2
     - 1.4
   * - drain, from the next cycle
     - NoC
     - NoC
   * - hold, at least
     - 16
     - 11.3
   * - pin sampled high to the last reset cycle of every core register
     - 6
     - 4.3
   * - release of the hash's ``core_rst_n`` to ``insert_ready`` and the
       first probe credit, of which 256 cycles clear the buckets
     - 259
     - 183.6
   * - first core edge that samples the released pin to the first edge
       that samples ``insert_ready`` high at the top, which is registered
       after the hash's ready
     - 265
     - 187.9
   * - the same after both resets released together, whose hold runs its
       16 cycles from the cycle in which the release is seen
     - 280
     - 198.5
   * - ray credits, 32 for each pipeline, during the bucket clear
     - 32
     - 22.7

In test mode the reset synchronizers pass their pins straight through,
so the fabric registers take ``fabric_rst_n`` directly. The core reset
still runs through the reset controller: a core pin asserted alone starts
the drain, the hold lasts at least 16 cycles, and the partitions and top
units see it through the same three register stages. The fabric side's view
of the core reset then comes straight from the controller's register.

Fabric reset
~~~~~~~~~~~~

A fabric reset alone clears CTRL.irq_enable, the sticky STATUS bits, the
interrupt and the bus interface. The configuration registers and the status
copies keep their values, so they still agree with the core. A frame in
flight goes on to its end, and sets frame_done unless it ends while the
fabric reset is asserted. You need not write the configuration again.

Minimum lengths
~~~~~~~~~~~~~~~

A synchronizer sees a pin that is sampled low by at least one clean edge.
A pin held low for three cycles of a clock gives its synchronizer at least
two edges with setup and hold met, so one late-resolving sample does no
harm.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - reset
     - pin low at least
     - what must see it
   * - core alone
     - 3 core cycles, 2.2 ns
     - The core synchronizer. The reset controller adds the drain and the
       hold, and the hold (4.5 fabric cycles) is long enough for the
       fabric side's synchronizer.
   * - fabric alone
     - 3 fabric cycles, 7.5 ns
     - The fabric synchronizer. No transfer depends on it, because a
       receiver in reset only follows its synchronizer.
   * - both, at power-up
     - both together for 20 ns (8 fabric cycles, 29 core cycles)
     - The clear of the held data, which needs the fabric pin and the
       internal core reset in the same fabric cycle. The core side takes up
       to 6 core cycles (4.3 ns) from the pins to the register that the
       fabric side synchronizes: 3 to synchronize, 1 to enter the hold and
       2 register stages. The fabric synchronizer adds 3 fabric cycles
       (7.5 ns), and the fabric pin must still be sampled low one fabric
       cycle later (2.5 ns). That is 14.3 ns, and 20 ns leaves two fabric
       cycles of margin.
   * - a partition alone
     - 2 core cycles, 1.4 ns
     - The partition's own input register of ``core_rst_n``. The hash's
       input port registers have no reset, so a second cycle flushes a
       probe loaded in the first. Its senders must be in reset in the same
       cycles, as they are in the top.

Floorplan and clocking
----------------------

Sizes
~~~~~

The requirements estimate 64,000 cells for a cluster, 48,000 for the hash
and 28,000 for the top. The first synthesis of each level at the SS corner
gave the counts below. They come from quick synthesis runs of the RTL
before any layout, so they are estimates. Nothing was added to the design
to reach a size and nothing was cut to avoid one.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - first synthesis
   * - cluster, PIPES = 2
     - 64,000
     - 59,152
   * - cluster, PIPES = 1
     -
     - 31,188
   * - hash
     - 48,000
     - 17,261
   * - top logic
     - 28,000
     - 38,605

The hash is about 36% of its estimate. A quick run with settings for speed
gave 18,043 cells, so the hash is planned at 17,000 to 20,000 cells and the
top at about 39,000.

The cell area is estimated at 0.16 um2 a cell with scan. A
``fakeram_256x128`` is 16.72 x 84.0 um (1,404.5 um2), a
``fakeregfile_32x46`` 6.08 x 16.8 um (102.1 um2).

.. list-table::
   :header-rows: 1

   * - partition
     - cells
     - cell area um2
     - SRAM area um2
     - utilization
     - core area um2
     - size um
   * - cluster
     - 59,152
     - 9,464
     - 11,849 (8 + 6 macros)
     - 62%
     - 34,380
     - 208 x 165
   * - hash
     - 17,261
     - 2,762
     - 11,236 (8 macros)
     - 63%
     - 22,220
     - 65 x 342
   * - top logic
     - 38,605
     - 6,177
     - none
     -
     -
     - in the two strips

The hash's eight banks stand as two columns of four along its west and
east edges, 1.5 um in from the edge, with their pins facing one logic
column in the middle. The banks of a column stand 0.192 um (four M4
tracks) apart, with about 3 um clear at each end and no core ring, which
sets the hash height to 4 x 84.0 + 2 x 3 = 342 um and its width to
22,220 / 342 = 65 um. The first plan stood the columns back to back in the
middle, with half of the logic on each side. Every bank read that a port on
the far side needed then crossed both columns on M6, the only horizontal
layer over the banks, and global routing of the hash overflowed by 6,697
tracks there. With the logic in one column only the port wires cross a
bank, at the height of their pins. The small gap between banks keeps the
wire to a bank's lowest pin clear of the bank below (M4 spacing). Two
clusters and a 12 um channel match that height, so a cluster is
(342 - 12) / 2 = 165 um tall and its eight banks stand in one row
(134 um).

The die is two clusters, two 12 um channels and the hash wide, and the hash
and both strips high. At the starting utilizations it is 2 x 208 + 2 x 12
+ 65 = 505 um wide. With the planned strips of 26 and 20 um it would be
388 um high, an aspect of 1.30, below the limit of 1.4. The strips are
therefore made lower and the utilization is not lowered: at 1.4 the die is
505 x 361 um, which leaves 19 um of height for both strips, and the top's
6,177 um2 of cells fill them to about 64%. These sizes rest on the
estimated cell area and the quick synthesis counts, and the floorplan
sets the final outline from the synthesized netlists.

The floorplans set these outlines. Die and core are the same at every
level, since no level has a core ring.

.. list-table::
   :header-rows: 1

   * - level
     - die and core, width x height (um)
     - die area (um2)
     - utilization at the floorplan
   * - rce_cluster
     - 207.954 x 165.24
     - 34,362.3
     - 63.2%
   * - rce_hash
     - 66.312 x 342.36
     - 22,702.6
     - 63.0%
   * - rce_top
     - 594.0 x 423.36 (aspect 1.403)
     - 251,475.8
     - 66.7% with the partitions

The top is larger than the 505 x 361 um above, because its logic grew to
about 47,000 cells and the strips need room for it and for the buses that
run along them. The partitions' band is 342.36 um high, the south strip
27 um and the north strip 54 um, which sets the height to 423.36 um. The
north strip holds the fetch unit, the ray generator, the writer and the
link registers that copy every north-edge bus once more for each cluster,
so it is twice as high as the south strip. At the aspect limit of 1.40
the width is 592.7 um, rounded to 594 um, which leaves about 44 um east and
west of the 506 um band for the top's wiring, the insert queue and the
keyframe stages. The partition origins sit on the M4 and M5 track grid,
so the channels are 11.88 to 11.99 um wide. The cluster outline was
set at 62.0% on an earlier netlist and kept fixed as the RTL grew to
63.2%.

Probe wires
~~~~~~~~~~~

The hash sits in the middle column, so every probe wire crosses one 12 um
channel. The cluster's probe pins are on its east edge (u_cluster1 and
u_cluster3 are mirrored about the y axis) and face the hash's pins at the
same height. With the port registers within 20 um of their pins on the
cluster side and within the 16 um logic column on the hash side, a probe
wire is under 60 um from register to register. The cycle less uncertainty
is 688 ps. The wire between the pins gets 100 ps (the 12 um channel and
up to 30 um of offset with one buffer, about 40 ps, plus 60 ps for skew
between partitions and OCV). Each side gets (688 - 100) / 2 = 294 ps, so the
probe ports carry 390 ps of input or output delay in each partition's
constraints. The north-edge ports (configuration, rays, results, fetch,
fill, performance events and credits) and the partitions' core_rst_n run up
to about 400 um on M7 with repeaters, so their wire gets 250 ps and their
port delay is 470 ps. The hash's insert port gets 400 ps (the top's 285 ps
plus about 230 um in the east channel). Placed timing of each partition and the flat
timing run will confirm these figures.

Clocks
~~~~~~

``core_clk`` enters at the middle of the south edge. The top's tree runs up
both vertical channels to the partitions' clock pins (the clusters' on
their inner edge, the hash's on its south edge) and to both strips. Every
partition builds its tree to one common insertion delay, and the top
balances against the latencies in the partitions' timing views, so paths
between partitions are judged by flat timing. Flat timing judges register
to register paths. Port paths are judged in the top's own sign-off run,
because their budgets count from the mean clock arrival at the top's own
registers, and a flat session can only take that mean over the registers
of every level. ``fabric_clk`` drives the south strip alone. Both clocks
run at 10 ns in scan shift. In scan shift both reset pins are held
released.

Every clock gate at the top stands in the region of most of the registers
that it clocks, so that its branch starts beside them, and each register
of the configuration copy stands in the north-strip region of most of its
loads. The tree builder aims its leaves at 50 ps of clock slew at SS,
with at most 24 sinks within 40 um a leaf, for the 60 ps limit at TT.
The port window counts from the mean arrival over all of a clock's
registers. Port registers behind a clock gate are clocked a gate and a
buffer after their neighbours, while the keyframe stages, the insert queue
and the south strip's port registers lie ahead of the mean. After the tree
the flow therefore raises a gate, one buffer at a time, while one of its
port registers lies more than 25 ps after the mean, and takes the raise
back where one lands more than 25 ps ahead. It then puts a tree buffer
(about 25 ps) ahead of the loads of each leaf that has a port register
more than 20 ps ahead of the mean and no sink more than 5 ps after it and
no gate. These figures are the flow's, with placement wires and the 5%
late derate. Routing moves the port registers by up to 30 ps against
these estimates, so the last stage on the routed top swaps the threshold
of the tree buffer that clocks a port register still more than 27.5 ps
from the mean, on extracted wires and without derates: one step slower
for an early register and one faster for a late one, climbing to the
buffer above where no step is left. The 8 ps below the window cover the
difference between the flow's extraction and sign-off's.

The configuration copy is cleared from eight registers of the core reset,
each taking one eighth of the copy's bits, so that each stands beside its
slice. A single register clearing the whole copy drove about 600 ps of
buffered wire across the north strip, to registers clocked behind the
copy's gate up to 75 ps ahead of it.
``scripts/clock_report.tcl`` gives the arrival of every region, of each
partition's clock pin and of the registers inside it (the pin plus the
latency of its timing view), and the spread of the port registers, which
the port budgets need within 35.5 ps of the mean (5% of the period).

Each SRAM of a cluster's block caches and each port of its ray-state
register files is clocked through a clock gate of its own, so that a macro
sees a clock edge only in a cycle that accesses it. The gate's enable is
the port's access:

.. list-table::
   :header-rows: 1

   * - macro port
     - gate enable
     - gates in a cluster
   * - block cache bank (``g_bank[b].u_gate``)
     - ``bank_enable[b]``, a fill beat or a read of the bank
     - 8
   * - register file read clock (``u_read_gate``)
     - ``valid0_q && advance``
     - 6
   * - register file write clock (``u_write_gate``)
     - the file's write enable
     - 6

The macro's own enable pins (``ce_in``, ``ren_in``, ``wen_in``) are tied
high, so the gate is the port's only enable. ``test_mode`` opens every
gate, so in scan shift and capture the macros are clocked in every cycle,
as in release 1.0. The hash's banks are not gated, since its sustained run
accesses every bank nearly every cycle.

The macros' timing views charge 1.345 pJ at each edge of a clock pin,
3.79 mW for a pin that is clocked in every cycle. On the workload a bank is
accessed in 77% to 80% of the cycles, a register file is read in 71%, and
the first two files of a pipeline are written in 1.4% of the cycles and the
third in 66%, so the gates take about 30 mW from each cluster
(``runs/power-baseline.rst``).

Before the tree is built, the flow takes each macro gate's clock pin off
its net. After the tree, the gate is connected to the input of the leaf
buffer that clocks the nearest register, placed 1.5 um beside the macro's
clock pin and sized to ICGx4, which drives the 25 fF macro pin with 78 ps
of slew at SS (an ICGx1 would give about 380 ps). The gate's delay is about
twice a leaf buffer's, so the flow then moves each gate up the tree, one
buffer at a time, while its macro is clocked more than 10 ps after its
nearest register. A macro clocked late needs hold buffers on all of its
inputs, and it raises the latency that the cluster's timing view gives the
top, whose tree balances the partitions' clock pins against that latency.

The gate latches its enable while its clock is low. Its clock arrives one
leaf-buffer delay ahead of the registers' clock, and at SS the enable must
settle about 71 ps (the gate's setup) before that edge, so a register-
launched enable has roughly 430 ps for its logic and wire, about 100 ps less
than the same signal had at the macro's enable pin. The enables are two to
three gates after registers, and in the routed cluster the worst of them
meets setup at SS with 112.9 ps to spare and hold at FF with 102.9 ps
(``scripts/macro_gate_timing.tcl``). Note that the placement-stage timing
sees ideal clocks and the gates at their placed positions, so it gives the
enables more slack than they have. The post-tree repair and the routed
layout see the real figures.

The macro gates are the second exception to the rule that a gate is open
while its domain is in reset. The macros keep no reset state, and a closed
gate leaves a macro as unchanged as a low enable did.

A partition's abstract keeps the real shapes within 1 um of its edge. The
partition's own wire that continues an edge pin is part of the pin, and
its via cuts within 1 um of the edge are in the abstract too (those on a
pin's metal in the pin), so that the top's router keeps end-of-line and
cut spacing to them (``scripts/abstract_pins.py``).

Power and IR drop
~~~~~~~~~~~~~~~~~

The partitions carry their grid on M1 to M6 and the top carries its own up
to M9. The straps are drawn by ``flow/pdn_partition.tcl`` and
``flow/pdn_top.tcl``:

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - levels
   * - M1, M2
     - 0.018
     - cell rails
     - all
   * - M5
     - 0.12
     - 2.7
     - all
   * - M5 over a 256x128 SRAM
     - 0.12
     - 5.4
     - all
   * - M5 over a 32x46 register file
     - 0.12
     - 1.2
     - cluster
   * - M6
     - 0.288
     - 2.7
     - all; the partitions' supply pins
   * - M7
     - 0.544
     - 10.8
     - top
   * - M8, M9
     - 2.0
     - 6.0
     - top

Most of a cell's drop lies in the 18 nm rails, so the M5 and M6 pairs
repeat every 2.7 um, twice as often as the platform's block grid would
need for wiring alone. The M5 offset places a pair just inside the rows
that start beside the hash's west banks, where the clock leaf buffers and
the hold buffers of the SRAM inputs crowd the row ends. The SRAM grids keep
a halo of 0.5 um, inside the 1 um row halo, so that the core straps still
reach the first rail beside each macro.

A register file draws about 8 mW, nearly all of it at its two clock pins,
on 6 x 17 um. Five strap pairs cross each one, with a VDD strap over the
middle of its supply bars, because the drop analysis feeds each bar's
current in at its middle. With a single pair the register files dropped
55 mV.

The top's M7 pairs take about 15% of the M7 tracks over the partitions.
They cross every M6 pin of a partition once every 10.8 um and join it
there. In its own run a partition is fed over its M6 pins. M8 and M9 carry
no signals, so their straps are 2.0 um wide, the widest that the rules
allow.

The supply enters the top at bumps with 16 um pads, 50 um apart on each
rail. The VDD bumps start midway between the first two VDD straps of M9,
and the VSS bumps lie 24 um (four strap pitches) away in x and y, so the
two rails are staggered. A pad covers two or three M9 straps of its own
rail, and sign-off gets each bump as five points 4 um apart along each of
them. Pads stay 8 um inside the die. On the 594 x 423.36 um die this gives
108 VDD and 96 VSS bumps.
``scripts/power_sources.py`` derives the points from the straps of the
top's floorplan and writes them into ``signoff/rce_top.toml``. You must run
it again whenever the outline or the top's grid changes, and it stops if
the floorplan's outline differs from the flow's ``DIE_AREA`` or a pad covers
no strap of its rail.

The static drop may be 3% of the supply on each rail. A cell inside a
partition sees the drop of the top's grid down to the partition's M6 pins
plus the drop of the partition's own grid below them, so the limit is
shared as 2.25% at the top and 0.75% inside each partition. At the typical
supply of 0.7 V that is 15.75 mV and 5.25 mV. The top gets the larger share
because its current comes through the bumps and the long M7 to M9 path,
while a partition is fed at every M6 pin. The top's own cells in the strips
and channels are judged against the top's 2.25%.

Drop is judged at the typical corner from the top's workload run. The
frame starts about 470 ns into the run, after the case is loaded, and the
window starts at 1,000 ns and runs to the end of the run, so that it stays
inside the frame when the frame moves a little. A cluster's power is that of ``u_cluster0`` in this run. The
hash is judged from its own testbench, in the sustained run where every
port probes once a cycle, the highest rate that the hash accepts, from
200 ns on, after the bucket clear. SRAMs count 2.5 mW for each 256x128 and
0.6 mW for each 32x46 in addition to their Liberty power, which is 23.6 mW
more in a cluster, 20 mW more in the hash and 114.4 mW more in all. At the
top each partition counts as macro power taken from its own run. Power and
drop figures are estimates, because the SRAM views are abstract.

Scan
~~~~

Every flop is on a scan chain of its own clock domain, stitched by
location, and no chain ends on a synchronizer's first stage. A chain holds
at most 1,000 flops. The chain map is on the interface page, and the chain
lengths come from the scan stitching after the first placement.

Pipelines per cluster
---------------------

PIPES stays 2. With the first synthesis counts the design has
4 x 59,152 + 17,261 + 38,605 = 292,474 cells and 64 SRAMs, which is the
nearest to the requirements' 330,000 cells and 64 SRAMs. With PIPES = 1
it would have about 180,000 cells and 36 SRAMs. No level exceeds 110,000
synthesized cells at either value.

RTL freeze
----------

The RTL is frozen at commit ``0543a77``, the last commit that changed
``rtl/``. Every level was routed and taken through a whole sign-off run
from it, with the outlines given under the floorplan (cluster
207.954 x 165.24 um, hash 66.312 x 342.36 um, top 594.0 x 423.36 um, die
equal to core). After the freeze an RTL change needs a reason from a
report, a review or a failing test, and its commit message names it.

Verification
------------

The reference model (``model/rce_ref.py``) is bit-exact with the RTL for
ray generation, marching, results, the hash index and the bucket rules,
with the late change as an option. ``model/make_cases.py`` writes the test
cases into ``tests/cases``, and ``model/test_ref.py`` checks the model
itself.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the protocols at the smallest sizes at which
requests collide, and ``make model`` runs them: ``model/probe_fill.m`` the
messages between pipeline, hash and fetch unit with ray replay, the insert
read-modify-write and the frame flush, and ``model/tag_table.m`` the tag
table with allocation, pinning, reservation, fill and eviction.
``model/README.rst`` gives their sizes, checks and results. Each has
switches that turn a fix off, and each of these bad inputs fails.

The models required these rules, all of which the RTL keeps:

* While a ray holds, the miss unit takes only that ray's misses. When it
  took the miss of any ray, fills for three rays reserved all four slots
  and the miss unit found no victim.
* The end of a holding releases every waiting ray, and the reservations
  clear with it. Without the release a waiting ray lost its miss, and
  kept reservations deadlocked the table.
* The victim search skips a slot that the lookup of the same cycle pins.
* Every pipeline empties its tag table at each frame start.
* An insert waits for the write of an earlier insert to the same bucket.
* Probe responses of one cluster keep the order of the probes.

The tag-table model checks the built holder rule, with the miss unit busy
until the fill is written and a lookup of one cycle. The bypass that sends
a ray whose lookup meets a completion straight back to ready is kept in
the RTL, but the model no longer needs it: under the built rule the
holder's next lookup releases such a ray.

The models check safety and deadlock, and that the last frame can end from
every reachable state. They do not check fair-path liveness, so a livelock
that only unlucky fill timing sustains goes unseen. The message model with
three inserts, in which a full bucket drops one, passes its safety checks
but its liveness proof does not end within five minutes, so that run is
left out of ``make model`` and the drop is covered by the hash bench alone.

Testbenches
~~~~~~~~~~~

The hash has its own bench (``tb/rce_hash_tb.sv``). The top bench
(``tb/rce_top_tb.sv``) is written from this specification and the
interface page by an engineer other than the RTL's author. It checks every
AXI write against the model, the two-cycle pass-through in every run, and
each reset. The runs are listed in ``designs/rce_hash.json`` and
``designs/rce_top.json``, and ``designs/rce_cluster.json`` runs the top
bench on the cluster (``workload``, ``cases`` with ``block_faces`` and
``random_scene``, and ``reset_core``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - what it checks
   * - hash ``clear``
     - every bucket empty after power-up and after resets of one and two
       edges
   * - hash ``latency``
     - 5-cycle port-to-port latency without contention, miss then hit
   * - hash ``sustained``
     - one probe a cycle on every port, banks kept apart
   * - hash ``conflicts``
     - one key from all four ports shares one bucket read
   * - hash ``inserts``
     - filling a bucket, overflow, pointer replacement, back-to-back inserts
       to one bucket, probes every cycle while a bucket is rewritten
   * - hash ``random`` (two seeds)
     - probes and inserts over a few hot buckets
   * - hash ``reset``
     - resets in mid-traffic and an insert in the first cycle after
   * - hash ``z_keys``
     - three keys that differ only in z and share a bucket, chosen with the
       most distinct z[10:0] that the index allows, so the third is dropped,
       then a column of 256 keys along z in an empty table
   * - top ``workload``
     - a sustained frame, the figure ``steps_per_kcycle`` and the activity
       for power
   * - top ``cases``
     - the model's cases ``plane``, ``oblique_thin_wall``,
       ``entry_surface``, ``block_faces``, ``frames``, ``hash_buckets``,
       ``random_scene``, ``volume_edge``, ``wide_angle``, ``result_order``
       (each cluster's writes alternate between its two tiles) and
       ``norm_sweep`` (every segment of the 1/\|d\| table). With
       ``+reinsert=1`` every entry is inserted again during each frame, and
       each pass moves the keys between their blocks and copies of them at
       pointers that the case leaves unused, so that probes see their
       pointer change while no result does.
   * - top ``axi``
     - back-pressure, long read latency, interleaved beats and error
       responses
   * - top ``reset_core``
     - core reset alone in mid-frame with reads outstanding and WREADY held
       low, inserts again after the clear
   * - top ``reset_fabric``
     - fabric reset alone in mid-frame, the third address phase after
       release
   * - top ``reset_both``
     - both resets in mid-frame from a random start, without a drain
   * - top ``reset_sweep``
     - a reset of each domain in each core cycle of a configuration and a
       status transfer
   * - top ``reset_start``
     - a start in each fabric cycle around the end of a core reset alone of
       3 and 27 core cycles, at two phases, each followed on the bus by
       writes of FRAME_BASE and FRAME_SIZE: a taken start runs its frame at
       the address and size it carried, a lost one makes no AXI traffic,
       and each outcome agrees with the window of the interface
   * - top ``rate``
     - the cases ``wall_depth_1`` to ``wall_depth_16`` (a wall 1 to 16
       voxels ahead, rays of 2 to 17 one-voxel steps), each frame twice,
       and every pipeline's figure; with ``+rate_from_steps=12``
       (``make rate-short-rays``, not in the sign-off run list) rays of 12
       steps or more must meet 600
   * - top ``fill_sweep``
     - the first frame of ``lookup_race`` at read latencies of 4 to 15
       cycles, then a core reset alone with its pin first sampled low 2 to
       5 edges before a read address and a write address of that frame,
       and once with a read address waiting and another in the skid entry,
       with ARREADY held low and no address new from edge 4 on

The project's own checks (``tests/README.rst``) are a four-state
simulation of each level in which no control output is unknown after reset
(``make reset-x``), a scan shift simulation through every chain
(``make scan-shift``), the SLVT share (``make slvt``), flat timing
across the levels (``make flat``) and the partition link check, which runs
the top bench with checks on the ports between the partitions: the drain
edges of rays and credits, that a probe sees every insert taken 40 edges
before it, and that the probes of a frame see every insert taken before
its start was written. The insert bound bench drives the worst case of
the 40 edges on the top's RTL.

The workload run prints ``FIGURE steps_per_kcycle N``. N is the lowest over
the eight pipelines of PERF_STEPS x 1000 / PERF_CYCLES, counted in window
cycles only: cycles in which the pipeline holds at least one ray and none
of its rays waits for a block. In such a cycle every block that the
pipeline samples or steps through is in its tag table, cached or known to
be unallocated, so misses do not count against the figure. The target is
N >= 600. With every block cached it holds for rays of 12 steps or more.
Shorter rays end faster than the output writer and the refinement divider
pass them and fall below it, a miss that ``signoff/pending`` lists with
its figures. The ``rate`` run measures it on the cases ``wall_depth_1`` to
``wall_depth_16``, whose rays take 2 to 17 steps.

Late change
-----------

After sign-off the index takes the low 11 bits of z, bit-reversed, by XOR
(``h[10:0] ^ reverse(z[10:0])``), in the reference model as well. The index
before and after the change is given in ``doc/interface.rst``, section
"Insert port". The change stays inside ``rce_hash_index``. The reversed
bits are XORed onto the z product, and that term meets
``x_product ^ y_product`` in the same XOR as before, so the index keeps its
logic depth. Ports, the probe schedule and its latency, credits, the bucket
rules, the clusters and the top stay as they are.

Index bit i takes z[10 - i], so the bank (index bits 2:0) takes z[10:8].
A key whose z[10:8] is zero (z from 0 to 255, modulo 2048) keeps its bank
and moves to another row, unless z[10:0] is zero, which keeps its
bucket. Any other key changes bank as well, among them
every z from -1 to -1792 (z = -1 moves from bank 1, row 9 to bank 6, row
246). Keys that differ only in z can now share a bucket. Over 2048
consecutive z values with x and y fixed, the new index uses only 1,050 of
the 2,048 buckets, with up to six keys in one, where the old index used
every bucket once. A camera that looks along z therefore sees more dropped
inserts. The requirements fix the mapping, so the design does not change
for it, and the drops are counted as before (``insert_overflow``,
INSERT_DROPS).

Netlist change
~~~~~~~~~~~~~~

The change is made as an ECO on the signed-off hash database. Synthesis
merges the index into the units around it, so ``flow/spares.tcl`` finds
each of the five copies (four probe queues and the insert unit) as the
logic between its key registers and the registers that take the index,
and places 16 XOR2, 4 NAND2, 4 inverters and 2 flops at its centre, 130
spare cells in all, with their inputs tied. The ECO needs 11 XOR2 a copy,
55 in all. Outline, pins, macros, the clusters and the top stay unchanged,
and new or changed cells must stay under 3% of the hash's instances, 511
of the 17,049 synthesized cells of the signed-off hash. The ECO has its own
sign-off configuration with the same limits, and flat timing is run again.

The index paths are the tightest of the hash. In the signed-off run
(signoff-rce_hash-1c45074) they have this setup slack at SS:

.. list-table::
   :header-rows: 1

   * - copy
     - worst index bit
     - slack (ps)
   * - insert unit
     - 10
     - +29.6
   * - probe queue 0
     - 9
     - +34.5
   * - probe queue 1
     - 10
     - +31.9
   * - probe queue 2
     - 9
     - +48.6
   * - probe queue 3
     - 9
     - +45.8

The worst path ends in three XOR2 cells of 37 to 56 ps each. One more XOR2
after the last of them, with the wire to a spare cell, would leave bit 10
of the insert unit about 10 to 30 ps short, and the probe loop has no
spare cycle. Each reversed bit must therefore be XORed onto an early
operand of its index cone, never behind the last XOR. Bits 10 and 9, the
worst, take z[0] and z[1], which come straight from the key registers.

Patched sources
~~~~~~~~~~~~~~~

The signed-off design is never edited for the change, so ``make`` still
rebuilds its database. Every source change of the ECO is a patch in
``eco/``, which ``make eco-src`` applies to a copy in ``build/eco/src``
(``rtl/``, ``model/``, ``tb/`` and ``designs/``, with ``eco/cases`` in
place of ``tests/cases``). A patch that no longer applies exactly stops
the copy.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - change
   * - ``eco/rtl.patch``
     - ``rtl/rce_hash_index.sv`` alone
   * - ``eco/model.patch``
     - The model and the case generator take the new index by default
       (``--frozen`` gives the old one), the model tests follow, and the
       generator gains the case ``z_column``.
   * - ``eco/bench.patch``
     - The hash bench's index and key builder, and the top bench run of
       ``z_column``.
   * - ``eco/cases/``
     - The cases that the patched generator writes (``make eco-cases``).

You can run the checks of the patched design with these targets:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it does
   * - ``make eco-cases-check``
     - regenerates the cases and compares them with ``eco/cases``
   * - ``make eco-model-test``
     - the model tests on the patched model and cases
   * - ``make eco-bench-hash``, ``make eco-bench-top``
     - the hash and top benches on the patched copy
   * - ``make equiv-hash-eco``
     - proves the ECO netlist equal to the patched RTL

Every regenerated case except ``z_column`` has the same contents as
before. The only cases that drop inserts (``block_faces``,
``corner_pressure`` and ``hash_buckets``) drop them against keys of equal
z, which the change does not separate. The runs that tell the two indexes
apart are therefore the hash run ``z_keys`` and the top case ``z_column``,
in which two keys that differ from a wall block only in z (-345 and 506
against 6, in column (-1, 0)) fill its bucket, the wall block is dropped,
and 30 rays pass through it. ``designs/rce_hash_eco.json`` describes the
patched hash for sign-off.
