r24: release 2.1, ERRORS bit 4 on spare cells
==============================================

Release 2.1 adds bit 4 of ``ERRORS``, drain stalled, as a metal-only change
on the spare cells of release 2.0's routed top. ``make signoff
SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit ``08310ce`` into an
empty build folder. It built both levels of release 2.0 from RTL to GDS, made
the metal-only stage on the routed top (``mk/eco.mk``), ran the sign-off on
the shard and on the ECO's top (``signoff/lli_top_eco.toml``), and then ``make
own-checks`` on the shard and the ECO's top. Wall time was 2,837 s on 15
cores, with eight threads per layout stage and ``-j 4`` per sign-off run. The
figures of ``lli_shard`` and ``lli_top_eco`` in ``runs/signoff.csv`` come from
this run.

.. code-block:: text

   SIGNOFF PASS lli_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS lli_top_eco: 32 passed; not applicable: antenna, record
   own-checks: PASS (final)

The stage
---------

``flow/eco_plan.py`` read the routed netlist and DEF of release 2.0's top. It
simulated the netlist on 4,096 random patterns, biased towards a write or read
of ``ERRORS``, and compared every net with the change's signals written from
the registers. It then took spare group ``spare_0``, the group nearest that
logic with the five spares the change needs, and checked the rewired logic in
the same simulation before it wrote the plan:

.. code-block:: text

   change errors_drain_stalled
   spare group 0, reach 61 um
   spare                cell                       x um     y um  farthest logic  cell
   spare_0_AND2_1       AND2x2_ASAP7_75t_R        16.74   297.40        20.95 um  _08525_
   spare_0_AO221_1      AO221x1_ASAP7_75t_R       15.39   297.40        20.55 um  _08889_
   spare_0_NOR2_1       NOR2x1_ASAP7_75t_R        15.77   297.13        21.65 um  _08525_
   spare_0_OA332_1      OA332x1_ASAP7_75t_R       14.55   297.13        20.90 um  _08311_
   spare_0_SDFH_1       SDFHx1_ASAP7_75t_R        14.77   297.68        21.22 um  _08311_
   largest distance 21.65 um of 61 um
   signals found by simulation (equivalent nets; the nearest is taken):
     write_errors   _04344_      of 1: _04344_
     write_data_4   _03989_      of 1: _03989_
     stall          _04715_      of 1: _04715_
     reset_n        net11568     of 33: _03604_ net11202 net11226 net11227 net11531 net11532 net11567 net11568 ...
     select_errors_n _04134_      of 1: _04134_
     read data D    _04180_ from _08354_, whose input _04179_ is gated
   touched nets (15):
     _03989_                  M1 M2 M3 M4 VIA12 VIA23 VIA34
     _04134_                  M1 M2 M3 M4 VIA12 VIA23 VIA34
     _04179_                  M1 M2 M3 M4 VIA12 VIA23 VIA34
     _04344_                  M1 M2 M3 M4 VIA12 VIA23 VIA34
     _04715_                  M1 M2 M3 VIA12 VIA23
     eco_errors_4_clear       (new or unrouted)
     eco_errors_4_keep        (new or unrouted)
     eco_errors_4_next        (new or unrouted)
     eco_read_data_4_gated    (new or unrouted)
     net11568                 M1 M2 M3 M4 VIA12 VIA23 VIA34
     spare_0_SDFH_1_QN        M1 M2 M3 VIA12 VIA23
     spare_0_tie_1            M1 M2 VIA12
     spare_0_tie_2            M1 M2 M3 VIA12 VIA23
     spare_0_tie_3            M1 M2 M3 VIA12 VIA23
     spare_0_tie_4            M1 M2 M3 VIA12 VIA23

The read data register of bit 4 takes its D from an inverter (``_08354_``)
on a net that runs on M5, so the change gates the inverter's input
(``_04179_``) instead. Every touched net was on M1 to M4 before the change.
``flow/eco_spares.tcl`` lifted dont_touch from the five spares, connected 18
pins and removed the wiring of the 15 touched nets. ``flow/eco_route.tcl``
then routed them in a session of its own, with the other 18,165 nets held as
special wiring:

.. code-block:: text

   eco_route: 18165 nets held, 348933 shapes as special wiring

   eco_route: 15 touched nets, 169.72 um, 231 vias, layers M1 M2 M3 M4 (top M4), 0 DRC violations

   splice: 15 touched nets, 18165 held nets identical, rest of the DEF identical

   eco_route: done in 10.2 s wall with 8 threads

Size
----

From the sign-off's frozen check against release 2.0's routed DEF:

==================================== ==========================================
Figure                               Value
==================================== ==========================================
Spares used                          5 of 405 (AND2, NOR2, AO221, OA332, SDFH)
Cells added, removed, resized, moved 0, 0, 0, 0
Nets rerouted                        15 (the goal is the 15 that the plan lists)
Wiring on V4 and above               unchanged (frozen layers V4 to V9)
Ports, pins, pin order, outline      unchanged
Placement, base layers, clock tree   unchanged
Masks changed                        M1, V1, M2, V2, M3, V3, M4
==================================== ==========================================

The masks that changed are those of the touched nets' wiring. In release 2.0
these nets held 134 wire segments and 135 vias on M1 to M4, and in release 2.1
they hold 238 and 231. Every one of the other 18,165 nets is the same, line
for line, in both DEFs.

New paths
---------

``make eco-paths`` reported the two endpoints that the change feeds, from the
extracted top in one session a corner (slack in ps):

=========================================== ========= ========= ========= =========
Endpoint                                    Setup SS  Hold SS   Setup FF  Hold FF
=========================================== ========= ========= ========= =========
``spare_0_SDFH_1/D`` (bit 4)                +631.3    +129.5    +852.6    +54.2
``u_registers.access_read_data[4]/D``       +325.6    +166.7    +731.1    +76.2
=========================================== ========= ========= ========= =========

The top's worst slack moved by less than half a picosecond (sign-off: setup
+123.5 ps, hold +10.7 ps, against +123.8 and +10.4 ps in release 2.0's run
r22). We did not trace which of the rerouted nets moved them. The flat check of both
levels gives the same figures as run r22: setup +14.1 ps at SS and +377.1 ps
at FF, hold +34.1 and +13.3 ps, and the same skew shares (inside one shard
34.0 and 21.0 ps, all shards 36.3 and 22.5, top 33.4 and 37.1, centres -17.5
and +5.0 at SS and FF).

Wall time
---------

From the end times of the stage logs of this run (eight threads):

================================================ ========
Step                                             Wall
================================================ ========
Plan (simulation, group, rewiring, frozen table) 7 s
Rewiring in the database                         1 s
Route of the touched nets, splice and compare    11 s
Database and final files (extraction, reports)   4 s
Metal-only stage in all                          23 s
Top layout from its netlist to the final         90 s
database (floorplan to final, release 2.0)
================================================ ========

The GDS merge (72 s), the timing views and the constraints per mode follow
either kind of stage alike.

Views and hand-off
------------------

``make handoff check-handoff`` passed on this run's databases. The delivered
top LEF holds the same lines as release 2.0's, in another order: the ECO's
database is read back from its DEF, which puts the supply pins first. The
pin listing check passed (``top_pins: PASS ... size and 736 pins as in
doc/generated/lli_top_pins.txt``). The integration tables were written from
these views (``python3 scripts/integration_tables.py --signoff
signoff/lli_top_eco.toml``) and differ from release 2.0's only in the digest
that they name. The scan chains keep their lengths: 1,575 to 1,577 flops on
chains 0 to 7 and 84 on chain 8 at the top, 1,334 and 1,335 in the shard.
Release 2.0's top, which this run built on the way, came out byte for byte
as release 2.0 delivered it (``final.v``, SPEF and GDS against the digests of
run r23's hand-off).

Spares after the change
-----------------------

.. code-block:: text

   spares after changes (lli_top): 5 used, 292 of 297 free (AND2 26, AO221 26, AO32 27, BUF 54,
     INV 54, NOR2 26, OA332 26, SDFH 53), 26 of 27 complete groups hold every kind,
     largest distance 54.45 um
   spares: PASS (lli_top: 27 groups, 405 cells, 47.63 um2, largest distance 54.45 um of 61.0)

Not checked
-----------

The route's own comparison and sign-off's frozen check hold every other net
and the layers above M4; no metal fill is drawn at this level, so none was
compared. Coupling from the new wires is bounded as before by the grounded
M7 check only. The change was timed in functional and shift mode by
sign-off; the new flop's scan path is the one it had as a spare.
