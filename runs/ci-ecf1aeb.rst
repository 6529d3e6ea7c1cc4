CI on commit ecf1aeb
====================

``.ci/run`` from a clean clone of commit ``ecf1aeb`` with an empty HOME,
on the development machine, exited 0 in 1,471 s (about 25 minutes). It
is the first CI run that applies the ECO patches to a copy and compares
the ECO cases with their generator:

.. code-block:: text

   ci: 78 GB free for build/, 16 GB needed
   ci: make -j2 ci
   PASS eco cases match their generator
   47 passed (the model tests on the patched model and cases)
     pass  rate from 12 steps  39123 ms
   PASS equiv rce_top
   ci: every step passed or is listed in signoff/pending

Its routed top DEF has the same sha256 (``b8d0eb06a4b4123a...``) as the
layout that the whole runs of ``signoff-f31d215`` judged
(``runs/reset-start.rst``).
