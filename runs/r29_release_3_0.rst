r29: release 3.0 built from RTL at 1 GHz and signed off
========================================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
``6fb45a3`` into an empty build folder, then ``make handoff check-handoff`` on
the same databases. Wall time of the sign-off target was 3,314 s on 15
cores, with eight threads per layout stage and ``-j 4`` per sign-off run. The
figures of ``lli_shard`` and ``lli_top`` in ``runs/signoff.csv`` come from
this run.

.. code-block:: text

   SIGNOFF PASS lli_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS lli_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   own-checks: PASS (final)
   top_pins: PASS build/handoff/lli_top/lli_top.lef, size and 736 pins as in doc/generated/lli_top_pins.txt

``core_clk`` runs at 1.000 ns in both levels, and the goals on ``period_ns``
(at most 1.0) passed. The integration notes' tables (``doc/generated``) were
written from this run's hand-off views. The layout pictures are of the same
layouts, drawn from a development build of the same commit.

Sign-off
--------

=============================== =============== ===============
Figure                          lli_shard       lli_top
=============================== =============== ===============
Setup at SS, 5% OCV             +21.4 ps        +64.8 ps
Hold (worst of SS and FF)       +13.6 ps        +13.0 ps
Static IR drop                  0.31%           1.72%
Power on the workload           44.7 mW         252.0 mW
Leakage                         0.809 mW        1.051 mW
Placed cells                    19,400          16,579
Standard-cell area              2,709.4 um2     2,093.3 um2
Line and branch coverage        97.8%, 97.5%    98.8%, 98.6%
Mutants (all, control)          27/30, 18/20    27/30, 17/20
DRC markers, LVS                0, pass         0, pass
=============================== =============== ===============

The top's power counts the four shards. Cells in all levels by sign-off's
count: 70,815.

Own checks
----------

Flat timing of the top with the shard in every copy: setup +22.6 ps at SS and
+293.3 ps at FF, hold +33.5 ps at SS and +12.3 ps at FF. Skew through the
hierarchy 39.3 ps at SS and 30.3 ps at FF; shares at SS and FF: inside one
shard 33.7 and 22.8 ps (35), all shards 36.1 and 24.2 ps (40), top 33.5 and
22.4 ps (45), centres 4.5 and 7.0 ps apart (20). Shard port budgets at SS: the
top took 693.5 of 730 ps before an input, 715.4 of 780 ps after an output and
454.5 of 600 ps at the scan ports. With grounded wires on the free M7 tracks:
shard +16.8 ps, top +14.5 ps, flat +16.9 ps at SS. Trunk slew and width,
compliance (trunk on M6 and M7, padding, reserved tracks), targets (SLVT
14.6% and 11.3%, starting utilization 52.00%, outlines and channels), pin
order, scan shift through all nine chains, reset from unknown state and the
spare groups (25 and 25, largest distances 18.04 of 22 um and 56.29 of 61 um)
passed.

The clock tree stage fed the SRAM row three buffers below the root; after
routing, the SRAMs lay 9.5 ps before the top's registers' centre (no buffer),
and two delay buffers ahead of the splitter took the branches from 33.2 ps to
0.2 ps apart by the flow's estimate. Global route: the top ends with no edge
over the adjusted capacity, the shard with five (open). Detailed routes clean.
