r23: release 2.0
================

``make signoff SIGNOFF_FLAGS=--release`` ran in the clone of run r22, checked
out at the release commit 0868eb2. That commit differs from the commit of run
r22 (3a658e3) in records, documents, pictures, the integration tables and
``runs/signoff.csv`` (the figures of run r22). No stage was built again, and
the run took 2,706 s.

.. code-block:: text

   SIGNOFF PASS lli_shard: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lli_top: 31 passed; not applicable: frozen, antenna, rebuilt
   own-checks: PASS (final)

Both reports say ``release: true``, and the record check compared the run's
figures with ``runs/signoff.csv`` of run r22 and passed at both levels.

``make handoff check-handoff`` then ran in the same clone on the same
databases and passed: both compliance reports, the Liberty views at SS, TT
and FF without a warning, the chip-level timing of the delivered views in
both modes (setup +112.3 ps and hold +45.3 ps at SS, +377.0 and +13.3 ps at
FF, functional mode), the GDS and LEF of both levels with the four shard
copies and 1,056 reserved tracks open, the pin order of the delivered LEF,
and its size and 736 pins against release 1.2's listing. The delivered
``lli_top.lef`` is byte for byte release 1.2's (SHA-256 begins
``31453575c19aba4c``, as the listing's header gives). The integration tables
written again from this hand-off equal the committed ones.

A run of the landing checks (``.ci/run`` with an empty ``HOME``) on a clean
clone of 0868eb2 passed in 489 s beside this run.
