r25: release 2.1
================

``make signoff SIGNOFF_FLAGS=--release`` ran in the clone of run r24, checked
out at the release commit 944bdad. That commit differs from the commit of run
r24 (08310ce) in records, documents, pictures, the integration tables and
``runs/signoff.csv`` (the figures of run r24). No stage was built again, and
the run took 2,896 s.

.. code-block:: text

   SIGNOFF PASS lli_shard: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lli_top_eco: 33 passed; not applicable: antenna
   own-checks: PASS (final)

Both reports say ``release: true``, and the record check compared the run's
figures with ``runs/signoff.csv`` of run r24 and passed at both levels. The
top's run holds the frozen table against release 2.0's routed top, the goals
on the change's size and both planted faults of the ECO level.

``make handoff check-handoff`` then ran in the same clone on the same
databases and passed: both compliance reports, the Liberty views at SS, TT
and FF, the chip-level timing of the delivered views in both modes (setup
+112.3 ps and hold +45.3 ps at SS, +377.1 and +13.3 ps at FF, functional
mode), the GDS and LEF of both levels, the pin order of the delivered LEF,
and its size and 736 pins against the listing of release 1.2's pins. The
delivered ``lli_top.lef`` holds release 2.0's lines in another order (the
supply pins first, since the ECO's database is read back from its DEF). The
integration tables written again from this hand-off equal the committed ones.

A run of the landing checks (``.ci/run`` with an empty ``HOME``) on a clean
clone of 944bdad passed in 528 s beside this run.

Release 2.0's top, which main still builds on the way to release 2.1, was
then signed off on its own in the same clone (``make top-gds`` and
``signoff run signoff/lli_top.toml -j 4``, without ``--release``). It passed,
with its record check matching release 2.0's figures of run r22:

.. code-block:: text

   SIGNOFF PASS lli_top: 31 passed; not applicable: frozen, antenna, rebuilt
