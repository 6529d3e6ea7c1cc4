CI from a clean checkout, commit 50052d3 and 047a64a
====================================================

``.ci/run`` ran on a clean worktree of commit ``50052d3`` with an empty
build folder and an empty HOME. Its sign-off groups failed on the
cluster: the cluster's description runs the top bench on the rest of the
RTL, which now holds ``rce_test_mux``, and the bench did not build.

.. code-block:: text

   error run: the bench does not build: %Error-MODMISSING: rtl/rce_test_mux.sv:15:3:
   Cannot find file containing module: 'INVx1_ASAP7_75t_R'
   SIGNOFF FAIL rce_cluster (not signed off): 2 passed; failed: bench, coverage, mutants

Commit ``047a64a`` lists the wrapper and its two cell models in the
cluster's bench files, and sign-off's bench group of the cluster passes
again (15 of 15). The flow of that CI run had routed every level to GDS,
and on ``047a64a`` its remaining steps ran on those layouts:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - early sign-off of every level on its placed layout
     - pass
   * - floorplan check and flow checks of every level
     - pass, 0 failures
   * - equivalence of every level's routed netlist with the RTL
     - EQUIVALENT at every level (top 48 s)
   * - routed DEF of the top and the hash
     - byte for byte those of runs ``top-4fac576`` and ``signoff-rce_hash``

Not run again on ``047a64a``: the cluster's coverage and mutant groups
from the clean checkout (its whole sign-off run covers them), and the
model tests and the other levels' quick groups, which passed in the first
part of the run.
