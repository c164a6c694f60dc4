r18: release 1.2, the drain stall counter as an ECO on release 1.1
===================================================================

Release 1.2 adds ``DRAIN_STALLS`` (register 0x0F) to the top as an ECO on the
routed top of release 1.1, and balances the page-buffer SRAMs' clock in the
same ECO. ``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of
commit ``f4f7691`` into an empty build folder. It built both levels of release
1.1 from RTL to GDS, then the ECO, ran the sign-off on the shard and on the
ECO's top, and then ``make own-checks`` on the shard and the ECO's top. Wall
time was 5,879 s on 15 cores, with eight threads per layout stage and
``-j 4`` per sign-off run, part of it beside a development sign-off of the
ECO on another build. The figures of ``lli_top_eco`` in ``runs/signoff.csv``
come from this run.

.. code-block:: text

   SIGNOFF PASS lli_shard: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   SIGNOFF PASS lli_top_eco: 32 passed; not applicable: antenna, record
   own-checks: PASS (final)

The ECO
-------

``eco/rtl.patch`` adds the stall register to the drain and the counter and
its read index to the register block. ``make eco-src`` applies it, and the
bench's patch, to a copy of ``rtl/``, ``tb/`` and ``tests/``, which synthesis
then reads with release 1.1's script and constraints. No tool here computes a
functional patch, so ``flow/eco_cones.py`` does. It gives every net of the
two netlists a signature (its value under random patterns drawn per register,
port and macro output by name, in blocks of different bias, with the set of
those leaves it depends on, and the cells' functions taken from Liberty) and
finds 98 endpoints whose signature changed: the 32 D pins of
``u_registers.access_read_data``, and the D and clock pins of the 33 new
registers. A structural signature had found 845, because synthesis of the
patched RTL maps unchanged logic differently. For each changed endpoint the
script copies the new cone down to the first net that the routed design
already has, which gives 287 cells. Equal signatures are taken as equal
functions; the sign-off's ``equiv`` and ``rtl`` checks are the proof.

``flow/eco_patch.tcl`` then works on ``build/lli_top/final.odb``, release
1.1's routed top. It creates the cells and the registers (as scan flops),
moves the endpoints to the new cones, and removes the 202 cells that then
drive nothing, sweeping only from the endpoints' old nets. New cells start
at the mean of the cells they connect to, a new register at its D input's
alone, and the legalizer places them with every unchanged cell locked.
Repair runs with every unchanged cell set dont-touch, so it sizes and buffers
only new cells. The fillers of release 1.1 come back under their names where
no new cell stands (1,898 made way), only the changed nets lose their wires,
and an incremental global route and a detailed route draw them again. The
clock tree is not rebuilt.

================================= ================ ================
Figure                            Release 1.1      Release 1.2
================================= ================ ================
Layout time, eight threads        115 s, netlist   74 s, cones to
                                  to final files   final files
Placed cells at the top           16,640           16,814
Logic cells, registers            5,988, 1,927     6,164, 1,960
Cell area                         2,024.0 um2      2,050.6 um2
Cells added, removed              n/a              377, 203
Cells resized, moved              n/a              0, 0
Nets rerouted                     n/a              2,632
Wire length, vias                 368,552 um,      372,008 um,
                                  155,130          157,958
Power at TT, leakage              238.22 mW,       238.18 mW,
                                  1.0521 mW        1.0525 mW
Static IR drop, VDD / VSS         1.00% / 1.61%    1.00% / 1.61%
Scan chains 2 and 6               1,540 and 1,539  1,541 and 1,571
================================= ================ ================

The first version placed each new cell at the mean of all its neighbours,
which drew the stall register 180 um north of the drain, to its counter; a
register now follows its D input alone. A second fault was that the new
registers were created with bare brackets in their names while the routed
design's bus-bit registers carry escaped ones, so sign-off found 78 nets
without parasitics; the names are escaped now. Both were found on the
development build before this run.

Where the counter stands
~~~~~~~~~~~~~~~~~~~~~~~~

In the placed release 1.1 top the drain pins (``drain_valid`` at y = 81.7 um,
``drain_ready`` at 81.6 um) sit on the west edge, 225 um south of the
register block, whose counters stand around (17, 306) um. ``drain_ready`` has
the drain's input budget, so the stall condition is registered at the drain:
``u_drain.stall`` stands beside ``u_drain.drain_valid`` and takes
``drain_valid & ~drain_ready`` through one gate, and the 225 um to the
counter come after it, on a path with a whole cycle. The counter
(``u_registers.drain_stalls``) stands among the other counters, next to the
read-data registers whose cones it joins. Its count therefore lags the port by
two cycles, the same as the other counters.

Clock leaves and scan chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new register takes the nearest existing leaf of ``core_clk`` that no
clock gate feeds, at most four new sinks a leaf, so that no leaf's load grows
by more than a few percent. The stall register is on
``clknet_leaf_45_core_clk`` (its driver 16.1 um away); the 32 counter bits
are on 13 leaves (``clknet_leaf_20``, ``24``, ``28``, ``30``, ``32`` to ``36``,
``38``, ``39``, ``41`` and ``45_core_clk``), with at most four new sinks on one. The registers go into the ``core_clk`` chain that passes
nearest: the stall register ahead of ``u_drain.drain_valid``, and the counter
bits, in a nearest-neighbour order, ahead of ``u_registers.errors[2]``.
The stall register lengthens chain 2 from 1,540 to 1,541 flops, which now
inverts, and the counter chain 6 from 1,539 to 1,571; ``check-scan`` traces
and shifts all nine chains of the ECO's top.

Timing and skew
---------------

Setup, hold and the figures of the frozen check are sign-off's; the flat
figures are the own check's (``check-timing``) on the shard and the ECO's top.

================================ ================== ==================
Figure                           Release 1.1 (r16)  Release 1.2 (r18)
================================ ================== ==================
Top setup WNS, func SS           +100.6 ps          +84.1 ps
Top hold WNS, FF                 +11.1 ps           +10.0 ps
Flat setup WNS, SS / FF          +44.2 / +407.3 ps  +44.2 / +400.9 ps
Flat hold WNS, SS / FF           +31.2 / +10.4 ps   +31.2 / +10.4 ps
Coupling bound, top setup at SS  +48.0 ps           +29.6 ps
================================ ================== ==================

The top's worst setup path is still ``u_segment.ret_pos[0]`` into
``u_shard3/ret_pos[0]``. It lost 16.5 ps because the shards' clock now comes
about 15 ps earlier, without the delay buffer ahead of their splitter. The
worst hold at FF is the new path from ``drain_ready`` into the stall
register, which the ECO's repair brought to its 10 ps margin with one hold
buffer. The coupling bound at the top (grounded wires on every reserved M7
track) falls by the same 15 ps or so and still holds.

The skew shares
~~~~~~~~~~~~~~~

Release 1.1 overran two skew shares (Line log index: floorplan, Clock
distribution). We traced them on its database with
``scripts/checks/clock_paths.tcl``, one corner a session. Seven of the eight
page-buffer SRAM clock buffers hang on one net, ``clknet_3_9_0_core_clk``,
from the BUFx16f ``clkbuf_3_9_0_core_clk``: a 108 um drop on M7 and 173 um
along the row on M6, 328.7 um of minimum-width wire (4.69 kOhm, 38.5 fF).
That net alone gives 58 to 80 ps of wire delay and 180 to 240 ps of slew at
the SRAM buffers, which makes each of them 14 to 17 ps slower at SS.
``u_ram0`` is not on it: its buffer hangs on a short net of another branch,
one buffer deeper. From ``u_ram0`` to ``u_ram7`` the difference is +70.4 ps of
wire and -16.6 ps of cell delay at SS (+72.4 and -10.5 ps at FF). Wire delay
does not scale with the corner, so at FF, where cell delay is about 45% less,
the range grows. The top's registers alone spread over 20.3 ps at SS and
30.6 ps at FF. The centres' distance at SS was mostly the branch balance: with
registers only the top's centre lay 23.0 ps before the shards', and the
balance had put one delay buffer, ``clock_delay_0``, ahead of the shards'
splitter on estimated parasitics.

Both causes lie in clock drivers that an ECO can touch without a new tree.
The ECO adds ``clkbuf_sram_row`` (BUFx16f) in the row's middle gap at
(124.0, 4.86) um, fed from ``clknet_3_9_0_core_clk``, and moves all eight
SRAM clock buffers onto it; it removes ``clock_delay_0``, so ``clock_split``
takes the port net. Each touched clock cell is listed under ``except`` in
``signoff/lli_top_eco.frozen.toml``.

================================ ========== ========== ========== ==========
Figure (flat timing)             r16, SS    r16, FF    r18, SS    r18, FF
================================ ========== ========== ========== ==========
Inside one shard (35)            28.0 ps    22.5 ps    28.0 ps    22.5 ps
All four shards (40)             29.5 ps    23.5 ps    29.5 ps    23.5 ps
Top registers and SRAMs (45)     53.8 ps    62.0 ps    28.8 ps    38.1 ps
Between the centres (20)         28.1 ps    7.6 ps     5.5 ps     9.2 ps
Skew through the hierarchy (100) 69.8 ps    62.0 ps    34.7 ps    40.0 ps
================================ ========== ========== ========== ==========

At SS the top's centre lies 5.5 ps before the shards', at FF 9.2 ps after.
The trunk slew at the shards' pins stays 51.7 to 54.1 ps at TT
(``check-trunk-slew``).

For the next full build the clock tree stage should give the SRAM row its own
driver in the middle of the row before the tree is evened out and the
branches balanced, and the balance should be held to the flat check's
figure, not to the estimate.

Global route usage
------------------

The congestion picture draws only overflowing edges, so with none it shows
nothing. ``make top-usage-image shard-usage-image`` (``flow/route_usage.tcl``
and ``flow/usage_image.py``) draws the global route's use per gcell:
tracks used by wires over free tracks, summed over the layers of each
direction, the fuller direction shown. The free tracks come from a second
global route in the same session with every net skipped, so blockages and
the layer adjustments are not counted as use. The figures and
``doc/lli_top_usage.png`` and ``doc/lli_shard_usage.png`` come from release
1.1's global-routed databases (run r16); the ECO routes only its own nets
after that stage.

========= ======== ======= ============= ============= ==========
Level     Gcells   Highest Above 80%     Above 90%     Above 100%
========= ======== ======= ============= ============= ==========
lli_top   337,014  100.0%  5,658 (1.68%) 2,862 (0.85%) 0
lli_shard 36,864   100.0%  2,149 (5.83%) 675 (1.83%)   0
========= ======== ======= ============= ============= ==========

At the top, 1,592 of the gcells above 90% lie over the page-buffer SRAMs on
M6, the only east-west layer there, where three of nine tracks are free at
the strap crossings and all three are used; 768 lie in four M7 columns over
``u_shard3`` (x 185.8 to 191.5 um); 412 along the north edge of the
page-buffer row and 39 in the west column. The spine reaches 75% at most. In
the shard, 406 lie over the bloom register files on M6 and 269 in the centre
channel, on M3 beside the west banks' pins. A next change at the top will
crowd first along the page-buffer row and over ``u_shard3``. The 100%
readings lie where only a few tracks are free, full to the adjusted capacity
and not over it.

The repair buffers over the hardened blocks
-------------------------------------------

This is an analysis of release 1.1's databases (run r16), with no change
made. The global route stage's ``repair_design`` added 4,615 buffers (3,963
``load_slew``, 641 ``max_length`` and 11 ``wire``), not the 4,585 of a trial
build in run r15; the r16 log reads "Inserted 4615 buffers in 4049 nets".
We found them by replaying that stage on release 1.1's ``cts.odb`` with the
flow's own set-up and listing the new instances after each step; the replay
gave the release log's numbers and names. All 4,615 are in the final
database. Power is the sign-off's own power run at TT repeated with its
inputs (TT Liberty, TT parasitics, the workload activity), whose
per-instance figures equal the sign-off's.

=============== ========== =================== ======= ==================================
Figure          Buffers    Top standard cells  Share   Wider base
=============== ========== =================== ======= ==================================
Count           4,615      16,640              27.7%
Cell area       450.8 um2  2,024.0 um2         22.3%   1.29% of 35,056.8 um2 placed,
                                                       taps and fillers included
Leakage, TT     4.61 uW    20.89 uW            22.0%   0.44% of 1.052 mW with the SRAMs
Total, TT       2.902 mW   9.632 mW            30.1%   1.22% of the top's 238.22 mW
=============== ========== =================== ======= ==================================

The switching power is booked on the nets the buffers drive, most of which
would switch without them, so 2.9 mW overstates their cost; their own
internal and leakage power is 0.93 mW. None stands over a shard or in the
channels, which are placement blockages: 1,942 stand between and above the
page-buffer SRAMs, 1,097 in the south field under ``u_shard2`` and
``u_shard3``, and 1,576 in the west column. By net, 2,022 serve the
page-buffer SRAMs' pins (``wd_in`` and ``rd_out``), 1,631 the top's own logic,
754 the nets into shard pins (743 of them on 106 nets that reach all four
shards: ``lk_addr``, ``ins_addr``, ``ins_slot`` and the ``scan_en`` tree), 138
the ports and 70 shard outputs. How many of them answer switching neighbours
rather than plain slew or length was not found, since their names do not
say; a trial in run r15 without that repair put in 16.

What was not run
----------------

- ``make own-checks`` asks for the top's abstract, whose rule reads the stage
  digests, and the checks run at four threads, which is part of every digest.
  So in this run, as in runs r16 and r17, the own checks rebuilt both levels
  and the ECO at four threads after the sign-off, and the checks from the
  compliance check on read the rebuilt databases. The rebuilt DEFs of both
  release 1.1 levels are byte for byte those of release 1.1 (sha256
  ``4945eab0`` and ``e5f64c70``); the rebuilt ECO top was not compared with the
  signed-off one. The release commit names the abstract in the recipe only,
  so that the own checks no longer rebuild anything.
- The equivalence checker's own proof of the ECO's netlist
  (``make eco-equiv``) ended without an answer on a first try without the
  resets. After this run the job got both resets, held for three cycles, and
  the checker proved the netlist of this build (SHA-256 of ``final.v``
  beginning ``db9267644f72dac7``) equal to the patched RTL (exit 0, mode
  replace, ``scan_en`` held at 0, 12 boxes compared at their pins). The
  sign-off's ``equiv`` and ``rtl`` checks had passed in the run itself.
- None of the drawn mutants falls in the new logic, so the planted fault in
  ``signoff/lli_top_eco.toml`` stands for it (``faults`` passed, 208 s).
- The skew trace and the two ECO changes to the clock were estimated before
  the run on placement parasitics; the table above is the routed result.
- Crosstalk from switching chip wires is still not analysed, and the repair
  buffers over the blocks were analysed, not changed.
