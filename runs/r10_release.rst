r10: release 1.0
================

``make signoff SIGNOFF_FLAGS=--release`` ran in the clone of run r09, checked
out at the release commit 6bee425. That commit differs from
the commit of run r09 (64b2b13) only in records, documents and pictures, so
every stage's input digest was unchanged, no stage was rebuilt, and both
sign-off runs and the own checks judged the databases of run r09. Wall time
was 2,523 s.

.. code-block:: text

   SIGNOFF PASS lli_shard: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   SIGNOFF PASS lli_top: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults
   own-checks: PASS (final)

Both reports say ``release: true``, with no check left out. With ``--release``
the record check compares the run's figures with ``runs/signoff.csv`` of run
r09 and passes at both levels, which adds the one check over run r09.

============================ ============================ ============================
Figure                       ``lli_shard``                ``lli_top``
============================ ============================ ============================
Setup WNS                    +40.4 ps                     +78.9 ps
Hold WNS                     +13.5 ps                     +13.0 ps
Power                        41.99 mW                     238.4 mW
Die area                     12,064 um2                   109,510 um2
Wire length                  158,643 um                   377,126 um
============================ ============================ ============================

The open item of ``signoff/pending`` is the project's own row
``rate_window_depth_8``: the append rate below 0.5 at window depths 8 to 10.
The sign-off command does not judge it, so it keeps neither level open in the
verdicts above. The design runs at depth 24, where the rate holds, and the
README lists the item as open.

The hand-off views of the release are those of run r09 (``make handoff`` in
the same clone, checksums in ``build/handoff/LEVEL/SHA256SUMS``).
