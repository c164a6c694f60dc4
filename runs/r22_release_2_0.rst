r22: release 2.0 built in full from RTL
========================================

Release 2.0 is the next base: both levels built from ``rtl/`` with the
``DRAIN_STALLS`` register in it, a clock tree stage that meets the skew
shares on its own, and spare cell groups in both levels. ``make signoff
SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit ``3a658e3`` into an
empty build folder. It built both levels from RTL to GDS, ran the sign-off
on the shard and on the top, and then ``make own-checks``. Wall time was
2,932 s on 15 cores, with eight threads per layout stage and ``-j 4`` per
sign-off run. The figures of ``lli_shard`` and ``lli_top`` in
``runs/signoff.csv`` come from this run.

.. code-block:: text

   SIGNOFF PASS lli_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS lli_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   own-checks: PASS (final)

``make handoff`` then gathered the views from the same databases, and ``make
check-handoff`` passed on them, the pins of the delivered top LEF equal to
release 1.2's listing (``top_pins: PASS ... size and 736 pins as in
doc/generated/lli_top_pins.txt``). The integration notes' tables
(``doc/generated``) were written from these views.

Cells
-----

Counted from each level's routed DEF: spares by their names, taps and
fillers by their cells, and every other standard cell as logic (clock tree,
repair buffers and tie cells included). Release 1.2's top is the ECO's.

========================= ============ ============ ============ ============
Cells                     Shard, 1.2   Shard, 2.0   Top, 1.2     Top, 2.0
========================= ============ ============ ============ ============
Logic                     18,766       18,652       16,814       16,428
Spare                     0            375          0            405
Tap                       1,667        1,667        9,444        9,444
Filler                    149,779      148,070      1,126,990    1,125,836
Cell area (sign-off)      2,636.4 um2  2,687.0 um2  2,050.6 um2  2,082.1 um2
========================= ============ ============ ============ ============

The spares are 25 groups of 15 cells in the shard and 27 at the top (``make
check-spares``):

====================================== ============ ============
Spares                                 Shard        Top
====================================== ============ ============
Groups, all complete                   25           27
Cells                                  375          405
Area                                   45.56 um2    47.63 um2
Share of the standard-cell area        1.69%        2.06%
Leakage at TT, inputs low              33.3 nW      35.0 nW
Largest distance to a complete group   18.13 um     54.45 um
Reach (Line log index: floorplan)      22 um        61 um
====================================== ============ ============

Timing
------

Setup is at SS, hold the worst of SS and FF, in ps. Release 1.2's figures are
run r18's.

================================ =============== ===============
Figure                           Release 1.2     Release 2.0
================================ =============== ===============
Shard setup, hold (sign-off)     +54.9, +11.7    +23.7, +11.5
Top setup, hold (sign-off)       +84.1, +10.0    +123.8, +10.4
Flat setup at SS, FF             +44.2, +400.9   +14.1, +377.0
Flat hold at SS, FF              +31.2, +10.4    +34.1, +13.3
================================ =============== ===============

The shard lost 31 ps of setup against release 1.2, and the flat figure at SS
is a path inside a shard. The spares took a share of that (run r21 measured
the flow's own spread from one placement density to the next at about 39
ps), and spreading the shard's pins changed its placement again. The top
gained 40 ps, mostly on the paths from the distributor into the east shards.

The skew shares come from the flat check (``check-timing``), with no clock
ECO:

================================ ========== ========== ========== ========== ======
Share                            1.2, SS    1.2, FF    2.0, SS    2.0, FF    Budget
================================ ========== ========== ========== ========== ======
Inside one shard                 28.0 ps    22.5 ps    34.0 ps    21.0 ps    35
All four shards                  29.5 ps    23.5 ps    36.3 ps    22.5 ps    40
Top registers and SRAMs          28.8 ps    38.1 ps    33.4 ps    37.1 ps    45
Between the centres              -5.5 ps    +9.2 ps    -17.5 ps   +5.0 ps    20
Through the hierarchy            34.7 ps    40.0 ps    52.4 ps    37.1 ps    100
================================ ========== ========== ========== ========== ======

A negative distance means the top's centre lies before the shards'. The
trunk slew at the shards' clock pins is 52.4 to 55.9 ps at TT
(``check-trunk-slew``, at most 60 ps). Inside one shard the tree uses 34.0 of
its 35 ps at SS, and the centres lie 2.5 ps inside their budget at SS. Both
margins are small, and a change to the shard's placement or to the branch
balance must be judged on the flat check again.

Scan chains
-----------

Each shard chain gained 25 spare flops. The top's ``core_clk`` chains hold
241 or 242 of its flops, 11 more than in release 1.1, which is their share of
the 54 spare flops and of the 33 registers of ``DRAIN_STALLS``. From the
delivered netlists (``doc/generated/scan_chains.rst``):

========= ================ ================ =====================
Chain     Shard flops      Top flops        Length
========= ================ ================ =====================
0 to 7    1,334 or 1,335   241 or 242       1,575 to 1,577
8         none             84               84
========= ================ ================ =====================

Release 1.2's chains were 1,539 to 1,571 long. The scan trace and the shift
simulation passed on every chain of both levels.

Global route
------------

``doc/lli_top_usage.png`` and ``doc/lli_shard_usage.png`` are this run's
usage pictures. Over ``u_shard3`` no gcell is above 90% (1,347 in the
development build with the shard's pins packed, run r20), and over the whole
top 851 are. The spine reaches 67%. The router's report after the repair at
global route has 8 gcell edges at the top and 3 in the shard one track over
their adjusted capacity, each with free tracks left (``GRT-9010``), at the
top of the page-buffer channel west of ``u_ram3``, where the drain's read
data meets the read-mux gates. Release 1.2 had none. Detailed routing ended
with no violation at either level.

Power and IR drop
-----------------

Static drop at the workload's power: shard 0.29% on VDD and VSS (0.6%
allowed), top 1.00% on VDD and 1.62% on VSS (1.9% allowed). Power is
42.0 mW a shard and 238.1 mW for the top with its shards.

Function
--------

The bench passed at both levels with the ``DRAIN_STALLS`` checks, the planted
counter fault failed the bench and the shard without one spare group failed
``check-spares`` (``faults`` at both levels), coverage was 97.8% and 97.5% in
the shard and 98.8% and 98.6% at the top, and the mutants were caught 27 of
30 and 18 of 20 in the shard, 26 of 30 and 17 of 20 at the top. The
``equiv`` and ``rtl`` checks proved the full build's netlists.

What failed or went unchecked
-----------------------------

- Development builds on the way: closing M7 over the shards failed
  sign-off's electrical check (run r20); with the shard's pins spread, a
  shard output ran 180 um of the spine on M2 and failed it too (354 ps),
  which the shards' outputs on M4 to M7 cured; a row driver hung on a
  register branch overran the top's share (46.3 ps at SS).
- The branch balance is a setting read off the flat check of a development
  build at the same sources (no delay buffer). The flow does not balance on
  routed parasitics by itself.
- The global route's few edges over the adjusted capacity (above) are
  recorded, not mended.
- The four survivors of the top's drawn mutants and the three of the shard's
  are listed in the sign-off's report; they lie in the shard's window, bloom
  and engine logic, as in release 1.2.
