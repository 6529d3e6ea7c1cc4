CI on commit 43c2879
====================

``.ci/run`` from a clean clone of commit ``43c2879`` with an empty HOME,
on the development machine, exited 0 in about 25 minutes:

.. code-block:: text

   ci: 85 GB free for build/, 16 GB needed
   ci: make -j2 ci
   == running rce_top bench, rate of rays from 12 steps
     pass  rate from 12 steps  38135 ms
   PASS equiv rce_top
   ci: every step passed or is listed in signoff/pending

Its routed top DEF has the same sha256 (``b8d0eb06a4b4123a...``) as the
layout that the runs of ``signoff-f31d215`` judged (``runs/reset-start.rst``).
