r36: release 3.2 built from RTL and signed off
==============================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
``b0e0cdd`` into an empty build folder, then ``make handoff check-handoff``
on the same databases. Wall time of the sign-off target was 3,179 s on 15
cores, with eight threads per layout stage and ``-j 4`` per sign-off run. The
figures of ``lli_shard`` and ``lli_top`` in ``runs/signoff.csv`` come from
this run.

.. code-block:: text

   SIGNOFF PASS lli_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS lli_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   own-checks: PASS (final)
   top_pins: PASS build/handoff/lli_top/lli_top.lef, size and 736 pins as in doc/generated/lli_top_pins.txt

The goals on ``power_mw`` (42.0 and 238.1) and ``period_ns`` (1.0) passed at
both levels. Both final DEFs are those of the last development build (run
r35), file for file. The integration notes' tables (``doc/generated``) were
written from this run's hand-off views and reports, and the layout pictures
were drawn from the same layouts.

Sign-off
--------

=============================== =============== =============== =============== ===============
Figure                          lli_shard 3.2   lli_shard 3.1   lli_top 3.2     lli_top 3.1
=============================== =============== =============== =============== ===============
Power on the workload           32.00 mW        31.94 mW        188.15 mW       200.84 mW
SRAMs (fixed figures included)  27.72 mW        27.72 mW        49.82 mW        62.91 mW
Clock network and gates         0.78 mW         0.74 mW         1.31 mW         1.40 mW
Registers                       1.56 mW         1.56 mW         2.35 mW         2.35 mW
Other logic                     1.93 mW         1.92 mW         6.68 mW         6.42 mW
Shards                          n/a             n/a             127.99 mW       127.76 mW
Leakage                         0.816 mW        0.815 mW        1.064 mW        1.061 mW
Setup at SS, 5% OCV             +11.7 ps        +14.8 ps        +81.8 ps        +107.9 ps
Hold (worst of SS and FF)       +12.5 ps        +12.6 ps        +10.2 ps        +9.9 ps
Static IR drop                  0.16%           0.47%           1.23%           1.23%
Placed cells                    20,338          19,704          16,458          16,053
Standard-cell area              2,794.7 um2     2,746.6 um2     2,034.4 um2     2,001.4 um2
Vt mix LVT / RVT / SLVT (%)     20.2/64.7/15.1  21.2/63.8/15.1  11.9/70.9/17.2  11.2/72.4/16.4
Line and branch coverage        97.8%, 97.5%                    98.8%, 98.6%
Mutants (all, control)          27/30, 18/20                    27/30, 17/20
DRC markers, LVS                0, pass                         0, pass
=============================== =============== =============== =============== ===============

Release 3.1's figures are run r33's. The groups come from
``scripts/power_breakdown.py`` on each run's ``power/instances.tsv``; the top
counts the four shards at their own run's figure. The page buffer's SRAMs
took 12.7 mW less than in release 3.1 (49.82 against 62.91 mW), which is the
block's saving. The shard's worst IR node is now a regfile's own pin
(0.161% on VDD, 0.160% on VSS). Within one strap pitch of a row end beside a
macro the worst cells see 0.071% (VDD, ``clkbuf_leaf_42_core_clk``) and
0.085% (VSS, ``clkbuf_1_0_0_core_clk``), against 0.474% and 0.437% at
``clkbuf_4_1__f_core_clk`` in run r33 (``doc/generated/ir.rst``).

Own checks
----------

Flat timing of the top with the shard in every copy: setup +19.7 ps at SS and
+292.5 ps at FF, hold +32.2 ps at SS and +12.2 ps at FF. Skew through the
hierarchy 47.0 ps at SS and 43.0 ps at FF; shares at SS and FF: inside one
shard 28.9 and 20.7 ps (35), all shards 31.8 and 22.3 ps (40), top 36.4 and
41.0 ps (45), centres 12.9 and 11.3 ps apart (20). Shard port budgets at SS:
the top took 605.9 of 730 ps before an input, 616.3 of 780 ps after an
output, 484.2 and 392.8 of 600 ps at the scan inputs and outputs.

Metal over the blocks, setup at SS as built, with grounded wires and with
switching wires (coupling counted twice): shard +8.4, +4.9 and +2.8 ps; top
+72.0, +72.0 and +15.4 ps; flat +19.7, +15.3 and +4.7 ps. Hold with the
wires: shard +12.9 ps and top +14.2 ps at FF.

Shard views against the flat timing (``make check-view-correlation``): at
each port group's worst pin the view and the flat figure differ by at most
1.6 ps at SS and 2.3 ps at FF, and at any single pin by at most 2.8 and
3.2 ps. The mean clock arrival is 220.9 ps in the view and 220.6 ps flat at
SS, 126.3 and 128.2 ps at FF.

Compliance: trunk wire on M6 and M7 at the top (1,990.8 and 1,137.9 um) and
on M5 and M6 in the shard (3,351.1 and 1,579.7 um), with 25.7 um at the top
and 34.5 um in the shard as pin access within 0.5 um of a cell, none off its
layers. The clock tree stage
moved 23 buffers in the shard and 15 at the top to keep a trunk net's driver
and load 2 um apart, and the ECO round one delay buffer. Targets: SLVT 15.1%
and 17.2%, starting utilization 52.01%, outlines and channels. Pin order,
trunk slew and width, scan shift through all nine chains, reset from unknown
state and the spare groups (26 and 26, largest distances 18.04 of 22 um and
58.24 of 61 um) passed.

Neither level's global route leaves an edge over the adjusted capacity (no
congestion report, no gcell of the usage pictures over 100%), and both
detailed routes are clean.

What stays thin
---------------

The ECO round reads the switching bound without reading the constraints
again, so its port budgets keep the clock mean as built, while the check
reads them again. The round ended at -5.8 ps (shard) and -6.3 ps (top) by its
own reading, below its margins, although the check passes at +2.8 and
+15.4 ps. The shard's setup under the bound (+2.8 ps) and flat (+4.7 ps) are
thin, and so is the top's skew share at FF (41.0 of 45 ps).
