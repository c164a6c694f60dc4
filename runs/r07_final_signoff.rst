r07: shard signed off, top grid reworked
========================================

The shard's whole sign-off ran on the layout of r06 with the testbench of
commit d7fcec4 (17 turns of the ring, stash retries, every position the
oldest in turn), and gave SIGNOFF PASS in both modes:

.. code-block:: text

   SIGNOFF PASS lli_shard: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

Its mutant draw rose from 22 to 26 of 30 (16 of 20 in control logic). The
figures are in ``runs/signoff.csv``.

The top's IR drop was traced with the sign-off's own segment currents. Each
shard's current leaves its M6 pins along the shard's centre line, within 3 um
of a VDD bump column but about 20 um from the nearest VSS columns, so the VSS
current ran sideways through M8 (1.6 um straps at 20 um pitch) and the shard
pins. The VSS losses per layer were M6 pins 2.35 mW, M8 1.84 mW, M7 0.79 mW
and M9 0.59 mW, against 1.24, 0.67, 0.75 and 0.34 mW for VDD. M8 became 2 um
straps at 8 um pitch and M9 2 um straps, with the bump map unchanged.

========= ======================== ========================
Rail      Before (commit aa2a94f)  After (commit 7e6a7a3) 
========= ======================== ========================
VDD       1.935%, 13.5 mV          0.977%, 6.84 mV
VSS       3.295%, 23.1 mV          1.628%, 11.4 mV
========= ======================== ========================

Routing and DRC stayed clean, setup slack moved from +95.2 to +107.8 ps and
hold from +13.6 to +12.0 ps.

The top's whole sign-off then ran on the reworked grid:

.. code-block:: text

   SIGNOFF PASS lli_top: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

Setup +107.8 ps, hold +12.0 ps, IR drop 1.63% (VSS), 238 mW with the shards'
own power, DRC 0, mutants 26 of 30 and 18 of 20, and ``levels`` passes on the
shard's signed-off GDS. ``make own-checks`` passed on the same databases: flat
skew 42.8 ps at SS and 42.4 ps at FF, flat hold +2.1 ps at FF, every chain
shifts, padding and trunk layers as required, SLVT 4.2% and 9.0%.
