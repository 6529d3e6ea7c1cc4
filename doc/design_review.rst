Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported the faults they could show. Every finding below was accepted and
the plan was changed. A second review of the specification added the rows
S1 to S5, a sweep of starts at the end of a core reset the row S6, the
first layout runs the rows L1 to L4, and the review of the
late change the rows E1 and E2. The check of the partitions' timing views
against flat timing added the row L5.

Checks of the core reset's drain, of when an insert is seen and of the
reset synchronizer's netlist added the rows D1 to D5.

The clock gating of the clusters' SRAMs and register files in release 1.1
was reviewed before its RTL was written, by a reviewer who had only the
requirements, the plan and the proposed change. That review added the rows
G1 to G8. The fix column says where a finding was taken in part.

Top bench runs are named by their ``+test`` and ``+case`` arguments in
``designs/rce_top.json``, hash bench runs by their ``+test`` argument in
``designs/rce_hash.json``. The Murphi models are ``model/probe_fill.m``
(messages) and ``model/tag_table.m`` (tag table), both run by
``make model``. The project's own checks are described in
``tests/README.rst``. An entry marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A step measured in camera depth with an unnormalized direction
       skips space on oblique rays. At (u - cx)/fx = 0.75 and
       (v - cy)/fy = 0.5, \|d\| is 1.35, so a block step moves 1.35 blocks
       and can jump a whole block and the truncation band.
     - high
     - The ray generator also gives 1/\|d\|, and both step lengths are
       measured in space.
     - top ``cases`` with ``oblique_thin_wall``, ``model/test_ref.py``
   * - R2
     - A block step from free space lands past a surface that lies wholly
       in the first allocated block (truncation 4 voxels, surface at
       z = 86), so no sign change is seen.
     - high
     - A block step that lands in an allocated block goes back to the last
       sample point and continues with truncation steps. A sample in an
       unallocated block counts as positive.
     - top ``cases`` with ``entry_surface``
   * - R3
     - Without tags for unallocated blocks, every free-space step probes
       the hash. Two pipelines at 0.6 steps a cycle then need 1.2 probes a
       cycle against one, and equal keys crowd one bank.
     - high
     - Tag entries for unallocated blocks, merging of misses on one key,
       and one bucket read shared by queue heads on the same bank and row.
     - top ``workload`` (figure ``steps_per_kcycle``), hash ``conflicts``
   * - R4
     - Dealing a 64-ray tile to one pipeline with 32 slots stalls the
       dealer while the other seven pipelines idle.
     - medium
     - One open tile for each pipeline, rays sent round robin to pipelines
       that hold a credit.
     - top ``workload``, which reads every pipeline's counters
   * - R5
     - Clamping at a block's far face gives a sample that is not
       trilinear. With f = 7.4 - x the sample reads +0.4 where the field is
       -0.1, and the surface moves 0.42 voxel, on a third of the sample
       positions.
     - medium
     - Samples read the neighbour blocks (y and z in the same bank cycle,
       x in a second one), an unallocated neighbour reads as the positive
       truncation value, and a sample may hold eight blocks.
     - top ``cases`` with ``block_faces``, ``tag_table.m``
   * - R6
     - A core reset alone drops WVALID before WREADY and leaves bursts
       outstanding, so the NoC pairs old and new bursts and stale read
       beats fill new slots.
     - high
     - A core reset first drains both AXI ports. ``insert_ready`` and all
       credits drop in the drain's first cycle.
     - top ``reset_core`` (outstanding reads, WREADY held low)
   * - R7
     - A fabric reset alone clears the configuration toggle, so the running
       core loads reset values mid-frame. A core reset alone replays the
       last transfer, a start, when it ends.
     - high
     - Toggles and held data clear only while both resets are asserted, and
       a receiver in reset follows its synchronizer without a load.
     - top ``reset_fabric`` and ``reset_sweep`` (each cycle of a
       configuration and a status transfer), and every start in the top
       bench, which is followed at once by a FRAME_BASE write that must
       wait 2 to 4 cycles and leave the frame unchanged
   * - R8
     - The synchronous reset cannot reach registers behind a closed clock
       gate, so a tag entry keeps a random filling bit and the pipeline
       deadlocks.
     - high
     - Every clock gate is held open while its domain is in reset.
     - top ``reset_both`` from a random start, four-state reset
       simulation of every level (``make reset-x``), gate-level runs of
       the sign-off from random starts
   * - R9
     - Two inserts to one bucket two cycles apart both read the old word,
       and the second write loses the first insert.
     - medium
     - An insert waits while a read-modify-write of the same bank and row
       is in flight.
     - hash ``inserts`` (back-to-back inserts), ``probe_fill.m``
   * - R10
     - A core reset clears both keyframe stages, and a stream without a
       ready loses its data.
     - medium
     - The keyframe stages have no reset.
     - keyframe check in every top run, ``reset_core`` among them
   * - R11
     - A 6-cycle probe loop puts the index (a six-term sum for x alone),
       the grant and up to 290 um of wire in one stage, about 1,085 ps
       against 650 ps.
     - high
     - The loop has 7 cycles, exactly the limit, with the index and the
       grant in stages of their own. The hash latency is 5.
     - hash ``latency``, placed timing of the hash (planned), flat timing
       (planned)
   * - R12
     - With one source point for each bump at a 50 um pitch, the top's
       drop comes to about 2.3%, over a 2% share, while a partition's own
       drop is about 0.2%.
     - high
     - The 3% is shared as 0.75% in each partition and 2.25% at the top,
       and each bump is given as the points of the straps under its pad.
     - IR check of the sign-off at every level (planned)
   * - R13
     - Four credits on a 5-cycle credit loop give 0.8 probes a cycle for
       each cluster.
     - medium
     - Queues and credits are at least 5 deep (6 are used), with the
       counter bypass specified.
     - hash ``sustained``
   * - R14
     - Two columns of four 84 um banks fill 336 of the hash's 342 um, so
       the platform's halos do not fit.
     - medium
     - The banks of a column stand four M4 tracks apart (row L2), with
       about 3 um at each end and no core ring.
       Clusters are at least 165 um tall with their eight banks in one row.
     - ``scripts/check_floorplan.py`` on the placed hash and cluster
       (``make check-floorplan``)
   * - S1
     - Cached blocks and unallocated tags are never invalidated, so a later
       frame uses an old volume after new inserts and DRAM writes.
     - high
     - Every pipeline empties its tag table at each frame start
       (``cfg_flush``).
     - top ``cases`` with ``frames``, ``probe_fill.m``, ``tag_table.m``
   * - S2
     - After power-up the outstanding count is random, so a core reset
       that waits for the AXI drain may never end.
     - high
     - When both resets are asserted, the core reset starts at once
       without a drain. Power-up resets the NoC too.
     - top ``reset_both`` from a random start
   * - S3
     - The top's IR-drop check has no source for the current drawn inside
       the partitions, so it reports too little drop.
     - high
     - The sign-off command counts each hardened partition's own workload
       power as macro power at the top.
     - IR check of the top in the first whole sign-off run (planned)
   * - S4
     - Samples that hold some blocks while waiting for others can fill all
       16 slots, and no ray can go on.
     - high
     - A sample pins its blocks only from lookup to bank read. While one
       ray holds, the miss unit takes only that ray's misses, and only the
       blocks filled during the holding are reserved.
     - top ``cases`` with ``block_faces`` (an eight-block corner sample),
       ``corner_pressure`` and ``lookup_race``, ``tag_table.m`` with the
       built holder rule
   * - S5
     - After a core reset alone, the AHB registers and the core's copy of
       the configuration disagree.
     - medium
     - The whole held configuration is sent again after each core reset
       alone.
     - top ``reset_core``
   * - S6
     - A start written while the fabric side still sees the end of a core
       reset reaches the core's receiver after it leaves reset, so the
       start is taken, and the resend that follows it carries later
       configuration writes into the frame.
     - high
     - The fabric side launches no transfer while it sees the core reset,
       so such a start is ignored, and the interface gives the window in
       which a start is taken.
     - top ``reset_start``
   * - L1
     - With the hash's bank columns back to back in the middle, every bank
       read for a port on the far side crosses both columns on M6, and
       global routing overflows by 6,697 tracks over the banks.
     - high
     - The columns stand at the west and east edges, pins facing one logic
       column in the middle, so only port wires cross a bank.
     - the hash's global and detailed route (``make final-hash``),
       ``scripts/check_floorplan.py``
   * - L2
     - Abutted banks: the wire to the lowest pin of a bank breaks the M4
       spacing to the bank below (six router violations in the hash).
     - medium
     - Banks of a column stand four M4 tracks (0.192 um) apart.
     - the hash's detailed route, ``scripts/check_floorplan.py``
   * - L3
     - The tree builder gives the SRAMs a tree of their own; hung on a
       register leaf instead, eight banks on one leaf were clocked 260 ps
       after the flops and took 18,000 hold buffers, and a shared leaf
       breaks the 60 ps clock slew limit.
     - high
     - Each SRAM clock pin gets its own copy of its nearest flop's leaf
       buffer, driven from the leaf's input (``flow/post_cts.tcl``).
     - sign-off ``clocks`` and ``slack`` at each partition
   * - L4
     - The functional repair leaves the scan chain heads' hold in shift
       mode unrepaired (hash: 27 endpoints, -10.8 ps at FF).
     - medium
     - Hold is repaired again with the shift constraints after the clock
       tree.
     - sign-off ``slack`` in mode shift
   * - L5
     - The top's sign-off times the top on the partitions' Liberty views as
       given. A fast view that carries the slow corner's clock-to-output,
       as a view written with several corners loaded can, hides hold
       misses at the partitions' ports. With the cluster's and the hash's
       fast views replaced by their slow ones, the top reads hold up to
       191.2 ps better than flat timing (``u_cluster1/scan_out[4]`` at FF,
       687.7 against 496.5 ps).
     - high
     - Each view is written in a session with one corner's libraries,
       from the func SDC without its ``set_driving_cell`` lines. Two checks
       guard it: the corner order of every view's delay arcs, and the top
       on the views against flat timing at every partition pin (at most
       13.7 ps optimistic on the release, the bar 20 ps).
     - ``make check-views`` (CI, ``make signoff``, ``make handoff``),
       ``make flat-views`` (``make signoff``), ``runs/views-baacec6.rst``
   * - E1
     - Keys that differ only in z crowd buckets after the late change. The
       keys (0, 0, -120), (0, 0, -8) and (0, 0, 33) lie in bank 0, rows 71
       and 73, and bank 7, row 210, before it, and all in bank 7, row 86
       after it, so the third insert is dropped. The same z values meet
       for every x and y, and over 2048 consecutive z one column uses 1,050
       buckets, up to six keys in one.
     - medium
     - None in the design, because the requirements fix the mapping. The
       interface states which keys share a bucket before and after the
       change, and the drops show in ``insert_overflow`` and INSERT_DROPS.
     - hash ``z_keys``, patched top ``cases`` with ``z_column``, the patched
       ``model/test_ref.py``
   * - E2
     - The reversed bits added behind the index cone. The index paths are
       the hash's tightest, +29.6 ps at SS for bit 10 of the insert unit's
       copy and +31.9 to +48.6 ps for the four queues' copies (run
       signoff-rce_hash-1c45074), and the worst ends in three XOR2 of 37 to
       56 ps each. A spare XOR2 after the last of them, with its wire,
       leaves that path about 10 to 30 ps short, with no spare cycle in the
       probe loop.
     - high
     - In the RTL the reversed bits join the z product, level with
       ``x_product ^ y_product``. In the netlist each reversed bit goes onto
       an early operand of its index cone, never behind the last XOR.
     - sign-off ``slack`` of the ECO'd hash (planned),
       ``make equiv-hash-eco``
   * - D1
     - A core reset alone whose pin is first sampled low one or two edges
       after a cluster sends a fetch request, with the read address channel
       free, raised a new read address on edge 4 or 5 (case
       ``lookup_race``: address 0x0028FC00 on edge 4). A result reaching the
       writer's output stage did the same on the write channel. The address
       stages stopped on the copy of the drain state, which arrives on
       edge 5.
     - high
     - The controller sends its drain request without a register, and the
       address stages and the fetch unit's skid entry stop on its copy,
       which is high from edge 3.
     - top ``fill_sweep`` with ``lookup_race``
   * - D2
     - The plan stopped rays and credits in the first cycle of the drain.
       The RTL sends rays to the clusters up to edge 17 and fetch and
       result credits up to edge 4 (edge 5 before D1), and the hash, which
       has no drain input, returns probe credits up to the internal reset.
     - low
     - The specification states the edges. The probe link stays undrained,
       because the internal reset clears both of its ends in the same
       cycle, the wires between the partitions carry only buffers, and the
       hash is signed off.
     - partition link check on every top run (rays up to edge 14 and
       credits up to edge 4 measured)
   * - D3
     - The bound of n + 36 edges for a probe to see an insert counted four
       inserts ahead of the last. The staged register, the three-entry
       insert buffer and the head of the top's queue hold five ahead of an
       insert taken into the queue's second entry. When each insert loses
       four grants and waits for the previous insert's read and write, the
       seventh of a burst of one key is taken on edge n and granted on
       n + 40, and a probe loaded on n + 39 still reads the old bucket.
     - medium
     - The interface states n + 40 and derives it. The RTL is unchanged.
     - insert bound bench (bursts of 5, 6 and 7 inserts: first seen on
       n + 32, n + 38 and n + 40, one probe on every edge up to n + 48),
       partition link check on every top run
   * - D4
     - Synthesis wrote the test-mode mux of ``rce_reset_sync`` as a sum of
       products with the consensus term (``core_rst_n`` and stage 2), so in
       function mode the raw reset pin reached ``insert_pin_seen_n`` and
       ``insert_ready`` through logic that ``test_mode`` does not cut.
     - medium
     - The mux is built from an instantiated INVx1 and AO22x1 behind
       ``rce_test_mux``, which synthesis keeps as they are.
     - sign-off ``crossings``
   * - D5
     - The interface said that a frame sees every insert taken before its
       start was written, as if it followed from the insert bound. The
       first probe of a frame is loaded into the hash 36 core edges after
       the start write, fewer than the 40 of D3.
     - low
     - The interface gives the reason that holds: a start is taken only
       when the core is idle, so an insert taken before it loses no grant
       and is granted by n + 20.
     - frame start check in the partition link check (36 edges in every
       one of 178 frame starts, each frame's probes judged against the
       inserts taken before its start write)
   * - G1
     - The proposed ICGx1 drives a macro's 25 fF clock pin with a 378 ps
       transition at SS, over the 320 ps limit and the macro's 227 ps.
     - high
     - After the tree, the flow sizes every macro gate to ICGx4
       (``MACRO_GATE_CELL``), 78 ps at SS.
     - cluster sign-off ``electrical``; ``scripts/macro_gate_timing.tcl``
       (worst macro clock slew 78.6 ps at SS, 35.3 ps at FF)
   * - G2
     - With ICGx1 the macro clock arrives about 110 ps later than today's
       leaf-buffer copy gives it, and every read path from a macro loses
       that much at SS.
     - high
     - As G1.
     - cluster sign-off ``slack`` at SS in both modes
   * - G3
     - With ICGx1 every macro input pin needs about 39 ps more hold at FF,
       about 1,700 more hold buffers a cluster.
     - medium
     - As G1.
     - cluster sign-off ``slack`` at FF in both modes;
       ``scripts/macro_gate_timing.tcl`` (worst macro input hold at FF
       +13.1 ps); the hold buffers of the cluster rose from 10,887 to
       13,681 (``runs/macro-clock-gating.rst``)
   * - G4
     - The gate latches its enable a leaf-buffer delay before the
       registers' clock edge and needs 71 ps of setup at SS, so an enable
       has about 430 ps, 100 ps less than at the macro's pin. A register
       stage cannot be moved ahead of ``advance``, the pipeline's stall
       decode.
     - medium
     - The plan states the budget. The enables stay exact, because they
       meet it. Were one to miss, the gate would take ``valid0_q`` alone
       and the macro keep its own enable.
     - cluster sign-off ``slack`` at SS; ``scripts/macro_gate_timing.tcl``
       (worst enable setup at SS +112.9 ps, hold at FF +102.9 ps)
   * - G5
     - Placement timing uses ideal clocks and the gates' placed positions,
       so it shows the enables and the read paths better than they are.
     - medium
     - Taken in part: the plan says so, and the post-tree repair and the
       routed layout see the real clocks and positions. The gates are not
       fixed beside the macros before placement, and no latencies are
       modelled before the tree.
     - ``scripts/macro_gate_timing.tcl`` on the routed cluster
   * - G6
     - With the gate and the macro sharing one enable, each makes the
       other redundant, and a mutant that ties either high survives every
       test.
     - medium
     - The macro's own enable pins are tied high, so the gate is the
       port's only enable, and a gate held open writes a register file or
       reads a bank in cycles that must not. No assertion on macro clock
       edges was added, because the testbench is locked for release 1.1.
     - cluster and top sign-off ``mutants``
   * - G7
     - The macro gates are closed in reset, against the plan's rule that
       every gate is open while its domain is in reset (R8).
     - low
     - The plan states the exception. The macros keep no reset state, and
       a closed gate leaves a macro as a low enable did.
     - top ``reset_core``, ``reset_fabric``, ``reset_both`` and
       ``reset_sweep`` on RTL and netlists in sign-off's ``bench`` and
       ``gatesim``; four-state reset (``make reset-x``, RTL and layout)
   * - G8
     - No fault was found. In scan shift and capture ``test_mode`` opens
       every macro gate, so the macros are clocked in every cycle as in
       release 1.0, and the gates' latches are on no chain.
     - none
     - None needed.
     - scan shift through every chain on the routed netlists
       (``make scan-shift``); sign-off timing in the shift mode at SS and
       FF
