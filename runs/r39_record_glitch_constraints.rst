r39: first record run of release 3.3, own checks failed
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
``5d464ae`` into an empty build folder, then ``make handoff check-handoff``
on the same databases, 3,546 s in all.

.. code-block:: text

   SIGNOFF PASS lli_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS lli_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   glitch: FAIL (lli_shard): missing build/lli_shard/lli_shard.func.sdc (make check-coupling writes the coupled SPEF)
   own-checks: FAIL (final)

The glitch screen read each level's delivered constraints from the build
folder. The top's are written before the own checks, but the shard's only by
the hand-off, which runs after them, so on an empty build folder the screen
could not run for the shard and failed. In the development builds the file
was left from an earlier hand-off. The screen now reads each level's own
constraints, as the coupling check does (commit 56908af). Run on this run's
databases with that change, it gives:

.. code-block:: text

   glitch: lli_shard SS clock worst 0.327 at clknet_5_8__f_core_clk (limit 0.25)
   glitch: lli_shard FF clock worst 0.313 at clknet_5_8__f_core_clk (limit 0.25)
   glitch: lli_top SS clock worst 0.321 at clock_shard_3_out (limit 0.25)
   glitch: lli_top SS crossing worst 0.490 at _04173_ (limit 0.25)
   glitch: lli_top FF clock worst 0.367 at clock_shard_3_out (limit 0.25)
   glitch: lli_top FF crossing worst 0.457 at _04173_ (limit 0.25)

With the delivered constraints the development builds had read 0.410, 0.620
and 0.487 on the same layouts (run r38). The integration tables were not
written, since the shard's glitch report was missing. Every other own check
passed, and the record run r40 was made at commit 56908af.
