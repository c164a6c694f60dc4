r34: release 3.1 at its release commit
======================================

``make signoff SIGNOFF_FLAGS=--release`` at the release commit ``0b50683``, on
run r33's databases (no stage was out of date, so nothing was laid out again),
then ``make handoff check-handoff``; 3,028 s in all on 15 cores.

.. code-block:: text

   SIGNOFF PASS lli_shard: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lli_top: 31 passed; not applicable: frozen, antenna, rebuilt
   own-checks: PASS (final)
   top_pins: PASS build/handoff/lli_top/lli_top.lef, size and 736 pins as in doc/generated/lli_top_pins.txt

The release bars held at both levels, and the ``record`` check matched every
figure of run r33 in ``runs/signoff.csv`` (power 31.94 and 200.84 mW among
them), so each level passed one check more than in the record run. The goals
on ``power_mw`` and ``period_ns`` passed. ``python3
scripts/integration_tables.py`` on this run's hand-off views and reports wrote
the committed tables again unchanged. ``.ci/run`` passed on a clean clone of
the same commit (435 s).
