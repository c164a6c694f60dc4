r19: release 1.2
================

``make signoff SIGNOFF_FLAGS=--release`` ran in the clone of run r18, checked
out at the release commit 62d7387. That commit differs from the commit of run
r18 (f4f7691) in records and documents, in ``runs/signoff.csv`` (the figures
of ``lli_top_eco`` from run r18), and in the own checks, which no longer name
the top's abstract as a prerequisite. Wall time was 6,279 s, part of it
beside a run of the landing checks on another clone.

The own checks of run r18 had rebuilt every stage at four threads, and this
run rebuilt them at eight before the sign-off. The rebuilt databases are byte
for byte the ones before: SHA-256 of the ECO top's ``final.def`` begins
``001105c9881706d5`` after both, and its ``final.v`` ``db9267644f72dac7``. This
time the own checks rebuilt nothing, and the ECO top's ``final.def`` still begins ``001105c9881706d5`` after them.

.. code-block:: text

   SIGNOFF PASS lli_shard: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   SIGNOFF PASS lli_top_eco: 33 passed; not applicable: antenna
   own-checks: PASS (final)

Both reports say ``release: true``. The record check compared the run's
figures with ``runs/signoff.csv`` of run r18 and passed at both levels.

``make handoff check-handoff`` ran in the same clone on the same databases,
beside the sign-off of the top, and passed: both compliance reports, the
Liberty views at SS, TT and FF without a warning, the chip-level timing of
the delivered views in both modes (setup +52.8 ps and hold +39.8 ps at SS,
+400.9 and +10.4 ps at FF, functional mode), the GDS and LEF of both levels
with 1,056 reserved tracks open and none closed, and the pin order of the
delivered LEF. The delivered ``lli_top.lef`` is byte for byte release 1.1's.

The tables of the integration notes were not written again from this
hand-off. ``scripts/integration_tables.py`` cross-checks the chains it finds
in the netlist against the stitching report of the top's scan stage, and
stops on chain 2, which the ECO lengthened by one flop (as it lengthened
chain 6 by 32). The tables in ``doc/generated`` are those of release 1.1.
