r12: reserved M7 tracks that take a wire, and bumps fitted to the block
=======================================================================

Commits a44f67d to 06455b8. Both levels were rebuilt from synthesis with four
threads per stage, the shard unchanged and the top with the new M7 grid. The
figures come from the flow's reports, ``make check-compliance`` and the IR
analysis of both levels, run with ``signoff run ... --only`` into folders of
their own.

Cause
-----

The reserved tracks (x = 0.016 + 0.256k um) were empty, but a minimum-width
wire on them was not legal everywhere. The M7 spacing table asks 0.032 um
between two shapes up to 0.033 um wide and 0.072 um when either is wider. The
0.16 um power straps stood 0.032 um from a wire on the reserved track on each
side of them, which is three reserved tracks in every ten across the core,
shards included. The router had said so all along: every one of the 412
markers in the release top's ``final.drc.rpt`` is a strap against a
reserved-track blockage::

  violation type: Metal Spacing
          srcs: net:VSS obstruction:
          bbox = (4.3840, 5.2560) - (4.4160, 398.6640) on Layer M7

The top's LEF had the same fault. Each opening was 0.096 um between 0.16 um
obstructions, so a chip router that spaces to an obstruction by its drawn
width sees 0.032 um where it needs 0.072 um and treats every track as closed.
The compliance check passed both, because it only asked that one quarter of
the tracks hold no shape, and it did not look at the LEF.

Fix
---

The compliance check now measures the declared tracks. It puts a 0.032 um
wire on each over the whole height and compares its clearance to every M7
shape of the routed DEF and to every M7 obstruction of the LEF with the
spacing table (Project checks beside sign-off, How the rules are measured).

The M7 straps are 0.032 um wide on the middle tracks between reserved tracks
(x = 0.144 + 0.256k um), VDD and VSS on neighbouring ones, the pair every
1.28 um. That is twice as many straps at a fifth of the width. The grid has
109,512 cuts between M6 and M7 against 110,370 before, and 522,340 between M7
and M8 against 524,888, counted in the two ``pdn.def`` files. In every 1.28 um,
13 of the 20 M7 tracks are free for signals, against 24 of 40 in 2.56 um
before. The floorplan's blockage on each reserved track stays exactly a
minimum-width wire, so the router spaces the top's own wires and vias to it as
it would to a real one. The top's 0.064 um clock trunk wires stay on the
middle tracks.

In the LEF each opening is still 0.096 um, but the obstruction beside it now
begins with a 0.032 um strip over the neighbouring track and the wider part
starts 0.072 um from the wire, with an 8 nm gap in between. The abstract stage
stops if any M7 shape of the layout lies in an opening. On the release top it
stops at the first strap::

  abstract: M7 shape of VDD at x 263.232 to 263.392 um lies in an opening of the LEF

Reserved-track clearances
-------------------------

Worst clearance of a 0.032 um wire on a reserved track, with what the table
asks, and the count of tracks that fall short, from the compliance report. The
release figures are from the release build's ``final.def`` and
``lli_top.lef``.

==================== ============================== ==============================
Neighbour            Release 1.0                    r12
==================== ============================== ==============================
Signal wires, vias   0.032 um (0.032 asked), 0      0.032 um (0.032 asked), 0
                     short of 622 tracks in reach   short of 695 tracks in reach
Power straps, vias   0.032 um (0.072 asked), 309    0.096 um, none within the
                     short                          0.088 um reach, 0 short
LEF obstructions     0.032 um (0.072 asked), 1056   0.032 um to the strips and
                     short                          0.072 um to the rest, 0 short
Tracks short         1056 of 1056                   0 of 1056
==================== ============================== ==============================

::

  compliance:   signal   695 tracks within reach,    0 short; worst 0.032 um where 0.032 um is asked (x = 243.216 um, scan_link_6)
  compliance:   power   no shape within 0.088 um of a reserved track
  compliance:   lef     1056 tracks within reach,    0 short; worst 0.072 um where 0.072 um is asked (x = 90.896 um, obstruction)
  compliance: reserved M7 tracks keep the table spacing to every shape and LEF obstruction

Bumps
-----

The north row of VSS pads (feet at y = 392 um) overhung the top edge, and the
east VSS column stood 20 um from its neighbour. ``scripts/bump_sources.py``
now centres 20 rows, 20 um apart, in the height of the M9 straps (4.311 to
400.959 um), so the feet are at y = 4.6 + 40j um for VDD and 24.6 + 40j um for
VSS, and keeps only columns at the 40 um pitch. VDD keeps its 70 bumps. VSS
has 60, because a seventh column at x = 269.32 um would have no strap and
would overhang the east edge. Every bump is fed at all nine points.

Results
-------

IR drop, static. The top's analysis draws each shard's current as the
42.0 mW of the shard's own power analysis (41.989 mW in this run). Because
the shard's run was partial, the top could not take that figure from it, so
the top ran from a copy of its configuration in the build folder with
``macro_mw.lli_shard = 41.989`` added. Without that line the shards drew
nothing, and an earlier run read 0.539% and 0.671%, which we discarded.

========= ====== ================== ======================== =======================
Level     Rail   Release 1.0        r12 grid, earlier bumps  r12 grid, fitted bumps
========= ====== ================== ======================== =======================
Top       VDD    0.978%             0.967% (6.77 mV)         1.002% (7.01 mV)
Top       VSS    1.628%             1.635% (11.4 mV)         1.615% (11.3 mV)
Shard     VDD    0.539%             not affected             0.539% (3.77 mV)
Shard     VSS    0.459%             not affected             0.459% (3.22 mV)
========= ====== ================== ======================== =======================

The top's limit is 1.9% and the shard's 0.6%. The shard is fed at its own M6
pins, so neither change reaches its analysis. The worst top point with the
fitted bumps is over ``u_shard0`` on both rails, at (89.451, 346.5) um, where
the north VDD row now stands 7.4 um further south. The top's power is 238.4 mW
in both runs.

Layout figures of the top:

============================== ==================== ====================
Figure                         Release 1.0          r12
============================== ==================== ====================
Route check (final.drc.rpt)    412 markers          0
Setup WNS at final             +65.3 ps             +91.1 ps
Hold WNS at final              +12.8 ps             +12.8 ps
Global route overflow, first   352 edges            33 edges
Global route overflow, final   281 edges            903 edges
============================== ==================== ====================

The overflow is the count of edges over the adjusted capacity (75% of the
tracks on M2 to M7), and every edge still has free tracks. The detailed route
ended with no violation. A reference run with four threads and the release
grid gave 352 and 281 again, so the rise to 903 comes from the M7 grid and not
from the thread count. The overflowing edges are horizontal and lie in the
same place as before, among the page-buffer SRAMs at the south edge
(x 40 to 180 um, y 0 to 10 um), but cover more of it. We did not find out why
the first route, with more M7 tracks free, overflows much less and the route
after repair much more.

The layout group of the top's sign-off, less the power and IR checks run
above, passed on the rebuilt top (``--only placement,macros,grid,routing,antenna``,
about 6.5 minutes). Its routing check reran the router's checker with the
technology LEF's rules::

  PASS  routing      6 of 6 items passed, 371 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

It found 0 violations, 0 shorts and 0 open nets of 18,748, and the grid check
found both supply nets in one piece with the shards' M6 pins joined. Antenna
is not applicable on this kit.

Not run
-------

No whole sign-off run was made, and neither the DRC and LVS decks, the
sign-off timing checks nor the own checks other than ``check-compliance`` and
``check-handoff`` were run on these layouts. ``make handoff`` rebuilt the
views, and ``make check-handoff`` passed in all four modes and corners (setup
+91.1 ps at func SS, hold +12.8 ps at FF) with no reserved track closed in the
new LEF. Of the generated integration tables only the
bump and reserved-track tables were written again. The others (pins, clocks,
budgets, supply pins, scan chains) change with any rebuild of the top and
were left as they were.
