r28: record run at c62e6b6, sign-off passed, one own check failed
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
``c62e6b6`` (the shard's rails on M1 and M2) into an empty build folder,
3,186 s of wall time on 15 cores, eight threads per layout stage and ``-j 4``
per sign-off run.

.. code-block:: text

   SIGNOFF PASS lli_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS lli_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   compliance: FAIL 1 trunk wires off M6 M7, such as clock_delay_0_out 0.79 um on M2
   own-checks: FAIL (final)

Sign-off figures: shard setup +21.4 ps at SS, hold +13.6 ps, IR drop 0.31%,
power 44.7 mW; top setup +64.7 ps, hold +13.0 ps, IR drop 1.72%, power
252.0 mW; no DRC marker on the deck's windows at either level. Every other own
check passed (flat timing and skew shares, reset, scan, targets, pin order,
trunk width and slew, coupling, spares).

The failure: the ECO round put two delay buffers ahead of the shards'
splitter after routing, and their nets, made after the ECO round had set the
trunk's layers, were routed like signals: ``clock_delay_0_out`` ran 0.79 um
on M2, where the rule keeps the top's trunk on M6 and M7 (pin access aside).
Commit ``6fb45a3`` sets the trunk's layers again after the balance; the net
then stays on M6 and M7 and ``check-compliance`` passes, with the shard
unchanged and the top changed from its ECO round on (flat setup +22.6 ps,
coupling bound +14.5 ps at the top). Its record run is r29. The
``runs/signoff.csv`` that this run wrote was not kept.
