Starts at the end of a core reset, and the top laid out again
============================================================

A start written while the fabric side still saw the end of a core reset
alone was launched to the core, whose receiver had already left reset,
so the core took it. The resend that follows every core reset stayed
pending and went out once the fabric side saw the reset end, carrying
the configuration written after the start into the frame. The fabric
side now launches nothing while it sees the core reset (commit
``05f4bb6``), and the interface gives the window in which a start is
taken.

The test
--------

The top bench's ``reset_start`` test writes a start in each fabric cycle
around the end of a core reset alone of 3 and of 27 core cycles, at two
phases of the fabric clock, each followed on the bus by writes of a new
FRAME_BASE and a wider FRAME_SIZE. It runs after ``reset_sweep`` in one
bench run (``+test=reset_sweep,reset_start``), because sign-off allows a
bench twelve runs.

.. list-table::
   :header-rows: 1

   * - RTL
     - outcome
   * - before the mend (``0fc442e``)
     - BENCH FAIL: 12 of 75 points ran their frame at the later
       FRAME_BASE (27-cycle reset: starts ending 1.1 to 7.4 ns after edge
       r; 3-cycle reset: 13.6 to 19.6 ns); the merged run 726 errors
   * - after (``05f4bb6``)
     - BENCH PASS; latest lost start 19.49 ns and earliest taken 20.83 ns
       after edge r (3 cycles), 6.35 and 7.86 ns (27 cycles), every
       outcome inside the interface's window

With ten phases instead of two (386 points, outside the run list) every
outcome also lay inside the window. The window check alone was seen to
fail on a window one fabric cycle wider.

Layout
------

The mend changes the top's netlist, so the top was laid out again from
synthesis, and the top on the ECO'd hash with it. The partitions are
unchanged.

The first layout (commit ``05f4bb6``) missed sign-off's port window. Its
slack, electrical and clocks groups, run with ``--only``:

.. code-block:: text

   PASS  slack        setup +0.001062 ns (SS), hold +0.004245 ns (worst)
   FAIL  clocks       port_skew/func/SS/core_clk: 0.041758 ns (at most 0.03545),
                      u_fetch.r_data[72]$_DFF_P_/CLK at 0.5417, mean 0.5;
                      199 of 1206 port registers over (8 at TT and at FF)

The tree step balances the port registers on placement estimates. After
routing, the keyframe and insert stages, each already behind a delaying
buffer, lay up to 39.5 ps early, and three leaves of the fetch unit's
read data, at the end of a chain of three leaf buffers, up to 43.2 ps
late (the flow's extraction, against the mean of all registers at SS).

The top's last-violations stage on the routed layout
(``flow/rce_top/last_violations.tcl``) now holds every port register
within the window less a margin by a threshold swap of the tree buffer
that clocks it, which keeps the routed wires, and times its setup swaps
against port delays counted from the mean arrival on the extracted
layout. The routed repair read the constraints before its extraction,
with a mean about 26 ps lower, and read the fetch unit's read data
inputs 24 ps better in setup than sign-off did.

.. list-table::
   :header-rows: 1

   * - layout
     - the stage
     - sign-off ``--only``
   * - ``05f4bb6``
     - none
     - setup +1.1 ps; 199 port registers over, worst 41.8 ps late
   * - window, 4 ps margin (a build between commits)
     - 31 buffers swapped, none outside 31.5 ps
     - setup -2.1 ps (fetch_axi_rdata[72] to r_data[72]); 45 over, worst
       insert_spare_data[51] 37.5 ps early
   * - and constraints read again after extraction (``c585526``)
     - 247 paths under 25 ps, 387 cells to SLVT, 48 back for hold
     - setup and electrical pass; clocks not run to the end
   * - and 8 ps margin (``ac4f8e0``)
     - 51 buffers swapped, 9 registers outside 27.5 ps; 226 paths, 348
       cells to SLVT, 49 back
     - whole run, stopped after 42 minutes: every group that reported
       passed but clocks, 1 of 1,206 over (``u_control.steps[52]``, 36.3
       ps early); routing, IR, LVS, DRC, gate simulation and mutants had
       not reported
   * - and the heads of the scan chains in the stage's port set
       (``f31d215``)
     - 52 buffers swapped, 10 registers outside 27.5 ps (keyframe stage,
       at most 27.8); 226 paths, 348 cells to SLVT, 49 back
     - see below

Against their own mean, the port registers' clock arrivals in the flow's
extraction lie -6 to +7.4 ps from sign-off's (the second layout, 1,225
port registers), which the 8 ps margin covers. ``u_control.steps[52]``
heads a scan chain, whose scan input sign-off times from ``scan_in`` in
the function mode as well, and the stage had left every ``scan_*`` input
out of its port set.

Sign-off
--------

Every level was built from an empty build folder on a new machine, from
the files of commit ``f31d215`` (the partitions' inputs unchanged since
``8107682``; run ``signoff-f31d215``). The whole runs, one at a time:

.. code-block:: text

   SIGNOFF PASS rce_hash: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_hash_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     figures: power_mw=100.55 setup_slack_ns=0.016338 hold_slack_ns=0.001692 (written with --record)

The top's first whole run (``--record``, ``-j 4``) was stopped after 98
minutes, because its DRC deck, at about one window a minute beside the
routing check and the mutants, had reached window 70 of 516; every group
that had reported (24) had passed. Runs with ``--only`` on the same
layout, each with its own output folder, then gave:

.. code-block:: text

   rce_top --only slack,electrical
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.709 setup_slack_ns=0.01515 hold_slack_ns=0.004245

   rce_top --only mutants,routing
   PASS  mutants      2 of 2 items passed (survivors 15, 27 and 101, as before)
   PASS  routing      6 of 6 items passed

   rce_top_eco --only slack,electrical,clocks
   PASS  electrical, slack (36 of 36), clocks (16 of 16)

Whole runs of the two tops
--------------------------

On 2026-12-26 the whole runs of the top and of the top on the ECO'd hash
ran one after the other at ``-j 14`` with ``--record``, on the same build
(the top's from the checkout of ``389ac34``, the other's from the files
that ``766ad25`` commits; the design, flow and constraint files are those
of ``f31d215``, and the partitions' runs above stand, with the same
inputs).

.. code-block:: text

   SIGNOFF PASS rce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     75 minutes; drc 0 violations in 516 windows (4,104 s)
     figures: power_mw=501.05 setup_slack_ns=0.01515 hold_slack_ns=0.004245 power_per_march_rate=0.63747
   SIGNOFF PASS rce_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     64 minutes; drc 0 violations in 516 windows (3,657 s)
     figures: power_mw=501.12 setup_slack_ns=0.01515 hold_slack_ns=0.004245 power_per_march_rate=0.63755

   both runs:
   port_skew/func/FF/core_clk: 0.034814 ns (at most 0.03545), u_fetch.r_data[72]$_DFF_P_/CLK at 0.353, mean 0.3182
   port_skew/func/SS/core_clk: 0.034278 ns, TT 0.029838 ns; 0 of 1206 port registers over at any corner
   slew/func/TT: 54.112 ps (at most 60); electrical slew worst 0.311 ns at SS (at most 0.32), 0 pins over
   ir drop/VDD 0.714 %, drop/VSS 0.899 % (at most 2.25)
   mutants 93.3 % of 30 (28 caught, 1 proved equivalent), control 95 % of 20
   levels: rce_cluster PASS; rce_hash PASS (rce_hash_eco for the top on the ECO'd hash)

Both figures sets are in ``runs/signoff.csv``. The port window is thin:
0.64 ps inside the limit at FF, at a leaf of the fetch unit's read data.

The top on the ECO'd hash was started whole once before, at 09:12 UTC. Its bench,
mutants and gate simulation failed: ``unknown test
reset_sweep,reset_start``. Its sources are a patched copy in the build
folder, made at 01:52 before the bench's comma list of tests, and no
make step had made it again: ``make eco-src`` stopped, because the last
hunks of ``eco/model.patch`` no longer applied after the short-ray cases
(``e225f20``). ``766ad25`` gives the patch its new context and adds the
ECO'd short-ray cases, ``d008e25`` makes CI apply the patches and compare
the ECO cases with their generator; that run was stopped at 09:33 and
started again on a fresh copy. The ECO'd hash's synthesis and views came out
byte for byte the same from it.

Flat timing (``make flat``, with the top's parasitics from the ``--only``
run) passes before and after the ECO with the same figures (it was not
run again on the whole runs' parasitics: their SPEF files equal the
``--only`` run's at every corner but for the ``*DATE`` line): register to
register setup +13.7 ps (func SS) and hold +4.2 ps (FF); between levels
+13.7 and +20.1 ps. The partitions' views against flat timing and the
views' corner check pass, before and after the ECO. The own checks pass
on this layout: scan shift (104 chains), four-state reset (RTL and
layout, also with the ECO'd hash), SLVT 8.00% of the design, floorplan,
the equivalence of the top and the flow's stage check.

Not run
-------

- ``make signoff`` from a clean checkout, the release runs and the tag
  ``v1.1``.
