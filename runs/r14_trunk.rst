r14: the top's clock ways drawn wide
====================================

The trunk rule of release 1.0 asked for twice the width and spacing on M6 and
M7, 0.064 um. The kit's width table for both layers holds only 0.032, 0.16,
0.288, 0.416 and 0.544 um, so the router drew every segment of the four ways
as a taper at 0.032 um. Each way was 189 um of minimum-width wire from one
BUFx16f (2.4 kohm, 22 to 26 fF), and the shard clock pins saw 123 to 133 ps at
TT. The shard was built and signed off with a BUFx4 on its clock port, and
the top balanced against its insertion at 0 ps, the first entry of the view's
table.

The 15 ps of the pin-order trial
--------------------------------

We ran the trial of run r08 again: the release 1.0 flow scripts, the 1.0 shard
views and synthesized top, and the bus bits in index order (``lsort
-dictionary`` on each group in the Pins section of the floorplan, a local
change that was not committed). The way to ``u_shard3`` came out as in r08,
at 174.5 ps and 15.6 ps late at SS. Its resistance was that of the other
three (2,376 ohm against 2,344 to 2,453), but it carried 35.3 fF against 22 to
26. Of that, 23.6 fF was coupling, 9.3 fF of it to ``u_shard3/res_slot[7]`` and
7.9 fF to ``u_shard3/st_clear_busy[5]``, which the router had laid on the M6
tracks on either side of the way's run at y = 285.456 um for about 75 um each.
On the 1.0 layout the same way had 4.2 fF of coupling.

So the cause was the taper. It dropped the rule's spacing with its width, and
the way ran at the minimum pitch through the middle of the spine, where its
load depended on which signals the router put next to it. A change of pin
order moved result and status bits of ``u_shard3`` beside it.

Fix
---

- Each way is drawn by the clock tree stage as fixed wire, 0.288 um on M6 with
  the table's 0.072 um spacing and at minimum width on M7, in the band of M6
  between its row of shards and the nearest strap. The east ways run out on
  the middle track of their band, the west ways on the outer one to the
  column channel and back on the track by the edge, and every way is 179.0 to
  179.8 um long. The router only joins the ways to their drivers. It does not
  turn wide wire to a length, which is why the ways are drawn (the west ways
  stayed at 66 um in a trial with the length hook).
- The drivers are BUFx24 in a column at the spine's mouth, held in place once
  legalized. No repeater can stand along the spine, and none is needed: the
  way's own delay is 41 ps at TT.
- The shard's SDC gives its BUFx4 on ``core_clk`` 10 fF more load, which makes
  68 ps at SS, in both modes. A ``set_input_transition`` and then a BUFx2 were
  tried first, and shard sign-off failed both (``driven by BUFx2_ASAP7_75t_L,
  and the specification has BUFx4_ASAP7_75t_L``). The shard's views come out
  the same with and without the load or the transition, since their tables
  are indexed by the clock pin's slew.
- The balance reads the shard's insertion from the view's clock tree path
  tables at the slew at each shard pin, on the ways as extracted in the clock
  tree stage, against the centre of the top's registers. The top's branch is
  no longer routed to the ways' length.

The shard and the top were rebuilt with ``make THREADS=4
build/lli_shard/final.odb shard-abstract`` and ``make THREADS=4
build/lli_top/final.odb``, on the commit of this record.

The four ways
-------------

From ``make check-trunk-slew`` on release 1.0 and on the rebuilt top. The
arrival counts from the clock port. The rebuilt top has one delay buffer ahead
of the splitter.

======== ============ =================== =================== =================== ===================
Corner   Figure       ``u_shard0``        ``u_shard1``        ``u_shard2``        ``u_shard3``
======== ============ =================== =================== =================== ===================
SS       slew (ps)    127.0 / 64.2        137.2 / 65.0        131.3 / 64.8        128.3 / 62.7
SS       arrival (ps) 152.7 / 120.1       155.9 / 120.4       154.4 / 120.5       152.9 / 119.5
TT       slew (ps)    123.0 / 53.5        132.8 / 54.0        127.5 / 53.7        124.0 / 52.0
TT       arrival (ps) 123.3 / 90.9        126.2 / 91.2        125.3 / 91.2        123.3 / 90.4
FF       slew (ps)    121.9 / 48.5        131.5 / 48.9        126.5 / 48.5        122.8 / 47.0
FF       arrival (ps) 107.8 / 75.0        110.6 / 75.2        109.8 / 75.2        107.7 / 74.5
======== ============ =================== =================== =================== ===================

Each cell gives release 1.0, then run r14. The four arrivals now lie within
1.0 ps of each other at every corner (3.2 ps at SS before).

Pin order
~~~~~~~~~

The rebuilt top was built a second time from the floorplan on with the bus
bits in index order (the same local change, run stage by stage into
``build/trial``). The drawn wire of all four ways came out identical, and the
top's own tree took three delay buffers instead of one, so the arrivals from
the port differ by the buffers. The way's own delay, from its driver's input,
and the slew are what the pin order could move:

============= ========================= ========================= ========================= =========================
Build, TT     ``u_shard0``              ``u_shard1``              ``u_shard2``              ``u_shard3``
============= ========================= ========================= ========================= =========================
1.0, as now   123.0 ps, 63.6 ps         132.8 ps, 67.0 ps         127.5 ps, 65.1 ps         124.0 ps, 64.0 ps
1.0, index    124.6 ps, 63.6 ps         129.9 ps, 65.8 ps         124.6 ps, 63.8 ps         168.8 ps, 78.8 ps
r14, as now   53.5 ps, 41.2 ps          54.0 ps, 41.4 ps          53.7 ps, 41.4 ps          52.0 ps, 40.6 ps
r14, index    51.5 ps, 40.2 ps          52.6 ps, 40.8 ps          53.3 ps, 41.1 ps          52.8 ps, 40.8 ps
============= ========================= ========================= ========================= =========================

Each cell gives the slew, then the way's own delay. The 1.0 rows are release
1.0 and the trial above. With the drawn trunk the pin order moved no slew by
more than 2.0 ps and no way by more than 1.0 ps.

Sign-off figures
----------------

=========================================== ================= =================
Figure                                      Before (1.0)      r14
=========================================== ================= =================
Top, final setup WNS (``final.summary``)    +65.3 ps          +51.0 ps
Top, final hold WNS                         +12.8 ps          +12.5 ps
Flat timing, setup WNS, func SS             +0.7 ps           +36.2 ps
Flat timing, hold WNS, func FF              +13.6 ps          +12.7 ps
Flat skew through the hierarchy, SS / FF    52.7 / 30.0 ps    47.4 / 31.2 ps
Between the centres, SS / FF                13.5 / 5.9 ps     18.2 / 8.7 ps
Shard, final setup / hold WNS               +22.8 / +14.1 ps  +36.2 / +12.7 ps
Route DRC markers, top (``route.drc.rpt``)  0                 0
Global-route overflow, top (gcell edges)    281               663
=========================================== ================= =================

The figures before are those of release 1.0 (its ``final.summary.rpt``, and
flat timing of run r09 on the same databases). The top's worst setup endpoint
is now ``u_shard1/lk_addr[5]``. The shard view's setup time there is read at
the clock pin's real slew, and a sharper edge asks more: 63.7 ps at 64 ps
against about 48 ps at 130 ps. The ways take about 50 of the spine's M6
tracks where release 1.0's took four, which more than doubles the global
router's overflow, and the detailed route still closes with no violation.
The final ``check_drc`` of the top still lists the 412 M7 spacing markers
between the power straps and the reserved-track obstructions that release
1.0 had. The router does not count them, and none concerns the trunk.

Sign-off was run on the timing group of each level alone::

  signoff run signoff/lli_shard.toml --only timing --out build/so_shard_timing -j 2
  signoff run signoff/lli_top.toml --only timing --out build/so_top_timing -j 2

.. code-block:: text

   PASS  sdc          20 of 20 items passed, 268 s
   SIGNOFF PARTIAL lli_shard (not signed off): 8 passed; not run: lock, design, bench,
   coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement,
   macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

   PASS  clocks       16 of 16 items passed, 348 s
   SIGNOFF PARTIAL lli_top (not signed off): 8 passed; not run: lock, design, bench,
   coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement,
   macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

Every timing check passed on both levels. The shard's sign-off figures are
+51.2 ps setup and +12.3 ps hold, the top's +72.4 ps and +7.8 ps. The top's
worst hold path runs from ``scan_in[4]`` into ``u_shard2/scan_in[0]`` at FF.
Its capture clock reaches ``u_shard2/core_clk`` with 127 ps of slew, because
sign-off extracts the ways afresh, and its extraction gives them 2,150 to
2,274 ohm and 21 to 26 fF, about what minimum-width wire of that length
has. The kit's extraction rules hold one width a layer (0.032 um on M6), and
the extraction takes that width's resistance and capacitance for a wider
wire, as an OpenROAD session with the same rules on ``final.def`` gave too.
The flow's own extraction, which ``lli_top.spef`` and the own checks use,
gives 352 to 382 ohm and 53 to 55 fF. So sign-off times the shard pins at
about 128 ps at TT where the project's checks find 54 ps, and neither the
60 ps bound nor any gain of the wide wire is seen in sign-off.

Two earlier sign-off runs of the shard, with ``set_input_transition 67`` and
then with a BUFx2 on its clock port, failed the ``sdc`` check::

  fail driver/func: core_clk: no set_driving_cell for both edges, min and max
  fail driver/func: core_clk: driven by BUFx2_ASAP7_75t_L, and the specification has BUFx4_ASAP7_75t_L

The first line is from the run with the transition, the second from the run
with the BUFx2, and each run failed the shift mode alike.

``make THREADS=4 own-checks`` passed on the rebuilt levels
(``own-checks: PASS (final)``), the two trunk checks included.

Not done
--------

The whole sign-off was not run, and no GDS or hand-off views were written for
the rebuilt levels. The centres of the two ranges lie 18.2 ps apart at SS,
because the balance's estimates put the shards' registers earlier than flat
timing finds them. At one delay buffer the estimate said +4.1 ps. The ways,
extracted in the clock tree stage without their neighbours, reached the shard
pins 5 ps earlier than routed, and the view's insertion at the pin's slew
(187 ps) lies 17 ps before the centre of the shard's registers in flat timing.

The ECO stage still destroys every signal net's wire when its patch does not
route clean, the drawn ways included, and the router would then draw the
west ways at their straight 66 um. In this run the patch routed clean. The
two trunk checks would not catch that case, since the widths would still be
right and the slew lower, but flat timing would show the west shards early.
