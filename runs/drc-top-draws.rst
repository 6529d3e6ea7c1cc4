More draws of the top's DRC windows
===================================

Sign-off's drc runs the deck on a sample of 10 um windows: 516 of the
top's 2,580 in a run, another 516 for each ``--seed``. The whole runs of
record (``signoff-0125317``, ``signoff-bf7d8eb``) drew the default
sample, and ``signoff-bf7d8eb`` a second one with ``--seed 2``
(``runs/signoff-bf7d8eb.rst``). Three more draws ran one after the other
on 2026-12-25, each as

.. code-block:: text

   signoff run signoff/rce_top.toml --only drc --seed N -j 14 --out DIR

on the development build of commit ``4c410be``, whose flow and design
are those of ``bf7d8eb``. Its routed top DEF is byte for byte the one
that both whole runs judged (sha256 ``1b28e40c3b4b...``, read from their
reports' inputs). Its GDS is a merge of its own and does not equal their
GDS files byte for byte; in every draw drc's two GDS items found it to
hold every wire, via, pin and cell of the database.

.. list-table::
   :header-rows: 1

   * - draw
     - UTC
     - drc
     - violations
     - markers in rules that stock blocks break too (not judged)
   * - ``--seed 3``
     - 04:34 to 05:44
     - PASS, 3 of 3 items, 4,166 s
     - 0 in 516 windows
     - 568,821 in 14 rules
   * - ``--seed 4``
     - 05:44 to 06:51
     - PASS, 3 of 3 items, 4,014 s
     - 0 in 516 windows
     - 554,469 in 14 rules
   * - ``--seed 5``
     - 06:51 to 07:50
     - PASS, 3 of 3 items, 3,542 s
     - 0 in 516 windows
     - 559,121 in 13 rules

Not covered
-----------

Five draws of 516 windows have now run on this layout, each with 0
violations. Which windows the draws share was not counted, so the top's
DRC has run on at least 516 and at most all 2,580 of its windows. Were
the draws independent and uniform, about two thirds of the windows
(2,580 x (1 - 0.8^5), about 1,735) would be expected to have been
checked at least once; that is an estimate, not a count. The windows
that no draw took are not checked.
