r33: release 3.1 built from RTL within release 2.1's power and signed off
=========================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
``341a401`` into an empty build folder, then ``make handoff check-handoff``
on the same databases. Wall time of the sign-off target was 3,271 s on 15
cores, with eight threads per layout stage and ``-j 4`` per sign-off run. The
figures of ``lli_shard`` and ``lli_top`` in ``runs/signoff.csv`` come from
this run.

.. code-block:: text

   SIGNOFF PASS lli_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS lli_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   own-checks: PASS (final)
   top_pins: PASS build/handoff/lli_top/lli_top.lef, size and 736 pins as in doc/generated/lli_top_pins.txt

The goals on ``power_mw`` (42.0 and 238.1) and ``period_ns`` (1.0) passed at
both levels. The shard's layout is run r32's, file for file; the top's differs
by the one buffer that the ECO stage moved off the drain's output gate, and
its trunk wire now lies on M6 and M7 but for pin access. The integration
notes' tables (``doc/generated``) were written from this run's hand-off views
and reports. The layout pictures are of the same layouts, drawn from a
development build that matched run r32's files.

Sign-off
--------

=============================== =============== =============== =============== ===============
Figure                          lli_shard 3.1   lli_shard 3.0   lli_top 3.1     lli_top 3.0
=============================== =============== =============== =============== ===============
Power on the workload           31.94 mW        44.67 mW        200.84 mW       252.03 mW
SRAMs (fixed figures included)  27.72 mW        40.45 mW        62.91 mW        62.92 mW
Clock network and gates         0.74 mW         0.78 mW         1.40 mW         1.38 mW
Registers                       1.56 mW         1.53 mW         2.35 mW         2.35 mW
Other logic                     1.92 mW         1.91 mW         6.42 mW         6.71 mW
Shards                          n/a             n/a             127.76 mW       178.67 mW
Leakage                         0.815 mW        0.809 mW        1.061 mW        1.051 mW
Setup at SS, 5% OCV             +14.8 ps        +21.4 ps        +107.9 ps       +64.8 ps
Hold (worst of SS and FF)       +12.6 ps        +13.6 ps        +9.9 ps         +13.0 ps
Static IR drop                  0.47%           0.31%           1.23%           1.72%
Placed cells                    19,704          19,400          16,053          16,579
Standard-cell area              2,746.6 um2     2,709.4 um2     2,001.4 um2     2,093.3 um2
Vt mix LVT / RVT / SLVT (%)     21.2/63.8/15.1  25.2/60.2/14.6  11.2/72.4/16.4  14.0/74.7/11.3
Line and branch coverage        97.8%, 97.5%                    98.8%, 98.6%
Mutants (all, control)          27/30, 18/20                    27/30, 17/20
DRC markers, LVS                0, pass                         0, pass
=============================== =============== =============== =============== ===============

Release 3.0's figures are run r29's. The groups come from
``scripts/power_breakdown.py`` on each run's ``power/instances.tsv``; the top
counts the four shards at their own run's figure. The shard's worst IR node
moved from a regfile (0.31%) to a clock buffer at a row end beside the west
regfile, ``clkbuf_4_1__f_core_clk`` at (49.4, 30.0 um), 0.47% against 0.6%.

Own checks
----------

Flat timing of the top with the shard in every copy: setup +16.4 ps at SS and
+280.0 ps at FF, hold +31.5 ps at SS and +12.3 ps at FF. Skew through the
hierarchy 38.4 ps at SS and 36.3 ps at FF; shares at SS and FF: inside one
shard 31.4 and 33.5 ps (35), all shards 35.9 and 36.3 ps (40), top 25.7 and
30.9 ps (45), centres 7.6 and 1.9 ps apart (20). Shard port budgets at SS: the
top took 628.4 of 730 ps before an input, 631.4 of 780 ps after an output,
509.7 and 460.7 of 600 ps at the scan inputs and outputs (release 3.0: 693.5,
715.4 and 454.5). With grounded wires on the free M7 tracks: shard +3.9 ps,
top +68.7 ps, flat +10.2 ps at SS. Trunk slew (62 to 69 ps at the shards'
pins at SS) and width, compliance (trunk on M6 and M7 but for pin access,
padding, reserved tracks), targets (SLVT 15.1% and 16.4%, starting
utilization 52.01%, outlines and channels), pin order, scan shift through all
nine chains, reset from unknown state and the spare groups (26 and 25,
largest distances 17.92 of 22 um and 55.29 of 61 um) passed.

The budget view took the shard's mean clock arrival as 187.1 ps with an
ideal edge and 229.9 ps at the port model's slew; the flat analysis puts it at
200.7 ps behind the shard's pin, between the two. The clock tree stage fed the
SRAM row 7.6 ps from the registers' centre; after routing, one delay buffer
ahead of the row brought it from 11.0 ps before the centre to 3.3 ps after.
Neither level's global route leaves an edge over the adjusted capacity, and
both detailed routes are clean.
