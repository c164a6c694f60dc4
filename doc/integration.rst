Line log index: integration
===========================

The line log index is delivered as one hard block, ``lli_top``, of 270.216 x
405.270 um with the four shards inside it. It takes two clocks (``core_clk``
at 1 GHz from release 3.0, 900 MHz before, and ``reg_clk`` at 50 MHz), has all its signal pins on the west
edge and its supply pins on M9, and leaves one M7 track in four free over the
whole block for the controller's own nets. What the ports do is in Line log
index: interface. How the block is laid out is in Line log index: floorplan.

The tables below marked as generated are written by
``scripts/integration_tables.py`` from the hand-off views of the release build
(``python3 scripts/integration_tables.py`` from the top of the checkout). Run
it again whenever the views are rebuilt. It stops with an error rather than
write a table it could not fill from the views.

Hand-off views
--------------

``make handoff`` gathers the views of both levels, each from the same routed
database as its compliance report, into ``build/handoff/LEVEL/``.
``make check-handoff`` then loads them as a chip flow would: the top's
netlist with the shard's Liberty view, its parasitics and each mode's SDC,
one session per mode and corner, and both levels' GDS and LEF in a layout
reader.

======================== ==================================== =====================================
View                     File                                 Notes
======================== ==================================== =====================================
GDS                      ``LEVEL.gds``                        The top's holds the shard's layout
LEF abstract             ``LEVEL.lef``                        Pins, supply straps, obstructions
Liberty per corner       ``LEVEL_SS.lib``,                    From the extracted parasitics
                         ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
Netlist                  ``LEVEL.v``                          Final netlist, scan stitched
SPEF                     ``LEVEL.spef``                       One file for all corners, because
                                                              ASAP7 has one set of extraction rules
SDC per mode             ``LEVEL.func.sdc``,                  Budgets resolved against the block's
                         ``LEVEL.shift.sdc``                  own clock arrival
Compliance report        ``LEVEL.compliance.rpt``             Trunk layers, padding, reserved tracks
Checksums                ``SHA256SUMS``                       Of every file above
======================== ==================================== =====================================

Use the written SDC files rather than the sources in ``constraints/``. The
sources find their reference clock pins with a procedure of the sign-off
command, which a chip flow will not have. A chip that times the block as a
macro needs only the top's views. The shard's views serve a flat analysis.

Pins
----

All signal pins are on the west edge, on M4 at a 0.096 um pitch, except the
two clocks, which are on M6. The groups run from north to south as register
port, lookup, spine (``core_clk``, core reset and scan), response, append
control and address, append data and drain, as Line log index: floorplan,
West-edge pins explains. Positions are pin centres.

The pins follow the order of Line log index: interface, Pin order. Within a
group the ports come in the order of their table rows, and every bus runs by
bit index with bit 0 at its south end, so a chip can join each bus to its own
bit by bit without crossing it. The column "Bit order" reads "index" for such
a bus. ``flow/lli_top/west_pins.txt`` lists every pin from north to south,
and ``make check-handoff`` checks the delivered LEF against it. The same
target fails if the outline or any pin of the delivered LEF differs from
release 1.2's, listed shape by shape in ``doc/generated/lli_top_pins.txt``.

.. include:: generated/pins.rst

Modes
-----

========== =========== ================= ================= =====================
Mode       ``scan_en`` ``core_clk``      ``reg_clk``       Constraints
========== =========== ================= ================= =====================
func       0           1.000 ns          20 ns             ``lli_top.func.sdc``
shift      1           10 ns             10 ns             ``lli_top.shift.sdc``
========== =========== ================= ================= =====================

Each mode sets ``scan_en`` by case analysis and is timed on its own. Capture
is timed by the functional mode. Both modes carry 30 ps setup and 8 ps hold
uncertainty on each clock and 5% OCV. The SRAM views exist at the typical
corner only, so their cell delays get a further 10% each way.

``core_clk`` and ``reg_clk`` are asynchronous in both modes. Each crossing
between them ends in a two-flop synchronizer or carries handshake data that is
held still until the synchronized request or acknowledge has arrived. The
block bounds each such path with ``set_max_delay`` of one ``core_clk`` period
(one shift period in shift), measured without clock latency, and has no hold
check across. In a flat chip analysis keep these exceptions. A clock group
that declares the two clocks asynchronous would override them and leave the
crossings untimed.

The block's own paths from ``scan_en`` carry no setup check, because it is
taken to change only between shift and capture, while the clocks are stopped.
The chip must switch it that way.

Clocks
------

The Liberty views publish each clock's insertion delay as the minimum and
maximum clock tree path from the pin to the block's clock sinks. The skew is
the difference of the two. The chip's clock tree should deliver ``core_clk``
to the block's pin ahead of its partners' registers by the insertion delay at
each corner. Generated from ``lli_top_SS.lib`` and ``lli_top_FF.lib``:

.. include:: generated/clocks.rst

The flat check of release 3.2's record run (run r36) measured the spreads
below, narrower than the Liberty's. Generated from that run's flat timing
reports:

.. include:: generated/spread.rst

The two figures count different things. The Liberty's minimum and maximum
clock tree paths run from the pin to every ``core_clk`` sink of the block, the
shards' registers included through the shard's own view at the slew that
reaches its clock pin, without OCV derates and over both the early and the late
delay of each path. At SS the earliest sink is a shard register and the latest
a top register. The flat check counts only the late arrival at every register
and SRAM clock pin of both levels, with the 5% derate, which is how the skew
budget of Line log index: floorplan, Clock distribution is measured. The
chip's clock tree must balance on the Liberty values, which are the ones its
timing sees.

Each output's clock-to-output appears twice in the views. The group with
``sdf_cond : "1'b1"`` holds the early times and the group without it the late
ones, so a timing session takes the first for hold and the second for setup.
``make check-handoff`` loads each corner's view in a chip netlist of its own
around one ``lli_top`` instance, without a warning, and checks that the early
arrival at a rising output comes before the late one and that the clock tree
paths are read.

Shard views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is laid out and timed with the shard's timing views, so we compare
them with the flat timing of the routed top, which reads the shard's netlist
and parasitics in every copy. ``make check-view-correlation`` does this at SS
and FF for each port group of the shard, taking the worst pin of the group on
each side. The clock tree paths and the mean clock arrival are taken from the
shard's clock pin at the slew the top delivers there (62 to 69 ps at SS). Input
setup and hold and each output's clock-to-output are taken at the slews and
loads of the routed top, and both sides carry the top's derates. A view
figure more than 10 ps from the flat one fails the check.

The Liberty views agreed within 3 ps from the start. The mean clock arrival
that the budget view reads was 28 ps too late at SS (229.9 against 201.5 ps)
and 12 ps at FF in release 3.1, because the abstract stage counted the delay
of the port's driving cell into it. It is now taken at the same slew without
that delay (run r35). Generated from the check's reports of release 3.2's
record run (run r36):

.. include:: generated/correlation.rst

Resets
------

============== ========================================================================
Port           What the integrator must guarantee
============== ========================================================================
``core_clk``   1 GHz with jitter inside the 30 ps setup uncertainty. It must run while
               ``core_rst_n`` is asserted.
``reg_clk``    50 MHz, of any phase against ``core_clk``. It must run while either
               reset is asserted.
``core_rst_n`` Asserted and released synchronously to ``core_clk``, within the request
               port's 400 ps budget, and held low for at least 40 ns (40 cycles).
``reg_rst_n``  Asserted and released synchronously to ``reg_clk``, within the register
               port's 8 ns budget, and held low for at least 40 ns (2 cycles).
============== ========================================================================

Both resets are synchronous and active low, and the block has no reset
synchronizer of its own. Each reset input goes straight to registers, so it
must come from the chip's reset synchronizer of that clock. The 40 ns length
covers the core pipelines, the handshake synchronizers and a register request
that was pending before both resets (Line log index: specification, Resets).

The resets are independent. Either may be asserted alone, at any time and in
any order, and the other domain keeps working. Outside its resets either clock
may stop, and a register access in flight then waits for it. After ``core_rst_n`` the ready
outputs stay low until initialization ends, at most 300 cycles later.

Register port timing
--------------------

The master must be clocked by ``reg_clk``. ``cfg_req`` goes into one
register and not into a synchronizer, so an asynchronous master would have to
synchronize ``cfg_ack`` itself and launch its request from ``reg_clk``. All
``cfg_*`` inputs are sampled on the rising edge of ``reg_clk`` and may take up
to 8 ns of the 20 ns period outside the block. ``cfg_ack`` and ``cfg_rdata``
come from registers on the rising edge, and the master has 8 ns for its wire
and setup before the next edge.

From the register port's RTL, the earliest access runs as below, where the
master raises ``cfg_req`` after edge *n* of ``reg_clk``:

============ =========================================================
Edge         Event
============ =========================================================
*n* + 1      The block registers ``cfg_req``.
*n* + 2      It takes ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and
             passes the access to the core domain.
*n* + 5      It raises ``cfg_ack``, with ``cfg_rdata`` loaded at the
             same edge. A core reset or a slow core adds edges here.
*m*          The master, having seen ``cfg_ack``, lowers ``cfg_req``.
*m* + 2      The block lowers ``cfg_ack``.
============ =========================================================

At the rated clocks the round trip through the core takes a few ns of the
20 ns period, so ``cfg_ack`` rises at *n* + 5 unless a core reset or a stopped
``core_clk`` delays it, and falls at *m* + 2.

``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` must stay stable from the rise
of ``cfg_req`` until ``cfg_ack`` is seen. ``cfg_rdata`` is loaded at every
acknowledge, on a write with the register's value from before the write, and
holds until the next acknowledge, so it is valid for as long as ``cfg_ack`` is
high.

Port budgets
------------

A budget is the time a path may take outside the block. The functional
budgets come from the top's locked sign-off limits: 400 ps for the append and
lookup requests, 450 ps for the response and 500 ps for the drain, out of the
1.000 ns period of release 3.0 (1.111 ns before), and 8 ns of the 20 ns period for the register port. The core
reset and the scan ports are timed like the requests in functional mode and
the register reset like the register port. In shift every port has 40% of the
10 ns period. Minimum delays are 0 throughout.

The budgets are counted from the clock arrival at one register of each clock
in the block, named in the SDC, and not from the clock pin. The SDC values are
therefore exact only with the block's own clock tree, which is why the chip
should use the written SDC files. Generated from ``lli_top.func.sdc`` and
``lli_top.shift.sdc``:

.. include:: generated/budgets.rst

The SDC drives every input through a BUFx4 and loads every output with 5 fF,
the fabric's boundary stage of Line log index: specification, Host fabric
ports. The table gives, for each output group at SS, the largest load on every
port of the group at which the output budget still holds, and the largest at
which the block's output drivers stay within the kit's 320 ps slew limit. The
smaller of the two is the limit. A weaker driver than the SDC assumes must be
timed again with the Liberty views.

.. include:: generated/output_loads.rst

Every output comes from a register next to its pin, and every input goes to a
register next to its pin through at most that register's enable logic. The
exception is ``drain_ready``, which drives the load enable of the drain output
registers directly.

Power
-----

``VDD`` and ``VSS`` are pins on M9. Generated from ``lli_top.lef``:

.. include:: generated/supply_pins.rst

The block was analysed for IR drop with supply bumps on these straps. Each
rail's bumps are the sources of the top's IR analysis, and a chip grid must
feed the straps at least as well. Generated from the power sources of the
top's sign-off configuration, which the bump script writes:

.. include:: generated/bumps.rst

Every 16 um pad lies on the block and on its M9 strap, so the analysis feeds
each bump at all nine points.

Static drop is limited to 2.5% per rail, 1.9% in the top's grid from the
bumps to the shards' M6 pins and 0.6% inside a shard (Line log index:
floorplan, IR drop). M8 and M9 over the block belong to its power mesh, so the
chip must route no signal over the block on them.

The drop figures are from the IR analysis of release 3.2's record run (run
r36), static, with the supplies at the bump points above and each shard drawing
its own power on the workload. Generated from that run's sign-off reports:

.. include:: generated/ir.rst

Since release 3.1 a shard's power follows its traffic, because each SRAM clock
runs only in the cycles that access the macro. A shard that takes every lookup
(one present line polled each cycle) runs six of its eight SRAM clocks in every
cycle. The grid's drop with every SRAM clock running, and the current step of a
burst of lookups after an idle period, are given in Line log index: floorplan,
Power. Dynamic drop was not analysed.

Reserved M7 tracks
------------------

Every fourth M7 track is empty over the whole block for the controller's own
nets. The LEF obstructs M1 to M6, M8 and M9 over the whole block, and M7
everywhere except an opening over each reserved track, so a chip router
reading the LEF sees the tracks open without further input. A chip net may use
any of them across the block at the minimum width (0.032 um), and nothing else
on M7.

A minimum-width wire on a reserved track keeps the kit's spacing to
everything the block draws: 0.032 um to the top's own signal wires on the
neighbouring tracks, which are of minimum width too, and at least the 0.072 um
that the table asks next to any wider shape. The openings are drawn so that a
router that spaces to an obstruction by its drawn width reads them the same
way. Each opening is 0.096 um wide, centred on its track. Beside it the
obstruction begins with a 0.032 um strip over the neighbouring track, which
covers the top's wires there, and the wider obstruction starts 0.008 um
further out, 0.072 um from a wire on the reserved track. Generated from
``lli_top.lef`` and the compliance report:

.. include:: generated/reserved_tracks.rst

What a wire on the reserved tracks does to the block's timing was bounded,
not analysed in full. Each level was extracted with a grounded minimum-width
M7 wire on every reserved track (the top) or on every M7 track over the die
(a shard), and timed alone at SS and FF (Line log index: floorplan, Metal over
the blocks). Every setup and hold margin holds with grounded wires in release
3.2's record run (run r36).

Sign-off makes no crosstalk analysis, so setup at SS is also timed with the
coupling from the block's nets to those wires counted twice, as from wires
that switch against them. This is done for each level alone and for the flat
top with the shard in every copy, and setup must stay at zero or above in all
three. Note that the coupling to the wires is larger than the capacitance
they add (1.4 times in a shard, 2.1 times at the top), because they take over
capacitance that the nets had to the layers above. The bound therefore costs
far more than twice the grounded one. On release 3.1's layout it failed at
the top (-17.3 ps), in the shard (-2.9 ps) and in the flat timing (-11.4 ps),
on the long wires from the top's registers into the shards and, in the shard,
on the path into an SRAM's address, with the clock trunks among the nets that
couple most. From release 3.2 the ECO round of each level repairs setup under
this bound (Line log index: floorplan, Metal over the blocks).

Up to release 3.2 these notes said that hold needs no such bound, because its
best case is the layout without the wires. That was wrong. For the same
reason as above, a wire that switches with a block net takes away more
capacitance than the wires add, so the net is lighter than in the layout
without them. From release 3.3 hold at FF is also timed with the coupling to
the wires counted as zero, at each level and flat, and must stay at zero or
above.

The table is generated from the reports of ``make check-coupling`` (in
``build/checks/final/coupling`` and its ``flat``, ``switching`` and ``quiet``
folders) of release 3.3's record run:

.. include:: generated/coupling.rst

Crosstalk
~~~~~~~~~

The block's own nets couple far more to each other than to the chip's wires:
70 to 80% of a net's wire capacitance is coupling, and sign-off grounds all
of it. The crosstalk bound (Line log index: floorplan, Crosstalk bound)
counts every coupling twice on late paths and as zero on early paths, except
where switching windows show that the two nets cannot switch together, and
times setup at SS and hold at FF at each level and flat. Generated from the
same reports:

.. include:: generated/crosstalk.rst

Setup and hold under the crosstalk bound are below zero at both levels and
flat, and stand as listed misses (``signoff/pending``). The paths across the
boundary that the bounds hit in release 3.3's record run are these. In setup
at SS, ``u_shard3``'s ``st_clear_busy[1]`` into ``u_segment.clear_busy[1]``
(-212.9 ps at the top alone, -252.9 ps flat, the flat worst path), limited by
the spread of the clock between the shard's launch and the top's capture. In
hold at FF, the shard's outputs ``res_slot`` of ``u_shard3`` into
``u_response.merged_slot`` (-55.8 ps flat in functional mode, -70.2 ps in
shift mode), the top's inputs ``core_rst_n`` and ``req_wr_data`` into their
first registers (-36.5 and -32.9 ps), and the shard's inputs ``ins_slot`` and
``ins_addr`` into their arrival registers (-27.4 ps), all limited by the
clock: the capture clock's late side against the launch's early side. Under
the switching chip wires alone, the worst flat setup path runs inside the
shards from a window entry into a bank's address (+15.9 ps).

The glitch screen bounds the noise on every clock net and on every net of the
crossings between ``reg_clk`` and ``core_clk`` (Line log index: floorplan,
Glitch screen). Generated from the reports of ``make check-glitch``:

.. include:: generated/glitch.rst

Not analysed: crosstalk of chip wires wider than the minimum, noise on data
nets other than the crossings, and any metal on M8 and M9, which the chip must
leave to the block's power mesh.

Scan
----

There are nine chains, each on one clock. Chain *k*, for *k* = 0 to 7, runs
from ``scan_in[k]`` through chain *k* mod 2 of shard *k*/2 (rounded down),
then through its share of the top's ``core_clk`` flops, to ``scan_out[k]``.
Chain 8 holds the top's ``reg_clk`` flops. The lengths are counted in the
delivered netlists, by following each chain from its ``scan_in`` through the
scan inputs of the flops and the shards' chains to its ``scan_out``, so they
include flops stitched in after the scan stage, such as those of an ECO. The
table is not written if a chain runs otherwise than described here, if a chain
with an odd number of flops does not invert, or if a scan flop is on no chain.
Generated from ``lli_top.v`` and ``lli_shard.v``:

.. include:: generated/scan_chains.rst

The SDFH scan flop has only a QN output, so each flop inverts and a chain with
an odd number of flops inverts as a whole. Shift runs at 100 MHz on both
clocks with ``scan_en`` at 1, and the tester has 40% of the period (4 ns) on
every port. Clock gates have ``scan_en`` on their test enable, so gated flops
shift too. No chain crosses between the clocks, and none ends on the first
stage of a synchronizer. In functional mode ``scan_en`` must be 0.

Estimates
---------

The SRAMs (``fakeram_256x128`` in the page buffer, ``fakeram_256x64`` and
``fakeregfile_128x64`` in the shards) are stand-ins. Their Liberty views
exist at the typical corner only and they have no layout. As a result:

- Timing through an SRAM is an estimate at every corner, derated by 10% each
  way in the SDC.
- Their power is a fixed figure per macro (Line log index: floorplan, IR
  drop), so the block's power and IR drop are estimates.
- Their cells in the GDS are empty, and layout checks of the chip see nothing
  inside them.
- The shard clocks each SRAM port through a clock gate of its own, so a macro's
  clock stops in every cycle that does not access it. A real SRAM must keep its
  contents and hold its read data while its clock is stopped, and must need no
  free-running clock.

The real SRAMs must be placed into the same footprints and pins, and the
block's timing, power and IR drop must then be checked again.
