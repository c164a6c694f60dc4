r43: the V7 end cap built from RTL and signed off
=================================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
``1bc8f82`` into an empty build folder, then ``make handoff check-handoff``
on the same databases. Wall time was 3,440 s for the sign-off and the own
checks and 28 s for the hand-off, on 15 cores with eight threads per layout
stage.

.. code-block:: text

   PASS  drc          4 of 4 items passed, 703 s      (lli_shard; own/via_enclosure: 10 rules ran)
   PASS  drc          4 of 4 items passed, 1563 s     (lli_top; own/via_enclosure: 10 rules ran)
   SIGNOFF PASS lli_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS lli_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   own-checks: PASS (final)

Both levels' ``drc`` now also runs the own via enclosure deck on the whole
GDS, and the top's mutant and coverage checks also run the victim update
bench. The kit's deck ran on 36 of the shard's 121 windows and 230 of the
top's 1,148, as before.

``--record`` left ``runs/signoff.csv`` unchanged: every recorded figure of
both levels equals run r40's. The layouts differ from release 3.3's only in
the top's M7 to M8 arrays, and the figures that moved are those of the top's
grid:

=============================== =============== ===============
Figure, top                     Run r40         Run r43
=============================== =============== ===============
V7.M7.EN.1 over the whole die   13 (run r42)    0
M7 to M8 cuts                   522,366         502,275
Static drop, VSS                1.231%          1.235%
Static drop, VDD                0.763%          0.779%
=============================== =============== ===============

Power (32.00 and 188.25 mW), setup at SS (+10.5 and +101.3 ps), hold (+11.2
and +12.7 ps), the cell counts and areas, the shard's drop (0.16%), and every
figure of the own checks under the bounds, the listed misses included, are
those of run r40. ``scripts/integration_tables.py`` rewrote the integration
tables from this run, and only the top's drop and the hand-off digest in
their headers changed. The layout pictures, made again from this run's
databases, are the same files as before.
