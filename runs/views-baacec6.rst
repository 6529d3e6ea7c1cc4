Partition timing views against flat timing
==========================================

Run ``views-baacec6``, on 2026-12-24 from 23:40 UTC: the partitions'
timing views of release 1.0 checked corner by corner, and the top timed
on those views compared pin by pin with flat timing. Inputs: the views
under ``build/views/`` and the sign-off outputs (``layout/final.v``,
``parasitics/CORNER.spef``) of the release runs ``release-baacec6`` in
the clean checkout of commit ``baacec6``; scripts of the commit that adds
this record. Nothing in the layout or the views was rebuilt.

Why
---

A level's Liberty view carries the delays of the corners loaded when it
is written. Written in one session with several corners loaded, the fast
view can carry the slow corner's clock-to-output, and the top, timed on
it at FF, then reads hold at the partitions' outputs about 100 ps too
good. Sign-off times the top on the views as given and does not compare
them with flat timing, and ``make flat`` judged the whole design flat
but did not say how far the views are from it.

The flow writes each view in a session of its own with one corner's
libraries (``flow/abstract.tcl``, called once a corner by ``make
abstract-LEVEL``), from the func SDC without its ``set_driving_cell``
lines, which the model writer would count into every arc. This run shows
what that gives.

Checks
------

``scripts/check_view_corners.py`` (``make check-views``) reads a
level's three views and requires every delay arc that they share
(clock-to-output, combinational, clock tree paths) to fall from slow to
typical to fast, with slow over fast at 1.2 or more. On the release views:

.. list-table::
   :header-rows: 1

   * - views
     - delay arcs
     - slow over fast
     - result
   * - ``rce_cluster``
     - 740
     - 1.513 to 1.936
     - pass
   * - ``rce_hash``
     - 444
     - 1.438 to 1.851
     - pass
   * - ``rce_hash`` after the ECO
     - 444
     - 1.438 to 1.851
     - pass
   * - ``rce_top`` (hand-off set)
     - 2,548
     - 1.434 to 2.023
     - pass

``make flat-views`` runs, for func and shift at SS and FF, one session
that times the top on the partitions' views of that corner
(``scripts/view_timing.tcl``) and one flat session
(``scripts/flat_timing.tcl`` with ``FLAT_PIN_SLACK=1``), each writing the
worst setup and hold slack through every data pin of the five partition
copies (3,310 pins, 3,298 of them on a constrained path). Then
``scripts/view_compare.py`` takes flat timing as the reference and fails
where the views are more than 20 ps optimistic at a pin, or pass a pin
that flat timing fails. The four sessions of each kind took 2 to 9 s.

Views minus flat slack in ps, over the 3,298 timed pins, before the ECO
(the top over ``rce_hash``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - side
     - lowest
     - median
     - highest
     - most optimistic pin (views / flat slack)
   * - func SS
     - setup
     - -18.0
     - +0.2
     - +3.9
     - ``u_hash/probe2_credit`` (286.1 / 282.2)
   * - func SS
     - hold
     - -6.5
     - -0.9
     - +13.7
     - ``u_hash/probe1_rsp_pointer[4]`` (238.7 / 225.0)
   * - func FF
     - setup
     - -9.8
     - -0.3
     - +7.9
     - ``u_hash/probe2_credit`` (440.7 / 432.8)
   * - func FF
     - hold
     - -7.8
     - +0.1
     - +7.8
     - ``u_cluster1/scan_in[10]`` (-138.6 / -146.4, a top input port
       path, judged by the port budgets in sign-off)

Shift gives the same extremes, with setup slacks of the 10 ns shift
clock. After the ECO (the top over the ECO'd hash's views and sign-off
run) every figure is the same to 0.1 ps. Both comparisons pass: no pin
is more than 13.7 ps optimistic, and the views pass no pin that flat
timing fails.

Where the 13.7 ps comes from
----------------------------

The worst hold pin at SS was traced in both sessions (``report_checks
-through u_hash/probe1_rsp_pointer[4] -path_delay min``). The path runs
from the hash's ``g_response[1].u_response.rsp_pointer[4]`` through the
top's buffer ``load_slew2280`` to the cluster's ``probe_rsp_pointer_q[4]``.
The views put the data at the cluster pin 14.6 ps later than flat timing:
7.1 ps in the hash view's clock-to-output arc (406.9 ps from its clock
pin, against 399.8 ps through the same cells flat) and 7.2 ps in the
top's buffer (54.1 against 46.9 ps), driven by the view's output slew.
The cluster view's hold check takes back 0.8 ps. A view holds one table
for each arc, so its hold reads a delay that is not the fastest path to
the output. Flat timing, which ``make signoff`` runs at SS and FF in both
modes, judges these paths; at this pin it leaves 225.0 ps.

Seen to fail
------------

- Views whose fast Liberty is the slow one renamed (``rce_cluster`` and
  ``rce_hash``, copied outside the repository): ``check_view_corners``
  fails every arc (444 of 444 on the hash, slow over fast 1.000), and
  ``make flat-views`` fails at FF in both modes on 1,605 and 1,604 pins,
  with hold up to 191.2 ps optimistic (``u_cluster1/scan_out[4]``, views
  687.7 ps, flat 496.5 ps) and setup up to 43.9 ps. SS, whose views were
  unchanged, still passed.
- ``make check-views-cases`` runs both scripts on the hand-written cases
  in ``tests/cases/view_corners/`` and ``tests/cases/view_compare/`` (a
  fast view with the slow delays; a pin 100 ps optimistic at FF; a pin
  that the views pass at 3.0 ps and flat timing fails at -2.0 ps) and
  passes only if each fails. CI runs it, and ``make check-views`` on the
  partitions' views.

The hash's view was also written once from its release database with the
slow and the fast libraries loaded in one session, the fast corner named
for the model. That view's arcs equalled the fast view of the flow; only
its minimum period was the slow corner's (686.9 against 502.3 ps). The
place-and-route tool therefore mixes less than the stock tool does, but
the flow keeps one corner a session.

Clocked registers in shift
--------------------------

A clock gate whose test enable is held at 1 can leave its registers
without a clock in a static timer, and the shift mode holds
``test_mode`` at 1. In the flat sessions of the release (the router's timer,
FF, ``check_setup -no_clock``), func and shift both clock 76,313
registers on core_clk and 1,228 on fabric_clk, of 77,551. The 10
registers without a clock are the hash's spare flops, whose clock pins
are tied off for the ECO. So flat timing in shift covers the gated
registers too.

What this does not cover
------------------------

The comparison covers paths through partition pins. Paths inside a
partition are not in a view and are judged by the partition's own
sign-off run and by flat timing. The top's own view (``rce_top_*.lib``)
is checked for corner order only, since no level above it is timed here.
The typical views are checked for order only; flat timing runs at SS and
FF. The ``make signoff`` steps ``view-corners``, ``flat-views`` and
``flat-views-eco`` were added after release 1.0; the figures above are
from the targets run alone on the release build. They then ran in the
whole run ``signoff-bf7d8eb`` (``runs/signoff-bf7d8eb.rst``) and passed
with the same figures to 0.1 ps.
