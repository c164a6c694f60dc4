r08: reserved tracks in the abstracts, port net names, both levels rebuilt
==========================================================================

Commits 1630963 to c780376. The outline goals went into the locked limits
first (shard at most 12,200 um2, top at most 110,600 um2), and both levels were
then rebuilt from synthesis with the stage scripts below. Figures are from the
flow's own reports and from ``make check-timing`` on the rebuilt databases.
The sign-off of the same layouts is run r09.

M7 over the shards
------------------

We read the shard's LEF before changing anything. Its obstructions cover M1
to M6 and the threshold-voltage layers, and there is no M7 obstruction, so the
top's router could already cross the shards on M7 (the top picture shows
vertical M7 runs over ``u_shard3``). The 25 to 38 overflowing global-route
edges of the earlier top lay at the page buffer, between the SRAM columns at
the south edge (x 100 to 135 um, y 0 to 10 um), not over the shards.

The abstract stage now writes the obstructions in two steps. It first closes
every layer that the level draws on, and then opens each reserved M7 track
over the whole height, one spacing (0.032 um) wider on each side. The shard
has no M7 shape and no reserved-track obstruction of its own, so its LEF is
unchanged. The top's LEF now shows M7 closed with 1,056 openings at x = 0.016
+ 0.256k um, which ``make check-handoff`` confirms in the layout reader.

We also tried to open a channel from each signal pin to the edge on its own
layer. The router then dropped vias from M6 into the channels, which overlap
the shard's M6 obstruction, and detailed routing ended with 900 violations
(450 spacing on M5, 248 shorts on M6 with the shards). Pins therefore stay
under their layer's obstruction, where the router reaches them along M5 from
the edge, as before.

Port net names
--------------

The scan stitching connected each ``scan_out`` port to the output net of the
chain's last flop and left that net's name. The netlist writer then joined
port and net by an ``assign`` (eight of them in the top, one in the shard).
The stitching now renames that net to the port's name, and the final stage
stops if any port's net has another name. The delivered netlists have no
``assign``, and ``make check-handoff`` annotates every loaded driver of the
top from its SPEF without the DEF.

Rebuild
-------

The shard was rebuilt from its stitching on (the renamed nets change the
order in which later stages see them), and the top from synthesis, because
the shard's timing view changed.

============================================ ================ ================
Top figure                                   Before (r07)     After
============================================ ================ ================
Instances at the floorplan                   5,967            5,998
Global route, overflowing edges (first pass) 25               352
Global route, overflowing edges (after       38               281
repair)
Detailed-route violations                    0                0
Flow's final setup WNS at SS                 +89.9 ps         +65.3 ps
Flow's final hold WNS                        +15.9 ps         +12.8 ps
============================================ ================ ================

The overflow grew at the same place, between the page-buffer SRAMs at the
south edge (x 80 to 130 um, y 0 to 20 um), with a different netlist from
synthesis. Detailed routing and the ECO round end with no violation. We left
it there.

The shard's whole sign-off on the rebuilt layout (output folder
``build/signoff_r08_shard``) gave SIGNOFF PASS, 29 checks, setup +40.4 ps and
hold +13.5 ps.

Flat clock and hold
-------------------

Flat timing of both netlists with their parasitics:

================================ ========== ==========
Figure                           SS         FF
================================ ========== ==========
Setup WNS                        +0.7 ps    +291.3 ps
Hold WNS                         +35.2 ps   +13.6 ps
Skew through the hierarchy       52.7 ps    30.0 ps
Inside one shard                 32.7 ps    16.7 ps
All four shards                  37.1 ps    20.0 ps
Top registers and SRAMs          41.5 ps    28.1 ps
Between the centres              13.5 ps    5.9 ps
================================ ========== ==========

The worst flat setup path is the output budget of ``drain_data[130]``. The
worst flat hold path at FF runs inside ``u_shard0``, from
``u_engine.good[0]`` to the scan input of ``u_engine.good[1]``: the shard
launches and the shard captures. Its 13.6 ps is the shard's own hold slack,
left by the shard's hold repair with its 10 ps margin. The worst hold path
that crosses the boundary has +52.5 ps (``scan_in[4]`` into
``u_shard2/lookup_address[18]``), so the boundary does not set the margin. In
r07 the flat hold was +2.1 ps.

The top's own clock range (41.5 ps at SS) is wider than the 35 ps share it had.
The floorplan document (Clock distribution) now derives the shares from the
widths and centres of the two ranges, which gives the top 45 ps and keeps
37.5 ps of the 100 ps in hand.

Pin order, tried and taken back
-------------------------------

Within a bus the top's pins follow the text order of their names
(``drain_data[0]``, ``drain_data[100]`` and so on). We placed them in index
order instead and rebuilt the top. The trunk to ``u_shard3`` then arrived
15 ps later than the other three ways (slew 174 ps against 128 ps), although
all four were routed to 188.3 um, and flat hold at FF fell to -0.3 ps. We
went back to the earlier order, which rebuilt the layout above exactly. The
integration notes give each bit's position.

Not done
--------

The overflow at the page buffer was not traced net by net, and no congestion
picture was drawn: the edges were counted by location from the router's
congestion report, and the layout picture was looked at before and after. The cause of the
slower trunk to ``u_shard3`` in the pin-order trial was not found.
