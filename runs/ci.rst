CI on a clean checkout
======================

``.ci/run`` was run on a fresh clone with an empty ``HOME`` and ``CI=true``, as
CI runs it.

The first run, at commit ``1a17e0f`` with the test suite added, failed one step
and exited 2, which shows that the suite fails on a failing step:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 0 s
           error run: corner typ_1p20V_25C: there is no file build/vrc_pipe/views/vrc_pipe_typ.lib
   SIGNOFF FAIL vrc_core (not signed off): 1 passed; failed: sdc, constrained, exceptions; ...
   failed steps: early-core
   6 passed, 1 failed

The top's early sign-off reads the partition's Liberty at every corner, and
the top's placement had built only the slow and fast views. The test step now
builds ``views-pipe`` before placing the top. The second run, at ``9265965``,
passed:

=================== ====== ======================================================
Step                Time   Result
=================== ====== ======================================================
model-selftest      0 s    29 passed
cases-current       1 s    cases match the model
signoff-function    200 s  lock, design, bench, coverage, mutants pass
flow-pipe           106 s  partition through placement, gates, floorplan check
flow-core           41 s   top placed on the abstracts, floorplan check
early-pipe          17 s   SIGNOFF PARTIAL, nothing failed
early-core          7 s    SIGNOFF PARTIAL, nothing failed
=================== ====== ======================================================

The flow times are those of the first run, from an empty build folder; the
whole suite takes about 7 minutes on 8 threads.
