r20: the M7 columns over u_shard3
==================================

The global route of the full top (run r18, Global route usage) has four M7
columns over ``u_shard3``, x 185.8 to 191.5 um, with 768 gcells above 90%.
We traced the nets in them and tried two floorplan changes. Both clear the
columns, and neither can go in without a change outside the floorplan, so
the flow is unchanged.

The top was rebuilt stage by stage from floorplan to global route with the
flow scripts of commit 7ff0e22 (the same as at 62d7387), eight threads, on
the synthesized top and the shard's views of the release 1.2 build at
62d7387. Its ``groute.def`` is byte for byte that build's, and
``flow/route_usage.tcl`` gives the figures of run r18 (2,862 gcells above
90%, none above 100%). The nets were read from that build's routed DEF.

The nets
--------

Every net in the four columns starts at a repair buffer (BUFx16f or BUFx12f
from the global route stage) 3 to 5 um below ``u_shard3``, at x 182.0 to
195.3 um, and climbs the shard's full height (109.9 um) on M7 to a pin on the
spine edge. The columns lie over the ``lk_addr`` pins, which the shard packs
into 8 um (x 30.2 to 38.3 um in the shard), and a gcell there holds nine M7
tracks before the reserved track, the straps and the 25% adjustment.

============================== ============ ============ ==============
Nets                           To u_shard3  To u_shard1  All
============================== ============ ============ ==============
``lk_addr``                    15           9            24
``ins_addr``                   4            3            7
In the four columns            19           12           31
============================== ============ ============ ==============

In the final DEF 186 nets cross ``u_shard3`` on M7. 173 carry the east
shards' share of the broadcast buses and commands from the distributor
(``lk_addr`` 65, ``ins_addr`` 59, ``ins_slot`` 22, ``ins_kick_limit`` 8,
``ret_*`` 10, ``ins_parity_flip`` 2, ``lk_valid`` 2, ``ins_valid`` 1, core
reset 2, ``scan_en`` 2), every one from a buffer in the south field. The
other 13 are shard outputs that go the other way to buffers there
(``res_slot``, ``res_hit``, ``st_clear_busy``, ``st_credit`` and four
``scan_out``). Ten nets cross ``u_shard2`` (eight ``ins_slot``).

Cause
-----

The buffers stand there because nothing can stand nearer. A buffer on the
east shards' branch of a bus belongs in the spine near the column channel,
but both channels are blockages without rows, and the cluster fills the
north-east corner of the core. The nearest row is below ``u_shard3``, 110 um
away. Bit 2 of the lookup bus shows how it goes. The placement stage's timing
repair put a buffer on the branch to each east shard at the spine's edge
beside the column channel, the one for ``u_shard3`` at (160.7, 278.9) um, and
the legalizer moved it 120 um to (150.8, 168.8) um. Later repairs chained
buffers east along the field under the shard::

  _07222_ (11, 287) -> buffers at the spine's mouth (30, 280) -> (32, 239)
  -> (32, 198) -> (32, 167) -> (69, 167) -> (111, 167) -> (151, 169)
  -> (153, 168) -> (186, 167) -> (188, 166) -> BUFx16f (182, 165)
  -> u_shard3/lk_addr[2] (186.2, 279.1), 110 um up over the shard on M7

The spine reaches 75% at most, so the buses were not pushed out of it. The
shard's pins are not the cause either. They set where the columns are, not
that the wires cross.

Trials
------

``channel rows``: the column channel keeps its rows under a soft blockage, and
the spine stays as it is. The rows stop 2 um short of the spine, because the
power grid stage stops on a rail at the spine's edge, where the M5 straps end.
Repair then puts the east branches' buffers in the channel beside the spine.

``M7 closed``: an M7 obstruction over each shard. The estimates then lead the
buses round the shards, repair leaves the buffers at the spine's mouth, and
each bus runs in the spine with no buffer, as the floorplan intends (Line log
index: floorplan, Spine).

====================================== ============ ============ ============
Global route                           Release      Channel rows M7 closed
====================================== ============ ============ ============
Gcells above 90%, the four columns     768          0            0
Gcells above 90%, whole top            2,862        841          1,340
Gcells above 90%, outside the shards   2,094        841          1,340
Spine, gcells above 80%, highest       0, 75%       54, 100%     198, 95%
Overflow                               0            0            0
M7 wire (um)                           27,142       6,407        5,893
Setup WNS, hold (ps)                   +37.5, +10.6 +71.7, +10.7 +114.7, +9.5
Top core_clk registers, spread (ps)    24.0         77.3         69.7
Nets over ``u_shard3``, detailed route 182          0            0
====================================== ============ ============ ============

With M7 closed the shards' gcells have no free track and drop out of the
count (189,558 gcells against 337,014). Most of the rest of the drop lies
over the page-buffer SRAMs (1,592 gcells, against 54 and 1,072). The south
field is placed differently in each build, and that drop was not traced.

The spread is the latest minus the earliest clock arrival at the top's
core_clk registers at SS on the global route's parasitics, with the clock
tree stage as it stands. It grew in both trials, in each case with SRAM clock
buffers hung on an upper net of the tree beside whole branches, at slews over
300 ps. Release 1.2 mended that fault by ECO (run r18), and the spread must
be taken again with the next clock tree stage. Both trials routed with no
violation.

Each trial breaks a project check:

- ``channel rows`` puts cells in the column channel. After repair at
  placement there are 1,873, taps included, about 40 of them logic, and by
  global route six registers of the east shards (valids and core resets)
  stand there, which the legalizer took from the spine. The targets check
  fails (907 and 966 cells between the columns), as does the floorplan
  check.
- ``M7 closed`` stops the top's abstract, which takes every M7 obstruction
  for a reserved track::

    Error: abstract.tcl, 195 abstract: M7 shape of _01930_ at x 118.208 to 118.240 um lies in an opening of the LEF

  With only obstructions of minimum width taken as reserved tracks, the
  abstract finds 1,056 tracks, the top's LEF is the same as the release
  build's, and the compliance and targets checks pass.

Proposal
--------

``M7 closed`` is the smaller change and keeps every rule: four obstructions in
``flow/lli_top/floorplan.tcl`` and one condition in ``flow/abstract.tcl``. It
fills the spine to 95%, so the spine becomes the place where a next change
at the top will crowd first. The channel rows would need the rule of plain
channels relaxed for the column channel (Design review, DR-6).

Not checked
-----------

- No sign-off and no flat timing ran on either trial.
- The hold slack of ``M7 closed`` is 9.5 ps, under the 10 ps that repair aims
  for, and the spread of the top's registers was taken with the old clock
  tree stage only.
- The spare cells planned after global placement were not in these builds.
- In ``channel rows`` the clock tree stage's extraction reported the way to
  ``u_shard3`` touching another net's metal. The way was drawn as in the
  release build, and detailed routing found no short. It was not traced
  further.

Full build with M7 closed
-------------------------

``M7 closed`` then went into main and was built in full with the new clock
tree stage (commit 97e18ec and the next). Flat timing passed with room
(top-to-shard setup +233.9 ps at SS, centres 1.5 and 3.6 ps apart at SS and
FF with no clock delay buffer), but sign-off's electrical check failed::

  fail slew/func/SS: 2 pins over; worst u_shard1/ins_slot[2] 0.334 ns (at most 0.3198)

The bus bit runs from a BUFx12f at the spine's west mouth (28.0, 279.7 um)
along the whole spine to all four shards, and no row lies along the spine for
a repeater. The ECO stage was then made to give such drivers a BUFx24. The
BUFx24s moved their neighbours, the ECO's routing fell back to a full route,
and the next build failed on the other direction: ``u_shard1/res_hit`` reaches
its buffer at the spine's west mouth (30.2, 280.3 um) at 326 ps. That is a
shard output, whose driver the top cannot change. With M7 open these wires
climb ``u_shard3`` on M7 from repair buffers below it, which is the only
repeater path the floorplan offers east of the logic column.

So ``M7 closed`` was reverted (commit cdab7e5), and release 2.0 keeps the
release 1.2 floorplan with the crossing over ``u_shard3``. The columns stay
full but have no overflow. A lasting fix needs rows for repeaters beside the
spine, which means a wider column channel and a new top outline, outside what
release 2.0 may change.

The shard's pins spread
-----------------------

The four columns sit over the east shards' ``lk_addr`` pins, which the pin
placer packed into 8 um of the shard's edge. With the shard's pins at least
0.5 um apart (``pin_min_distance`` in the shard's settings, commit 5866658)
the top's global route, with spares and the release 2.0 clock tree, reads
(``flow/route_usage.tcl``, counted as above):

==================================== ============== ==============
Gcells above 90%                     Pins packed    Pins spread
==================================== ============== ==============
Four columns over ``u_shard3``       578            0
All of ``u_shard3``                  1,347          0
Whole top                            2,195          669
Spine, highest usage                 82%            78%
==================================== ============== ==============

The wires still climb ``u_shard3`` on M7 from repeaters below it, but spread
over the width of the pins. Inside the shard the skew of its own tree rose
from 29.0 to 34.0 ps at SS (budget 35 ps), and its flat setup from the top's
view fell from +24.9 to +14.1 ps.
