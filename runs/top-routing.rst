Top routing and second sign-off pass
====================================

The top's detailed routing had stopped with 1,592 violations in the north
strip east of the hash (run ``top-162cfe7``). This pass found the cause in
the hold buffers of that strip, routed the top without a violation and ran
its whole sign-off again, together with the hash, which now carries spare
cells for the late ECO. Every level was rebuilt from the committed flow on
a new build folder.

Cause of the north strip's congestion
-------------------------------------

The first global route of this pass (flow of commit ``7e30c53``) repeated
the old picture: 29,035 gcell edges over the adjusted capacity, most of
them horizontal in the writer's region (x = 360 to 440 um). That region
held 25,381 cells at 75.7% of its area, of which 13,493 were hold buffers.
Their endpoints were the writer's queue entries, each behind a clock gate
of its own:

- In shift, chains stitched by location alternated between gated and
  ungated flops. A gate and the tree below it clocked its flops up to
  90 ps after their ungated neighbours, so nearly every link needed hold
  buffers (2,653 scan inputs in the writer alone).
- The repair at global route then doubled the hold buffers (11,337 after
  the tree, 23,456 after global route), for gated queues that its wire
  estimates clocked about 100 ps late.

Fixes:

- ``SCAN_ORDER_BY_GATE`` (top only) keeps the flops of each clock gate
  together on their chain, placed at their mean height among the others.
- The top skips the repair at global route (``SKIP_INCREMENTAL_REPAIR``)
  and repairs setup, hold and limits on the routed, extracted layout
  instead (``tools/route_repair.tcl``, three rounds, hold margin 5 ps).
- The read data inputs get hold buffers of their own (``PORT_HOLD_PORTS``).

A trial with the writer's region widened to 140 um and the ray generator's
to 125 um moved the congestion into the east channel between clusters 1
and 3 (2,600 tracks of overflow a 20 um bin), because the narrower link
regions sent cluster 3's buses along it. The regions stayed at 100 um.

.. list-table::
   :header-rows: 1

   * - top
     - chains by location, repair at global route
     - chains by gate, repair at global route
     - chains by gate, repair after routing (committed)
   * - hold buffers after the tree
     - 11,337
     - 3,930
     - 3,930
   * - hold buffers after global route
     - 23,456
     - 10,998
     - 3,930
   * - gcell edges over the adjusted capacity
     - 29,035
     - 16,123
     - 11,369, all with free tracks
   * - router violations
     - not routed
     - not finished
     - 0
   * - routed, before and after repair (setup WNS / TNS / hold WNS, ps)
     -
     -
     - -60.9 / -5,163 / -0.9, then -48.3 / -56.5 / +4.7

The repair's last of three rounds was undone, because most of its cells
did not route (``RCX-0912``).

Other changes
-------------

- Shift mode: both reset pins are held released by case analysis, as the
  scan protocol and the scan shift check hold them. The test-mode reset
  bypass had made fabric_rst_n a path to 1,224 registers (-702 ps).
- ``signoff/rce_top.toml`` lists the 42 constant outputs and 12 unread
  inputs under ``[[allow]]`` and the reset, toggle, held-data and status
  crossings under ``[[crossing]]``. The consensus term that synthesis
  left in the insert pin's test-mode mux is listed as ``other``.
- Hash: spare cells beside the five index units (16 XOR2, 4 NAND2, 4
  inverters, 2 flops each, inputs tied low). With them one scan enable net
  ran 167 um along a bank column (0.386 ns of slew), so test-net wires are
  now cut at 50 um in the hash.
- The project's flow check counts spare flops with a tied clock apart from
  unclocked registers, and still fails on an unclocked spare flop.

Tried and not kept
------------------

- ``clock_tree_synthesis -max_skew 25`` and ``-useful_skew 0``: the same
  tree, hold buffers within 3%.
- Moving the configuration copy's clock gate into the fetch region: setup
  -106 ps after routing, since the gate still hung on a leaf.
- Moving each clock gate up the tree, one buffer at a time, towards the
  mean arrival of its clock. After the tree, on wire estimates, it moved
  43 gates and left 18 port registers outside 35.5 ps instead of 174, but
  the estimates did not show the configuration copy late, and that run
  was not routed. On the routed, extracted top it moved 55 gates; after
  routing again the worst setup path stayed at -52.0 ps, and hold fell to
  -65.8 ps before repair.
- ``repair_clock_tree -max_skew 40`` on the routed top: its round was
  undone (skew 204 ps with the partitions' pins).

Found after the sign-off run
----------------------------

The repair after routing runs in the router's stage, which does not set
the flow's barred cells, so it chose about 1,500 of the platform's weakest
cells (HB1xp67 and other ``xp`` sizes). One of them drives the worst slew
pin of the sign-off run (net1685, 88 um in the south strip, 0.434 ns at
SS). With ``set_dont_use`` and the repair's slew and capacitance margins
added to ``tools/route_repair.tcl``, a trial from the same global route
reached setup -36.1 ps, TNS -40.0 ps and hold +5.6 ps in the repair's own
view (-48.3 ps, -56.5 ps and +4.7 ps before), with 4 pins past a library
limit in both. That trial was not taken through sign-off, and the change is
not committed, so that the committed flow rebuilds the layout of the run on
record. It goes into the next top run.

Whole sign-off runs
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - verdict
     - setup / hold slack (ps)
     - power (mW)
     - drop (% of supply)
   * - rce_hash
     - ``1c45074`` (spare cells)
     - SIGNOFF PASS
     - +29.6 / +6.8
     - 65.3
     - 0.31 (limit 0.75)
   * - rce_cluster
     - ``2014965``, rebuilt byte for byte at ``91fa29b``
     - SIGNOFF PASS
     - +11.2 / +1.6
     - 131.1
     - 0.63
   * - rce_top
     - ``91fa29b``
     - SIGNOFF FAIL (open: routing, drc, slack, clocks, electrical)
     - -45.7 / +4.7
     - 621.5
     - VDD 0.93, VSS 1.17 (limit 2.25)

Report lines of the top (run ``top-91fa29b``)::

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 9 pins over; worst load_slew20753/A 0.4341 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.04567 ns (at least 0), u_control.config_copy[262]$_DFF_P_/QN
           to u_raygen.s5_rb[245]$_DFF_P_/D; 66 of 31978 endpoints miss, by 0.2258 ns in all
   OPEN  clocks       11 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.050805 ns (at most 0.03545), u_control.cycles[21]
           at 0.4896, mean 0.5404; 123 of 1206 port registers over
           fail slew/func/TT: 60.99 ps (at most 60), u_raygen.s6_rb[52]$_DFF_P_/CLK; 46 of 14655 pins over
   PASS  ir           2 of 2 items passed
   OPEN  routing      5 of 7 items passed
           fail rules/Lef58EolKeepOut/M4: 540 ... _04187_ and inst:u_cluster0 at 251.742 272.352 um
           fail rules/Lef58EolKeepOut/M5: 1066 ... _04234_ and inst:u_cluster0 at 126.816 369.228 um
   OPEN  drc          3 of 5 items passed
           fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm' at (330.04, 86.99) in rce_top,
           (549.97, 302.89) in rce_top; stock blocks have none
           fail rule/V5.S.1-2-3: 2 of 'Min. spacing between V5 : 33nm' at (135.18, 369.26) in rce_top,
           (141.90, 369.26) in rce_top; stock blocks have none
   PASS  levels       2 of 2 items passed
   SIGNOFF FAIL rce_top (not signed off): 21 passed; failed: structure, crossings, lvs, record;
   open: routing, drc, slack, clocks, electrical

Structure, crossings and LVS failed only on pending rows that had nothing
left under them (they are closed now), and record on the top's missing row
in ``signoff.csv``. Hold passes in both modes (+4.7 ps at FF), and so do
equivalence, the RTL check, gate-level simulation, the bench, coverage,
mutants (27 of 30, 19 of 20), power (621.5 mW), IR and levels. The deck
ran on 516 of the die's 2,580 windows.

The remaining setup miss is the configuration copy to the ray generator
(66 endpoints, -225.8 ps in all): the copy's clock gate stands in the south
strip and clocks the copy at 573 ps, while the ray generator's registers
are clocked at 490 ps, 50 ps before the mean. The port registers of the
control unit's core side in the south strip are clocked up to 51 ps before
the mean at SS (123 of 1,206 over 35.5 ps).

Flat timing
-----------

``make flat`` on the three sign-off runs (each level's final netlist, the
top's extracted SPEF and each partition's read once for every copy by its
path). Port paths count their budgets from the mean clock arrival over
every register of the flat session, which the partitions' registers
dominate, so their flat figures (func SS setup -531.7 ps at keyframe_out,
hold -462.6 ps at out_axi_awready) do not follow sign-off's budgets, which
count from the top's own registers. The script judges register to
register paths, alone and through the partitions' ports.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - crossing setup / hold (ps)
     - failing crossings
   * - func, SS
     - -46.1
     - +22.3
     - +2.8 / +34.0
     - 0 / 0
   * - func, FF
     - +219.0
     - +1.6
     - +282.5 / +10.7
     - 0 / 0
   * - shift, SS
     - +2,090.5
     - +22.3
     - +9,293.8 / +34.0
     - 0 / 0
   * - shift, FF
     - +2,448.4
     - +1.6
     - +9,573.5 / +10.7
     - 0 / 0

Every path between the top and a partition meets flat timing at both
corners in both modes. The one miss is the top's own configuration copy
path above, which the top's sign-off run shows too (-45.7 ps). The worst
crossing at SS is g_link[3].fill_copy to cluster 3's fill input (+2.8 ps).
