Nantokite-RCE interfaces
========================

The raycaster reads TSDF blocks from DRAM over one AXI4 read master, writes
one 64-bit result per pixel over one AXI4 write master, takes hash inserts
from the fusion engine and passes the keyframe stream through. Software
controls it over AHB-Lite on the fabric clock. Inside, four ``rce_cluster``
partitions and one ``rce_hash`` partition talk to the top over registered
ports with credit flow control. This page gives what you see at every port
of ``rce_top``, ``rce_cluster`` and ``rce_hash`` and at every register. The
widths come from ``rce_pkg``, the number formats and the arithmetic from the
specification (``doc/plan.rst``).

All ports except the AHB-Lite slave, ``irq`` and ``fabric_rst_n`` are
sampled and driven on the rising edge of ``core_clk``. A transfer on a
valid/ready pair takes place on an edge where both are high. A credit is a
one-cycle pulse that allows the receiver of the credit to send one transfer.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock, 709 ps in function, 10 ns in scan shift.
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to both clocks. Synchronized
       inside. The sequence and minimum length are in the specification,
       section "Resets".
   * - ``fabric_clk``
     - in
     - 1
     - Fabric clock, 2.5 ns in function, 10 ns in scan shift,
       asynchronous to ``core_clk``.
   * - ``fabric_rst_n``
     - in
     - 1
     - Fabric reset, active low, asynchronous. Synchronized inside.
   * - ``test_mode``
     - in
     - 1
     - High in scan shift and capture. Holds every clock gate open and
       makes each reset synchronizer pass its pin straight through. The
       core reset still runs through the reset controller's drain and hold
       (specification, section "Resets"). Low in function.
   * - ``scan_en``
     - in
     - 1
     - Shift enable of every chain. Both reset pins must be held high
       while it is high, because the reset synchronizers pass them
       straight through in test mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 104
     - Scan chains, see `Scan chains`_.

Block fetch (AXI4 read master)
------------------------------

The fetch unit reads one 1 KiB block for each fetch request of a pipeline.
Every burst has the same shape, so only the address and ID change.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - value or meaning
   * - ``fetch_axi_arvalid``, ``fetch_axi_arready``
     - out, in
     - 1
     - Address handshake. ``arvalid`` stays high with its address until
       ``arready``.
   * - ``fetch_axi_arid``
     - out
     - 4
     - Burst ID. Every outstanding burst has an ID of its own, so at most
       16 bursts are outstanding.
   * - ``fetch_axi_araddr``
     - out
     - 32
     - VOLUME_BASE + pointer x 1024, modulo 2^32. The address is 1 KiB
       aligned, so no burst crosses a 4 KiB boundary.
   * - ``fetch_axi_arlen``
     - out
     - 8
     - 31 (32 beats).
   * - ``fetch_axi_arsize``
     - out
     - 3
     - 3'b101 (32 bytes a beat).
   * - ``fetch_axi_arburst``
     - out
     - 2
     - 2'b01 (INCR).
   * - ``fetch_axi_rvalid``, ``fetch_axi_rready``
     - in, out
     - 1
     - Read data handshake. ``rready`` is high at all times outside the
       internal core reset, because every beat goes straight on to the fill
       bus.
   * - ``fetch_axi_rid``
     - in
     - 4
     - Routes the beat to the pipeline and slot that asked for the block.
       Beats of different IDs may interleave in any order.
   * - ``fetch_axi_rdata``
     - in
     - 256
     - Beat k of a burst holds the voxel rows given in the specification,
       section "Block cache".
   * - ``fetch_axi_rresp``
     - in
     - 2
     - SLVERR or DECERR sets STATUS.fetch_error. The beat's data is used as
       received.
   * - ``fetch_axi_rlast``
     - in
     - 1
     - Ends the burst and frees its ARID. The fill beat number is counted
       for each ID.

A fetch request of a pipeline becomes one burst. The order of bursts from
different pipelines and clusters is free. Beats of one ID must arrive in
order, as AXI4 requires.

Result writes (AXI4 write master)
---------------------------------

The writer sends each 64-bit result in a burst of its own. Results leave in
the order the rays end, which is not pixel order. The result for pixel
(x, y) goes to

   A = FRAME_BASE + (y x width + x) x 8, modulo 2^32,

where width is FRAME_SIZE.width.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - value or meaning
   * - ``out_axi_awvalid``, ``out_axi_awready``
     - out, in
     - 1
     - Address handshake.
   * - ``out_axi_awid``
     - out
     - 4
     - 0 for every burst.
   * - ``out_axi_awaddr``
     - out
     - 32
     - A, which is 8-byte aligned.
   * - ``out_axi_awlen``
     - out
     - 8
     - 0 (one beat).
   * - ``out_axi_awsize``
     - out
     - 3
     - 3'b011 (8 bytes, a narrow transfer on the 128-bit bus).
   * - ``out_axi_awburst``
     - out
     - 2
     - 2'b01 (INCR).
   * - ``out_axi_wvalid``, ``out_axi_wready``
     - out, in
     - 1
     - Data handshake. The beat is raised in the same cycle as its
       address, and each is held until its own ready.
   * - ``out_axi_wdata``
     - out
     - 128
     - The result in bits 63:0 when A[3] is 0, in bits 127:64 when A[3] is
       1. The other half is zero.
   * - ``out_axi_wstrb``
     - out
     - 16
     - 16'h00FF when A[3] is 0, 16'hFF00 when A[3] is 1.
   * - ``out_axi_wlast``
     - out
     - 1
     - 1 on every beat.
   * - ``out_axi_bvalid``, ``out_axi_bready``
     - in, out
     - 1
     - Response handshake. ``bready`` is high at all times outside the
       internal core reset.
   * - ``out_axi_bid``
     - in
     - 4
     - Ignored.
   * - ``out_axi_bresp``
     - in
     - 2
     - SLVERR or DECERR sets STATUS.write_error. The frame goes on.

At most 16 writes are outstanding. The frame is done when width x height
write responses have arrived. The result word is given in the
specification, section "Results".

Insert port
-----------

The fusion engine inserts block keys and pointers into the hash through the
top. The top takes each insert into a two-entry queue beside the pins,
whose head is offered to ``rce_hash``. The queue keeps the order of the
inserts and drops none.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - port
     - dir
     - width
     - meaning
   * - ``insert_valid``
     - in
     - 1
     - An insert is offered. ``insert_valid`` may fall, and
       ``insert_data`` change, while ``insert_ready`` is low. Only an edge
       on which both are high takes an insert.
   * - ``insert_ready``
     - out
     - 1
     - The top takes an insert on this edge if ``insert_valid`` is high.
       A register. Sampled low from edge 4 of a core reset alone (edge 1
       samples ``core_rst_n`` low) through the internal reset of the core
       and the bucket clear that follows, in the
       cycle after each cycle in which the hash's own ready is low, and
       while the top's queue has no room for one more. An insert taken on
       edge 3 is lost with the bucket clear.
   * - ``insert_data``
     - in
     - 64
     - [13:0] x, [27:14] y, [41:28] z (signed block coordinates),
       [61:42] pointer, [63:62] must be zero and are ignored.

An insert whose key is already in its bucket replaces that entry's pointer.
Otherwise it takes the first free entry, entry 0 before entry 1. An insert
into a full bucket is dropped and ``insert_overflow`` pulses once inside
the hash, which increments INSERT_DROPS and sets STATUS.insert_overflow.
Inserts are applied in the order they are taken. There is no delete: a core
reset clears every bucket, so the fusion engine must insert every block
again after one.

Which keys share a bucket is seen at the ports through dropped inserts and
shared bucket reads. Two keys share a bucket when their indexes are equal.
With each coordinate sign-extended to 32 bits and the products taken
modulo 2^32, the index is

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - design
     - index
   * - signed off
     - ``h[10:0]``, where ``h = (x * 73856093) ^ (y * 19349669) ^ (z * 83492791)``
   * - after the late change
     - ``h[10:0] ^ reverse(z[10:0])``, where ``reverse`` moves bit i to bit
       10 - i (z[0] to bit 10, z[10] to bit 0)

Bits 2:0 of the index select the bank and bits 10:3 the row. Only the low
11 bits of each coordinate reach the index, so keys whose coordinates are
equal modulo 2048 share a bucket in both designs. Keys with equal z share
a bucket after the late change exactly when they did before. Keys that
differ only in z share a bucket before the late change only when their z
values are 2048 apart. After it, other z values meet as well, and because
x and y enter by XOR, the same z values meet for every x and y. For
example the keys (0, 0, -120), (0, 0, -8) and (0, 0, 33) take the banks and
rows (0, 71), (0, 73) and (7, 210) before the change and all take bank 7,
row 86 (index 0x2B7) after it, so the third of them to be inserted is
dropped.

The edges of an insert inside the hash are given in the specification,
section "Inserts". The hash's port register takes an insert one edge after
the top at the earliest. At the ports, a probe loaded into the hash's
input register on edge m sees an insert taken at the top on edge n as
follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - probe loaded on
     - bucket seen
   * - m <= n + 3
     - the old bucket, when neither waits for its bank
   * - n + 4 <= m
     - the new bucket, when the insert waits neither in the top's queue
       nor for its bank
   * - n + 40 <= m
     - the new bucket in every case

Between these bounds the outcome depends on bank contention and is free.
The last bound covers the worst case, in which five inserts are ahead of
this one: one in the staged register, three in the insert buffer and one
at the head of the top's queue, while this one waits in the queue's second
entry. The hash's ready and the top's ready are both registered, so the
oldest of the five is granted on edge n + 5 at the latest. Each insert then
loses four grants to the four clusters' queue heads and waits one edge for
the previous insert's read and one for its write, so the other four and
then this one are each granted 7 edges after the one before, this one on
edge n + 40. A probe loaded on that edge is granted after the write and
sees the new bucket.

A frame sees every insert taken before its start was written. The frame's
first probe is loaded into the hash's input register 36 core edges after
the last core edge at or before the fabric edge that completes the start
write, at the earliest, which is less than the bound above. The statement
holds because a start is accepted only when the core is idle, so no probe
reaches the hash between the end of one frame and the first probe of the
next, and an insert taken before the start loses no grant. Each insert
ahead of it then takes at most 3 edges, so it is granted by edge n + 20,
16 edges before the first probe. An insert
taken during a frame may or may not be seen by the rest of that frame
(the order is free), and is seen by every later frame.

Keyframe pass-through
---------------------

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - port
     - dir
     - width
     - meaning
   * - ``keyframe_in_valid``, ``keyframe_in_data``
     - in
     - 1, 288
     - Stream from the tracking front end, no ready.
   * - ``keyframe_out_valid``, ``keyframe_out_data``
     - out
     - 1, 288
     - The inputs of exactly two ``core_clk`` edges earlier.

The two stages have no reset and no enable, so the stream passes through
every reset of either domain unchanged. After power-up the outputs are
unknown until two ``core_clk`` edges have sampled known inputs.

Register interface (AHB-Lite)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address. All 12 bits are decoded, bits 1:0 are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - NONSEQ and SEQ start a transfer, IDLE and BUSY do not.
   * - ``ahb_hwrite``
     - in
     - 1
     - Write when high.
   * - ``ahb_hsize``
     - in
     - 3
     - Ignored. Every access is a 32-bit word access.
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - The previous transfer on the bus has completed.
   * - ``ahb_hreadyout``
     - out
     - 1
     - Low for exactly one cycle in the data phase of every read, in
       which the read data is gathered into registers. Low in the data
       phase of a write to CTRL or to a configuration register while a
       configuration transfer to the core is in flight. A transfer starts
       with a start or when a core reset ends, and such a write waits
       until the transfer ends, at most 4 wait states. High otherwise, so
       other writes have no wait state.
   * - ``ahb_hresp``
     - out
     - 1
     - Always OKAY (0), also for an unmapped offset.
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data, in the last cycle of the data phase, when
       ``ahb_hreadyout`` is high. Zero in every other cycle and for an
       unmapped offset.
   * - ``irq``
     - out
     - 1
     - Level interrupt, a register output on ``fabric_clk``:
       CTRL.irq_enable and STATUS.frame_done.

The register map follows. The reset column gives the value after
power-up, when both resets are asserted. A write to a read-only register
or bit, or to an unmapped offset, is ignored. Offsets not listed read as
zero. Signed fields read back sign-extended to 32 bits, other fields with
zeros above them.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 8 12 44

   * - offset
     - register
     - bits
     - access
     - reset
     - meaning
   * - 0x00
     - CTRL
     - [0] start
     - W1S
     - 0
     - Write 1 to start a frame. Reads as 0.
   * -
     -
     - [1] irq_enable
     - RW
     - 0
     - Enables ``irq``.
   * - 0x04
     - STATUS
     - [0] busy
     - RO
     - 0
     - Set by an accepted start, cleared when the frame is done.
   * -
     -
     - [1] frame_done
     - W1C
     - 0
     - Set when a frame is done.
   * -
     -
     - [2] fetch_error
     - W1C
     - 0
     - Set by an error RRESP.
   * -
     -
     - [3] write_error
     - W1C
     - 0
     - Set by an error BRESP.
   * -
     -
     - [4] insert_overflow
     - W1C
     - 0
     - Set when an insert was dropped.
   * - 0x08
     - FRAME_SIZE
     - [10:0] width, [26:16] height
     - RW
     - 0
     - Pixels. Only bits 10:3 and 26:19 are stored, so bits 2:0 and
       18:16 read as zero and both sizes are multiples of 8, at most
       2040.
   * - 0x0C
     - VOLUME_BASE
     - [31:10]
     - RW
     - 0
     - Byte address of block pointer 0. Bits 9:0 read as zero.
   * - 0x10
     - FRAME_BASE
     - [31:3]
     - RW
     - 0
     - Byte address of pixel (0, 0). Bits 2:0 read as zero.
   * - 0x14
     - CX
     - [15:0]
     - RW
     - 0
     - Principal point x, unsigned Q12.4 pixels.
   * - 0x18
     - CY
     - [15:0]
     - RW
     - 0
     - Principal point y, unsigned Q12.4 pixels.
   * - 0x1C
     - INV_FX
     - [23:0]
     - RW
     - 0
     - 1/fx, unsigned Q0.24.
   * - 0x20
     - INV_FY
     - [23:0]
     - RW
     - 0
     - 1/fy, unsigned Q0.24.
   * - 0x24 + 4i
     - ROT0 to ROT8
     - [15:0]
     - RW
     - 0
     - Rotation element i, row major (ROT0 r00, ROT1 r01, ROT3 r10),
       signed Q2.14. Any value is taken. If R is not a rotation, inv_norm
       still follows from a and b alone.
   * - 0x48
     - ORIGIN_X
     - [25:0]
     - RW
     - 0
     - Camera origin x, signed Q17.8 voxels.
   * - 0x4C
     - ORIGIN_Y
     - [25:0]
     - RW
     - 0
     - Camera origin y, signed Q17.8 voxels.
   * - 0x50
     - ORIGIN_Z
     - [25:0]
     - RW
     - 0
     - Camera origin z, signed Q17.8 voxels.
   * - 0x54
     - T_NEAR
     - [19:0]
     - RW
     - 0
     - Start depth of every ray, unsigned Q12.8 voxels.
   * - 0x58
     - T_FAR
     - [19:0]
     - RW
     - 0
     - Depth past which a ray ends, unsigned Q12.8 voxels.
   * - 0x5C
     - TRUNC_STEP
     - [11:0]
     - RW
     - 0
     - Truncation step, unsigned Q4.8 voxels of space.
   * - 0x60
     - TRUNC_VALUE
     - [15:0]
     - RW
     - 0
     - Value of a voxel in an unallocated block, signed.
   * - 0x64
     - FRAMES_DONE
     - [31:0]
     - RO
     - 0
     - Frames done since the core reset, wraps.
   * - 0x68
     - PIXELS_DONE
     - [21:0]
     - RO
     - 0
     - Write responses received since the last start.
   * - 0x6C
     - ID
     - [31:0]
     - RO
     - 0x52434501
     - Constant.
   * - 0x70
     - INSERT_DROPS
     - [31:0]
     - RO
     - 0
     - Dropped inserts since the core reset, wraps.
   * - 0x80 + 8i
     - PERF_STEPS i
     - [31:0]
     - RO
     - 0
     - Steps of pipeline i (cluster x 2 + pipeline) in window cycles,
       since the last start, wraps.
   * - 0x84 + 8i
     - PERF_CYCLES i
     - [31:0]
     - RO
     - 0
     - Window cycles of pipeline i since the last start, wraps.

The throughput figure of pipeline i is PERF_STEPS i x 1000 / PERF_CYCLES i.
A W1C write on the fabric edge that loads a snapshot setting the bit
leaves it set.

Configuration registers (FRAME_SIZE to TRUNC_VALUE) read back the last
written value at once. Every start carries the whole configuration to the
core, so a start uses every configuration write that completed on the bus
before it, and a write during a frame changes nothing in that frame. The
configuration registers clear only when both resets are asserted, so they
keep their values through a reset of either domain alone. After a core
reset alone the whole configuration is sent to the core again without a
start.

A start is accepted when STATUS.busy is clear. Otherwise the start is
ignored. The write still sets irq_enable. A start with width or height
zero completes at once:
frame_done is set and FRAMES_DONE counts it, with no AXI traffic. A start
written while the core is in reset is lost, with no AXI traffic, and
frame_done is not set. Count as edge q the core edge on which the AXI READY
outputs rise at the end of the internal reset. A start is taken when the
data phase of its write ends more than two fabric cycles after core edge
q - 2 (3.58 ns after edge q), and lost when it ends earlier. A
synchronizer that resolves late adds one fabric cycle. STATUS.busy reads
0 for a lost start, except for one whose write's data phase ends at most
two fabric cycles after core edge r - 2, where r is the core edge on
which the AXI READY outputs fall at the start of the internal reset, for
which it reads 1 until the core's first status transfer after the reset.

STATUS.busy, STATUS.frame_done and the read-only counters are copies of
core state that cross to the fabric clock in snapshots. A change in the
core shows over AHB-Lite at most 8 fabric cycles (20 ns) later: a snapshot
leaves at most 3 fabric and 4 core cycles after the one before, and
reaches the registers 3 fabric cycles after it leaves. For frame_done,
busy and FRAMES_DONE the change is on the fourth core edge after the edge
that takes the frame's last write response, and PIXELS_DONE counts that
response on the first. For insert_overflow and INSERT_DROPS it is the
ninth core edge after the edge on which the top takes the dropped insert,
when that insert waits for no grant. A synchronizer that
resolves late adds one cycle of its clock. STATUS.frame_done is set and
STATUS.busy cleared by the same snapshot, so busy never reads clear before
frame_done is set for that frame. A core reset aborts the frame: after the
core's first snapshot that follows the reset, STATUS.busy reads 0,
frame_done is not set and the counters read zero. The copies keep their
values through a fabric reset alone, while CTRL.irq_enable and the sticky
STATUS bits clear. Snapshots that arrive while the fabric reset is
asserted are not loaded, so an event in them (a frame done, an error, a
dropped insert) sets no sticky bit.

Scan chains
-----------

Every chain lies in one partition and one clock domain, holds at most
1,000 flops and has no synchronizer's first stage at its end. The top
connects the partitions' chains straight to its pins.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - clock
   * - 19:0
     - ``u_cluster0``, its chains 19:0
     - ``core_clk``
   * - 39:20
     - ``u_cluster1``
     - ``core_clk``
   * - 59:40
     - ``u_cluster2``
     - ``core_clk``
   * - 79:60
     - ``u_cluster3``
     - ``core_clk``
   * - 87:80
     - ``u_hash``, its chains 7:0
     - ``core_clk``
   * - 101:88
     - top, core domain
     - ``core_clk``
   * - 103:102
     - top, fabric domain
     - ``fabric_clk``

Cluster ports
-------------

Every port of ``rce_cluster`` is on ``core_clk``, and every input and
output is registered inside the partition. ``p`` is the pipeline index,
0 or 1 with PIPES = 2.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock.
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered once at the input. Its
       minimum length is in the specification, section "Minimum lengths".
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - Scan chains.
   * - ``cfg_flush``
     - in
     - 1
     - One-cycle pulse at each frame start, before the first ray. Every
       pipeline invalidates its cached and unallocated tag entries.
   * - ``cfg_origin_x``, ``_y``, ``_z``
     - in
     - 26
     - Camera origin, signed Q17.8 voxels.
   * - ``cfg_t_near``, ``cfg_t_far``
     - in
     - 20
     - Unsigned Q12.8 voxels.
   * - ``cfg_trunc_step``
     - in
     - 12
     - Unsigned Q4.8 voxels.
   * - ``cfg_trunc_value``
     - in
     - 16
     - Signed voxel value.
   * - ``ray_valid``
     - in
     - 1
     - A ray for pipeline ``ray_pipe``. At most one a cycle, and only
       against a ray credit of that pipeline.
   * - ``ray_pipe``
     - in
     - 1
     - Target pipeline.
   * - ``ray_pixel_x``, ``ray_pixel_y``
     - in
     - 11
     - Pixel of the ray.
   * - ``ray_dir_x``, ``_y``, ``_z``
     - in
     - 16
     - Direction d, signed Q2.14.
   * - ``ray_inv_norm``
     - in
     - 16
     - 1/\|d\|, unsigned Q1.15.
   * - ``ray_credit``
     - out
     - PIPES
     - Bit p pulses when pipeline p frees a ray slot.
   * - ``result_valid``
     - out
     - 1
     - A result, only against a result credit.
   * - ``result_pixel_x``, ``result_pixel_y``
     - out
     - 11
     - Pixel of the result.
   * - ``result_data``
     - out
     - 64
     - Result word.
   * - ``result_credit``
     - in
     - 1
     - One result credit for the cluster, shared by its pipelines.
   * - ``probe_req_valid``
     - out
     - 1
     - A probe, only against a probe credit.
   * - ``probe_req_key``
     - out
     - 42
     - Block key {z, y, x}, x in bits 13:0.
   * - ``probe_req_tag``
     - out
     - 2
     - Pipeline index p.
   * - ``probe_credit``
     - in
     - 1
     - One probe credit.
   * - ``probe_rsp_valid``
     - in
     - 1
     - A response. The cluster takes one in every cycle.
   * - ``probe_rsp_tag``
     - in
     - 2
     - The request's tag.
   * - ``probe_rsp_hit``
     - in
     - 1
     - The key is allocated.
   * - ``probe_rsp_pointer``
     - in
     - 20
     - Block pointer on a hit, zero on a miss.
   * - ``fetch_req_valid``
     - out
     - 1
     - A block fetch, only against a fetch credit.
   * - ``fetch_req_pointer``
     - out
     - 20
     - Block pointer.
   * - ``fetch_req_tag``
     - out
     - 5
     - {p, cache slot}.
   * - ``fetch_credit``
     - in
     - 1
     - One fetch credit for the cluster.
   * - ``fill_valid``
     - in
     - 1
     - A fill beat for this cluster. No flow control: the cluster takes a
       beat in every cycle.
   * - ``fill_tag``
     - in
     - 5
     - The fetch request's tag.
   * - ``fill_beat``
     - in
     - 5
     - AXI beat number 0 to 31. Beats of one tag arrive in order, tags may
       interleave.
   * - ``fill_data``
     - in
     - 256
     - The beat's data as received.
   * - ``perf_step``
     - out
     - PIPES
     - Bit p pulses once for each step of pipeline p in a window cycle.
   * - ``perf_cycle``
     - out
     - PIPES
     - Bit p is high in each window cycle of pipeline p: it holds at least
       one ray and none of its rays waits for a block.

The ``cfg_`` values change only while the cluster holds no ray and stay
constant from ``cfg_flush`` until the frame is done. ``cfg_flush`` arrives
only while the cluster holds no ray, and then no fetch is outstanding.

Hash ports
----------

Every port of ``rce_hash`` is on ``core_clk`` and registered inside the
partition. ``N`` is the cluster, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1
     - As for the cluster. Every sender must be in reset in the same
       cycles as the hash.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chains.
   * - ``probeN_req_valid``, ``probeN_req_key``, ``probeN_req_tag``
     - in
     - 1, 42, 2
     - Probe from cluster N.
   * - ``probeN_credit``
     - out
     - 1
     - Pulses when a probe of queue N wins its bank.
   * - ``probeN_rsp_valid``, ``probeN_rsp_tag``, ``probeN_rsp_hit``,
       ``probeN_rsp_pointer``
     - out
     - 1, 2, 1, 20
     - Response to cluster N, in the order of its requests. The tag is
       echoed.
   * - ``insert_valid``, ``insert_ready``, ``insert_data``
     - in, out, in
     - 1, 1, 64
     - Valid and ready, with the hash's ready a register. The top's
       queue and drain mask stand in front of them.
   * - ``insert_overflow``
     - out
     - 1
     - One-cycle pulse for each dropped insert.

Without contention, a probe loaded into the hash's input register on edge
E1 has its response in the output register on edge E6, 5 cycles later, and
its credit pulse in the credit register on edge E3. The schedule is in the
specification, section "Probe loop".

The input port registers of the probe and insert ports have no reset and
no logic in front of them. A probe sent without a credit is a protocol
violation, and its queue can overflow. An insert is taken only on an edge
on which ``insert_valid`` and ``insert_ready`` are both high, so a valid
offered while ready is low is not taken.

Credits
-------

Every credit counter resets to zero. After the internal reset ends, the
receiver of each link grants its initial credits as one pulse a cycle. On
the probe link, a pulse loaded into the cluster's credit input register on
edge n allows a probe to be loaded into its output register on edge n + 1,
which closes the credit loop in 5 cycles. On the other links the sender
may take one cycle more.

.. list-table::
   :header-rows: 1
   :widths: 22 16 12 50

   * - link
     - credits from
     - initial
     - returned when
   * - probe, cluster N to hash
     - ``rce_hash``
     - 6
     - the probe wins its bank grant. The initial pulses start when the
       bucket clear is done.
   * - ray, top to pipeline p
     - ``rce_cluster``
     - 32 a pipeline
     - the pipeline frees the ray's slot (its result is queued).
   * - fetch, cluster to top
     - ``rce_top``
     - 4 a cluster
     - the request leaves the top's queue for the AXI address stage.
   * - result, cluster to top
     - ``rce_top``
     - 8 a cluster
     - the writer has taken the result from the cluster's queue.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - probe and insert on one bucket
     - An insert reads its bucket and writes it two cycles later. A probe
       that reads the bucket in between, or shares the insert's read, sees
       the old bucket. One that reads after the write sees the new one. The
       bank takes no read in the write cycle. Which of a probe and an
       insert that arrive close together reads first is free.
   * - insert and insert on one bucket
     - A second insert to a bank and row whose read-modify-write is in
       flight waits for the write, so both take effect in order.
   * - insert into a full bucket
     - Dropped. The bucket is written back unchanged and
       ``insert_overflow`` pulses once.
   * - insert with a key already present
     - Replaces the pointer of that entry, even in a full bucket.
   * - equal keys, or one bank and row, from several clusters
     - The queue heads share one bucket read and get their responses in
       the same cycle.
   * - several clusters on one bank, other rows
     - One row is read a cycle. The grant rotates over the four queues and
       the insert unit, and the others wait in order. An insert loses at
       most four grants in a row.
   * - fill and sample read on a cache bank
     - The fill writes first and the sample read waits.
   * - two pipelines of a cluster on the probe or fetch port
     - Round robin. The order between the pipelines is free.
   * - interleaved AXI read bursts
     - Each beat is routed by RID.
   * - AXI error response
     - Data used as received, sticky STATUS bit set.
   * - configuration write during a frame
     - Takes effect at the next start.
   * - start while busy
     - Ignored.
   * - start with width or height zero
     - Frame done at once, no AXI traffic.

Ports in reset
--------------

No port accepts a transfer while the logic behind it is in reset. The
reset sequence and its lengths are in the specification, section
"Resets".

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - port
     - behaviour
   * - AXI4 read and write
     - Count the first ``core_clk`` edge that samples ``core_rst_n`` low as
       edge 1. The drain of a core reset alone starts on edge 3, and from
       edge 4 on no new address is raised. A raised VALID stays until its
       READY. Every outstanding R beat and B response is taken and dropped.
       In the internal reset every VALID and READY output is low, and each
       is sampled low from the ninth core edge after the edge that takes
       the drain's last R beat or B response. When both
       resets are asserted there is no drain.
   * - insert
     - ``insert_ready`` is sampled low from edge 4, counted as above, until
       the bucket clear after the reset is done. An insert taken before,
       on edge 3 too, is lost with the clear, also one still in the top's
       queue.
   * - rays, results, probes, fetches, fills
     - A fetch or result credit reaches a cluster on edge 4 at the latest,
       counted as above. The ray generator issues no ray after edge 5, and
       a ray takes 12 stages and the link register, so rays reach the
       clusters up to edge 17. The probe link is not drained: the hash has
       no drain input and returns a credit for every probe that it takes,
       up to the internal reset. Every ray, probe, fetch and result in
       flight is dropped with the internal reset, and credits start again
       from zero.
   * - AHB-Lite
     - While the fabric reset is asserted, ``ahb_hreadyout`` is high and
       transfers are ignored. A transfer whose address phase is sampled
       on one of the first two fabric edges that sample ``fabric_rst_n``
       low may or may not take effect. The first transfer taken is the
       one whose
       address phase is sampled on the third ``fabric_clk`` edge after
       ``fabric_rst_n`` is released. A core reset alone does not stop the
       bus and configuration writes are kept. When it ends, the
       configuration is sent to the core again, and writes to CTRL and the
       configuration registers wait while that transfer is in flight. A
       start in a core reset is lost as described under
       `Register interface (AHB-Lite)`_.
   * - ``irq``
     - Low while the fabric reset is asserted.
   * - keyframe
     - Not affected by either reset.
