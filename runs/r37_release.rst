r37: release 3.2 at its release commit
======================================

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of the release
commit ``1bfd464`` into an empty build folder, then ``make handoff
check-handoff`` and ``python3 scripts/integration_tables.py`` on the same
databases; 2,905 s in all on 15 cores, with eight threads per layout stage.
The build folder of run r36 was gone, so every stage was laid out again from
the RTL.

.. code-block:: text

   SIGNOFF PASS lli_shard: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lli_top: 31 passed; not applicable: frozen, antenna, rebuilt
   own-checks: PASS (final)
   top_pins: PASS build/handoff/lli_top/lli_top.lef, size and 736 pins as in doc/generated/lli_top_pins.txt

The release bars held at both levels, and the ``record`` check matched every
figure of run r36 in ``runs/signoff.csv`` (18 items in the shard, 19 at the
top; power 31.998 and 188.15 mW, setup +11.7 and +81.8 ps, hold +12.5 and
+10.2 ps among them), so the layout built again from the RTL gave the same
figures, and each level passed one check more than in the record run. The
goals on ``power_mw`` and ``period_ns`` passed at both levels. The own checks
(the switching bound and the view correlation among them) passed, and the
integration tables written again from this run's hand-off views and reports
left the committed ones unchanged (``git status`` clean after the run).
