r27: first record run of release 3.0, stopped on the shard's IR drop
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
``8590397`` into an empty build folder, eight threads per layout stage and
``-j 4`` per sign-off run. Its shard's sign-off figures and flow reports
match the last build of run r26 (setup +23.2 ps in the flow's final report).

``lli_shard``: 28 checks passed and one failed, ``ir``. The static drop was
VDD 0.31% and VSS 0.70% against the 0.6% allowed (4.88 mV of 700 mV). The worst
VSS node was ``clkbuf_4_0__f_core_clk`` at (49.19, 48.06 um), a clock buffer
at the west end of a row that starts after the halo of the west regfile, near
its north-east corner. The shard's M5 strap pairs stand at 2.16 um; the pair at
x 48.60 (VSS) and 48.79 um (VDD) straddles the row's start at 48.816 um, so
the VSS rail of those rows met its first via at 50.76 um, 1.9 um in and fed
from one side, through 0.018 um of M1. The trial's sign-off (run r26) had read
0.45% and the build at 750/780 ps 0.55%, the worst node each time a clock
buffer at such a row end. Setup +21.2 ps and hold +13.4 ps (FF) in the shard;
DRC passed on the deck's sampled windows, with the router starting on M2.

The top's sign-off then passed every check it reached (among them slack,
electrical, clocks, power, IR, DRC on its sampled windows, LVS and gate-level
simulation) and the run was stopped before its verdict, since the shard had
failed.

Fix (commit ``c62e6b6``): the shard's rails run on M1 and M2, joined M1 to M2
and M2 to M5, as the platform's own grids do. The shard's drop fell to 0.31%
(``signoff run --only ir`` on the rebuilt shard). The change reaches every
stage from the power grid on, so both levels were built again; the run record
of that commit is r28.
