Late index change on the routed hash
====================================

The change XORs z[10:0], bit-reversed, onto the hash before the index is
taken. It was carried onto the signed-off hash (the database that
``make final-hash`` rebuilds from commit 1c45074) by ``make eco-hash``,
without new cells. Each of the five index units takes 11 of its 16 spare
XOR2 cells.

Where each XOR goes
-------------------

Synthesis merges the index into the queues and the insert unit, so the
index bits are found by simulating the frozen netlist on 256 random keys
(``eco/index_points.py``). Every bit of every unit has exactly one root
net that carries it. Walking back from it through gates whose output
flips with one input (XOR, XNOR, and full adders whose carry is unused) gives the places
where the z term can be folded in. The ECO script takes, for each bit,
the place with the most setup slack at SS and the nearest free spare of
that unit. Bits whose index net is a full adder's sum (15 of 55) take the
XOR behind that adder, because the adder's carry is used as well.

Three paths still missed the script's 20 ps margin after routing:

.. code-block:: text

   eco: spare_insert_xor2_10 path -14.9 ps, 23.7 ps with faster cells
   eco: spare_queue2_xor2_14 path 8.8 ps, 22.9 ps with faster cells
   eco: spare_insert_xor2_2 path -13.2 ps, 61.6 ps with faster cells

They were mended by swapping six cells on those paths to SLVT (three
spares, one full adder, one XOR2 and one OAI22). A threshold swap keeps
outline and pins, so the routed wires stayed. The router closed the 55
edits in five iterations (5 violations in the first, none at the end) in
under two seconds, and the whole target takes about 90 s.

Results
-------

The whole sign-off run of the ECO'd hash (run ``signoff-rce_hash_eco-a1560c2``,
``signoff/rce_hash_eco.toml``, recorded with ``--record``) ends SIGNOFF
PASS: 29 checks passed, antenna, rebuilt, levels and faults not
applicable. Its figures against the frozen hash's whole run (1c45074):

.. list-table::
   :header-rows: 1

   * - figure
     - frozen hash
     - after the ECO
   * - setup, func SS (ps)
     - +29.6
     - +25.6
   * - setup, func FF (ps)
     - +117.5
     - +116.3
   * - hold, func FF (ps)
     - +12.1
     - +12.1
   * - hold, shift FF (ps), the worst
     - +6.8
     - +5.6
   * - cells added, removed, resized, moved
     -
     - 0, 55, 6, 0
   * - nets rerouted
     -
     - 221
   * - router violations
     - 0
     - 0

The worst setup path after the ECO runs from z[7] of queue 1 to its
index bit 10. Its z net gained the load of a spare, which slows the z
product's path by a few ps.

The project's own count (``scripts/eco_count.py``) compares both DEFs:
0 cells added, 55 removed (the spares' tie cells), 112 changed (55 spares
and 55 index gates rewired, 6 swapped to SLVT), 167 of 28,183 standard
cells or 0.59%. Sign-off's figures give 0.22% (``eco_cells_pct``), which
counts no rewired cell. The 104 fill cells in the ties' sites are not
counted. The count was seen to fail on the placed DEF of the frozen hash
(23,788 cells, 84.41%), and the index check on the frozen netlist (55
bits without the change).

The whole run covers every group: the bench (13 runs on the patched RTL
against the patched model), coverage, mutants, gate simulation, equiv and
rtl against the patched RTL, crossings, the [frozen] table (outline,
pins, pin order, placement and clock tree kept; the 55 spare cells are
the only listed exception), timing at every corner in both modes, power
(65.4 mW), drop, DRC and LVS. rtl rests on 20,000 random cycles for 5 of
15,767 points (index bit 10 of queue 2's items), against 1 point in the
frozen run. ``make equiv-hash-eco`` proves the ECO'd netlist equal to the
patched RTL (16 s), and ``make equiv-hash`` the frozen netlist equal to
the frozen RTL (18 s).

The top and flat timing, before and after
-----------------------------------------

Run ``signoff-0125317`` (``runs/signoff-0125317.rst``) built the frozen
hash, the ECO and the top from a clean checkout of commit ``0125317`` and
ran every configuration whole. The hash's figures above repeat there to
the 0.1 ps. The top's layout, outline, pins and clusters are the same in
both runs; only the hash's views differ.

.. list-table::
   :header-rows: 1

   * - figure (run ``signoff-0125317``)
     - before the ECO
     - after the ECO
   * - hash: cells added, removed, resized, moved
     - 
     - 0, 55, 6, 0 (0.59% new or changed by the project's count)
   * - hash: setup, func SS (ps)
     - +29.6
     - +25.6
   * - hash: hold, worst (ps)
     - +6.8 (shift FF)
     - +5.6 (shift FF)
   * - top: verdict of the whole run
     - SIGNOFF PASS (``rce_top``)
     - SIGNOFF PASS (``rce_top_eco``)
   * - top: setup, func SS (ps)
     - +11.9
     - +11.9
   * - top: hold, FF (ps)
     - +0.7
     - +0.7
   * - top: power at TT with the partitions (mW)
     - 622.3
     - 622.4
   * - flat, register to register: setup SS / hold FF (ps)
     - +14.8 / +0.7
     - +14.8 / +0.7
   * - flat, between levels: setup SS / hold FF (ps)
     - +18.1 / +7.8
     - +18.1 / +7.8
   * - flat, shift mode: setup SS / hold FF (ps)
     - +2,131.6 / +0.7
     - +2,131.6 / +0.7

The top's LVS with the ECO'd hash's GDS merged passes (0 shorts). An
earlier top layout had shown VDD and VSS shorted to the nets of
``probe_req_tag[1:0]`` between ``u_cluster0`` and the hash, with the
ECO'd hash only. Since the ECO'd hash's views were rebuilt with the
present edge-pin script (``scripts/abstract_pins.py``), the short is gone
(``signoff run signoff/rce_top_eco.toml --only lvs`` on the layout of
``a712c20``: 7 of 7 items passed, and the whole run above). The old
abstract, which still joined the closed interior to its pins, is the
likely cause; no run repeated the short with it.
