r30: release 3.0 at da02c97
===========================

``make signoff SIGNOFF_FLAGS=--release`` at the release commit ``da02c97``,
in the clone and build folder of run r29 (nothing was rebuilt: every stage's
inputs were unchanged), then ``make handoff check-handoff`` on the same
databases. Wall time of the sign-off target was 3,169 s.

.. code-block:: text

   SIGNOFF PASS lli_shard: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lli_top: 31 passed; not applicable: frozen, antenna, rebuilt
   own-checks: PASS (final)
   top_pins: PASS build/handoff/lli_top/lli_top.lef, size and 736 pins as in doc/generated/lli_top_pins.txt

``make check-handoff`` passed every check (hand-off timing, Liberty, layout, pin
order and the top's pin listing). The release bars applied and the record check compared the run's figures
with run r29's in ``runs/signoff.csv``, within 2%, at both levels. The
landing checks (``.ci/run``) passed on a clean clone of da02c97 in 526 s.
