r17: release 1.1
================

``make signoff SIGNOFF_FLAGS=--release`` ran in the clone of run r16, checked
out at the release commit 59e50aa. That commit differs from the commit of run
r16 (d02ee0d) in records, documents, pictures, the congestion picture's
script and the Makefile's hand-off Liberty check, none of them an input of a
layout stage. Wall time was 5,658 s, the top's mutant check 3,241 s of it.

Every stage was built again all the same. Between the two runs the pictures
were drawn by ``make`` in another checkout with ``BUILD`` set to this clone's
build folder, and each stage's digest holds the paths of its inputs, the
folder's name with them, so that call rebuilt every stage there, and this
run rebuilt them once more under their own paths. The rebuilt databases are
byte for byte those of run r16 (SHA-256 beginning ``e5f64c70e666c03d`` for the
shard's ``final.def``, ``4945eab0e312f0fc`` for the top's, ``156f950023c1926a``
and ``686e74114d81a6b7`` for the two GDS files, as in run r16's reports).

.. code-block:: text

   SIGNOFF PASS lli_shard: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   SIGNOFF PASS lli_top: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults
   own-checks: PASS (final)

Both reports say ``release: true``. The record check compared the run's
figures with ``runs/signoff.csv`` of run r16 and passed at both levels
(``record 19 of 19 items passed`` at the top).

============================ ============================ ============================
Figure                       ``lli_shard``                ``lli_top``
============================ ============================ ============================
Setup WNS                    +54.9 ps                     +100.6 ps
Hold WNS                     +11.7 ps                     +11.1 ps
Static IR drop (worst rail)  0.294%                       1.614%
Power                        41.97 mW                     238.2 mW
Die area                     12,064 um2                   109,510 um2
Wire length                  161,106 um                   368,552 um
============================ ============================ ============================

``make handoff check-handoff`` then ran in the same clone on the same
databases and passed: both compliance reports, the Liberty views at SS, TT
and FF without a warning, the chip-level timing of the delivered views in
both modes at SS and FF (setup +71.6 ps and hold +39.8 ps at SS, +407.3 and
+10.4 ps at FF, functional mode), the GDS and LEF of both levels with 1,056
reserved tracks open and none closed, and the pin order of the delivered LEF.
The first ``make check-handoff`` after run r16 stopped with a shell syntax
error, because a merge had cut the closing line off the Liberty check's
loop; commit 0910c84 put it back before the tables of the integration notes
were written.

The open item of ``signoff/pending`` is the project's own row
``rate_window_depth_8``, which the sign-off command does not judge; the README
lists it as open.
