Line log index: floorplan
=========================

The line log index is laid out in two levels. The shard ``lli_shard`` is
hardened once and placed four times in the top ``lli_top`` as ``u_shard0`` to
``u_shard3``. The shard ports all face a horizontal channel between the two rows
of shards, which we call the spine. The top's own logic sits in a column along
the west edge, where all the host pins are, and the eight page-buffer SRAMs
form a row along the south edge. The shard's size follows from its synthesis,
and the top's size follows from the shard.

The scripts are ``flow/lli_shard/floorplan.tcl``, ``flow/lli_top/floorplan.tcl``,
the two ``pdn.tcl`` and ``flow/lli_top/clock_trunk.tcl``, with their numbers in
each level's ``settings.tcl``. The pictures below are of the placed levels
(``make shard-image top-image``).

.. figure:: lli_shard.png
   :width: 40%

   Placed shard: banks on the west and east edges, bloom regfiles above the
   south-edge ports.

.. figure:: lli_top.png
   :width: 50%

   Placed top: shards in the north-east, logic column on the west edge,
   page-buffer row on the south edge.

Shard
-----

Size
~~~~

Starting utilization is standard cells and macros over the core area, after
scan insertion and before taps, padding, the clock tree and repair. The
floorplan stage reads the synthesized netlist, counts each flop at the size
of the scan flop that will replace it, and makes the core the smallest square
that holds that area at 52%.

The shard's synthesis (synthesis log and report of ``lli_shard``) gave 16,099
cells, 2,619 of them flops, with ``WINDOW_DEPTH`` at 24. The sum is:

=============================================== ============
Item                                            Area (um2)
=============================================== ============
Standard cells as synthesized                   2,219.4
Scan flops in place of 2,619 flops (+0.0729)    190.9
Four ``fakeram_256x64`` (16.72 x 42.0 um)       2,809.0
Two ``fakeregfile_128x64`` (8.36 x 33.6 um)     561.8
Total                                           5,781.1
=============================================== ============

An SDFH flop is one site (0.27 um) wider than the DFFHQN it replaces, which
gives the 0.0729 um2 each. The macros are counted at their LEF outline.

The side is sqrt(5,781.1 / 0.52) = 105.44 um. The width is rounded up to
whole sites (0.054 um) and the height to whole rows (0.27 um), and a margin of
2.16 um is added on each side:

============== ===================== =====================
Outline        Width (um)            Height (um)
============== ===================== =====================
Core           105.462 (1,953 sites) 105.570 (391 rows)
Die            109.782               109.890
============== ===================== =====================

That is 5,781.1 over 11,133.6 um2, or 51.92%. These are the figures that the
shard's floorplan log prints.

This outline is the shard's from release 2.0 on, and the top's floorplan,
spine and pins rest on it. The netlist of release 3.0, synthesized against
the port budgets of 1.0 ns, counts 5,783.8 um2, which at 52% would round the
square up by one site pair. So the core is now a setting of the shard
(``core_size``), and the floorplan log prints the starting utilization
instead: 51.95% for release 3.0, within the 0.5 that ``check-targets``
allows around 52%.

Macros
~~~~~~

The four banks hold 2,809 of the 3,371 um2 of macros, so they decide the
layout. They stand in two columns of two against the west and east core edges,
stacked down from the north edge, 1.08 um apart because their M4 supply pins
break the spacing rule when two banks abut. A bank has all its signal pins
on its left edge, so the west column is mirrored (``MY``). Both columns then
face their pins into a centre channel about 72 um wide, where the way hashes,
the window and the four-way compare sit. Each bank's 64 read bits reach the
cycle-7 compare within a few tens of microns, and no bank signal has to cross
another bank.

The two bloom regfiles take their read address in cycle 4, one cycle after
the input registers, so they sit near the south edge where the ports are. They are lifted 14.04 um
above the core edge to leave room for the input registers under them, and
stand either side of a 16.2 um gap at the centre with their pins facing each
other (the west one mirrored). Each macro has a 2 um halo with no rows.

A regfile's signal pins are 0.024 um squares on M4 at its edge, 0.024 um from
its own M4 supply stripes, some of them in line with a stripe. When the pin
column of the east regfile fell between two M5 tracks, the router reached its
pins with vias on the track inside the macro, whose M4 landed on the stripes,
and left 343 violations that did not close (run r26, with the outline one site
pair wider). The floorplan therefore moves the east regfile east by sites
until an M5 track runs through its pin column; at the held outline it stays
where the centre puts it (x = 63.018 um). The west regfile's pins face east,
and the track beyond them lies outside the macro.

Pins
~~~~

All 141 signal ports are on the south edge, on M5, because that edge faces
the spine once the shard sits in the top. They are placed again after the
first global placement, so that each lands near its register, and stand at
least 0.5 um apart. Packed at the layer's pitch, the 42 ``lk_addr`` pins took
8 um of edge, and the top's wires to them filled four M7 columns over
``u_shard3`` (see Wires over u_shard3). ``core_clk`` is placed apart from
them, on the M5 track nearest the middle of the south edge.

Power
~~~~~

Rails on M1 and, from release 3.0, on M2 above them follow the rows, as in
the platform's own grids. M5 straps (0.12 um wide, 2.16 um pitch) carry the
supply up to M6 straps (0.288 um wide, 4.32 um pitch), and the M6 straps are
the shard's VDD and VSS pins. The SRAMs have their supply pins on M4 along
the whole macro and are reached by the M5 straps. The shard uses nothing above
M6, so the top can run M7 over it.

With M1 rails alone, a row that ends at a macro's halo can reach its first via
of one net up to 1.9 um in, fed from one side only, where a strap pair
straddles the row's end. At 1 GHz a clock buffer at such a row end, beside the
west regfile, saw 0.70% of VSS drop (run r27), over the 0.6% allowed. The M2
rails halve a rail's resistance, and the shard's drop is 0.31% (run r29).

That figure still moved with placement, because the M5 strap pairs stand on a
2.16 um pitch that takes no notice of the macros. Beside each macro's halo the
nearest pair can straddle a rail's end, where its vias have no enclosure, and
the rail is then fed from the next pair, up to 2.16 um in, from one side only.
In release 3.1 this gave 0.47% at a clock buffer at such a row end beside the
west regfile (run r33). From release 3.2 the floorplan ends every row that
meets a macro's halo 0.2 um (``rail_feed_margin``) past the nearest strap pair
inside it, from the same stripe settings (``strap_m5``) that the grid stage
uses, and the grid stage stops if any such row end lacks a VDD and a VSS strap
within 0.2 to 0.57 um of it. Each row is then fed from a strap pair at both of
its ends. Rows keep their ends at the core's edges, where the first pair lies
0.45 um (east) and 1.02 um (west) in. The shortened rows cost 5% of the row
area, which the shard's 52% starting utilization, reckoned over the core,
does not count.

The SRAMs draw their energy on every clock edge, enabled or not (1.345 pJ an
edge in their Liberty views, 2.69 mW a clock pin at 1 GHz), and up to release
3.0 their clocks ran in every cycle, so they took 40.4 of the shard's 44.7 mW
on the workload (run r29; 18.0 mW of it is the fixed figure per macro of the
sign-off limits). From release 3.1 each of the eight SRAM clock pins has a
clock gate of its own, enabled by the macro's own enable (``ce_in`` of a bank,
``ren_in`` and ``wen_in`` of a regfile), with ``scan_en`` forcing it on. On the
workload the banks are enabled in 56 to 62% of the cycles, the regfile reads in
20% and the writes in 25%, and the shard draws 31.9 mW (run r31). The power
now follows the traffic: a shard that takes every lookup runs six of its eight
SRAM clocks in every cycle, and a burst of lookups after an idle period starts
up to 16 mW of SRAM clocks (six pins at 2.69 mW) within three cycles. The top's
static IR analysis draws each shard at its workload power. With every SRAM
clock running, release 3.0's block had 1.718% on VSS against its 1.9% (run
r29), on the same grid. Dynamic drop is not analysed.

Clock
~~~~~

The clock enters at the middle of the south edge and is built as an ordinary
balanced tree. The clock nets that reach no register (the trunk) are routed
on M5 and M6. The tree is asked for 30 ps of skew, inside the 35 ps share of
a shard. The eight SRAM clock pins (``clk`` of each bank, ``wclk`` and
``rclk`` of each regfile) load about 25 fF each, as much as a whole leaf, so
they are taken off the tree while it is built. Each is then driven from beside
the pin, from the parent of the nearest register leaf, which puts it at the
depth of the registers. Up to release 3.0 the driver was a buffer of its own
(BUFx12f, 27 ps into the pin at SS). From release 3.1 it is the pin's clock
gate, moved there and sized to ICGx8DC (30 ps), so that the gate's enable is
timed at the parent net, one buffer before the registers, with a setup of
about 80 ps at SS against the macro's 50 ps. The bank enables, which had 84 ps
of slack at the macros in release 3.0 (run r29), keep 73 to 99 ps at the gates
(run r33).

At the clock tree stage (shard clock tree log, placement parasitics, SS) the
tree reached 2,619 registers at 188.1 to 205.6 ps, a skew of 17.6 ps.

A tree buffer that takes SRAM clock gates on its net is sized to BUFx12f
(``sram_parent_buffer``). Left at the tree builder's size, a BUFx4 that took
three gates and two leaves drove 30 fF at a slew of 102 ps in one build, and
the outputs that it clocked missed their budget by 17.5 ps.

Shard port budgets
~~~~~~~~~~~~~~~~~~

The shard is signed off alone, with a share of the period given to the top
outside each port, counted from the mean clock arrival at the shard's
registers (the shard's functional constraints). Every port meets a register
at its pin, so the shard needs little of the period: about 100 ps for an input
(its buffer, the wire and the setup) and about 190 ps for an output, which
drives the spine's 42 fF from a flop clocked up to 15 ps after the mean. The
top needs the rest, mostly for the spine. Up to release 2.1 each port had 60%
outside (667 ps).

For 1.0 ns the budgets were derived again from the flat paths. The flat
timing check (``make check-timing``) measures, for every shard pin, the time
the top takes outside: for an input, its latest arrival less the shard's mean
clock arrival; for an output, the period and that mean less the pin's
required time and the setup uncertainty. It fails where that exceeds the
shard's budget. At SS, over the layouts of run r26:

===================================== ============== ============== ===================================
Layout of run r26 (budgets in, out)   Inputs (ps)    Outputs (ps)   Worst ports
===================================== ============== ============== ===================================
Trial (600, 600)                      701.1          623.4          ``ins_addr[29]``, ``st_clear_busy[2]``
Trial shard, top's whole route        667.5          580.9          ``ins_addr[29]``, ``st_clear_busy[6]``
720, 650; two branch delay buffers    694.1          733.7          ``lk_addr[39]``, ``res_hit``
750, 770; five branch delay buffers   674.2          799.1          ``lk_addr[39]``, ``res_valid``
720, 800                              660.7          722.8          ``ins_addr[9]``, ``res_slot[10]``
720, 780                              722.7          404.0          ``lk_addr[39]``, ``res_hit``
750, 780                              701.6          657.2          ``ins_addr[12]``, ``res_valid``
730, 780, margins                     701.5          654.3          ``ins_addr[25]``, ``st_init_done``
730, 780, M2 rails (release 3.0)      693.5          715.4          ``ins_addr[29]``, ``st_clear_busy[0]``
===================================== ============== ============== ===================================

Up to release 3.0 the top's side moved from layout to layout by up to 140 ps,
because the top's repair worked to the shard's timing view and spent any slack
that the shard left at its pins: the longest were a lookup or insert address on the spine
to an east shard (about ten repeaters from the distributor's register) and a
result of ``u_shard3`` to the response merge in the west column. The budgets
are therefore set near what the shard can take: 730 ps before an input
(leaving 240 ps; at 750 ps the shard's input paths kept only 3 ps, where the
chip's M7 wires over the shard take up to 6.6 ps, see Metal over the blocks)
and 780 ps after an output (leaving 190 ps; at 800 ps the shard's ``st_drop``
missed by 15 ps). The scan ports keep 600 ps, since in functional mode their
paths only join the chains, and the top took up to 455 ps there in release
3.0. The top of release 3.0 leaves 36.5 ps of the input budget and 64.6 ps of
the output budget.
The budgets stand in the shard's constraints as variables, which the flat
check reads, and the shard's sign-off configuration gives the same figures.

From release 3.1 the top's layout repairs to the budgets themselves. Its
stages read a budget view of the shard at SS (``flow/budget_view.py``), the
shard's own view with one more group on each port: a setup check on each data
input that makes its required time the shard's mean clock arrival plus the
input budget, and a clock-to-output arc on each output that makes its arrival
that mean plus the period, less the output budget and the setup uncertainty.
The timer takes the later arc and the stricter check for setup and the earlier
arc for hold, so hold stays the shard's own. The mean depends on the clock's
slew at the shard's pin, which the top sets. The abstract stage takes it with
an ideal edge (187.1 ps at SS) and at the 67.5 ps slew of the port model
(201.5 ps, without the port model's own delay), which bracket the top's, and the view uses the lower for inputs and the higher
for outputs, each the stricter. The top's abstract, hand-off views and checks
read the shard's own view. The flat check stays the check:

============================================= ============== ==============
Top's side at SS, worst shard pin             Inputs (ps)    Outputs (ps)
============================================= ============== ==============
Release 3.0 (run r29), shard view             693.5          715.4
Gated SRAM clocks, shard view                 659.0          617.6
Gated SRAM clocks, budget view (run r33)      628.4          631.4
============================================= ============== ==============

Top
---

Outline
~~~~~~~

The core is two shards and a channel wide, plus a 30 um column for the
top's logic on the west edge. The die is a 3:2 rectangle with the long side
west, so the height follows from the width:

=============================================== ============
Step                                            Size (um)
=============================================== ============
Cluster width, 2 x 109.782 + 12                 231.564
Plus the west column, rounded up to sites       261.576
Die width, with 4.32 um margins                 270.216
Die height, 1.5 x 270.216 = 405.324, core       405.270
rounded down to 1,469 rows (396.630)
=============================================== ============

The top's floorplan log gives the die as 270.216 x 405.270 um (ratio 1.4998)
and the core as 261.576 x 396.630 um.

Shard cluster
~~~~~~~~~~~~~

The shards form a 2x2 cluster in the north-east corner. The north row
(``u_shard0`` west, ``u_shard1`` east) is placed as is. The south row
(``u_shard2``, ``u_shard3``) is mirrored about the x axis (``MX``), so that
the port edges of all four face the spine between the rows. Columns are set
on a 0.432 um grid, common to the sites and the shards' M5 pins, and rows on
the row grid. That leaves channels slightly under the 12 um limit:

=================== ============ =====================================
Channel             Width (um)   Extent (um)
=================== ============ =====================================
Spine (horizontal)  11.880       y 279.180 to 291.060, centre 285.120
Between columns     11.610       x 144.342 to 155.952
=================== ============ =====================================

The channels hold no cells. Their rows are cut and a placement blockage
covers each one out to the core edge. The shards' lower-left corners are at
(34.560, 291.060) and (155.952, 291.060) in the north row and at
(34.560, 169.290) and (155.952, 169.290) in the south row.

Spine
~~~~~

The top has only M7 over a shard, and M7 runs vertically, so every horizontal
run to a shard pin happens in the spine. All of these nets enter it at its
west mouth, next to the logic column. There are no registers in the spine,
and the launch and result registers drive the wires directly. To keep the
count down, the lookup and the insert are broadcast to all four shards on one
bus each, with a valid per shard:

=================================================== ========
Group                                               Nets
=================================================== ========
Lookup bus, ``lk_addr``                             42
Insert bus, ``ins_addr`` and ``ins_slot``           53
Commands (kick limit, parity flip, ``ret_*``)       10
Valids, ``lk_valid`` and ``ins_valid`` per shard    8
Results, ``res_*`` (13 per shard)                   52
Status, ``st_*`` (15 per shard)                     60
Core reset, one register per shard                  4
Scan, ``scan_en`` and two in, two out per shard     17
Signals in all                                      246
Clock ways, one per shard                           4
=================================================== ========

In the 11.88 um spine there are 247 M4 tracks (0.048 um pitch) and 186 M6
tracks (0.064 um pitch). The top's M6 straps (two VDD and VSS pairs and one
more strap cross the spine) close 30 of the M6 tracks, and the four clock ways
take about 50 (25 in the band beside each row of shards), which leaves 353. The
246 signals fill 70% of them. Global routing keeps a quarter of each layer in
hand, so against the capacity the router works with the spine is about 93%
full at its west end. The routed top of run r14 closed there with no
violation. M2 also runs horizontally and is
not counted here. The M5 straps stop at the spine's edges, so they do not
crowd the vertical drops to the shards' M5 pins.

The shards' outputs are constrained with a 42 fF load, for the longest spine
wire, about 235 um (0.18 fF/um on M4 and M6) from a port at the east end of
``u_shard1`` or ``u_shard3`` to one register in the logic column. Flat timing
of the top checks the real wires.

Wires over u_shard3
~~~~~~~~~~~~~~~~~~~

The full top's global route fills four M7 columns over ``u_shard3`` (x 185.8
to 191.5 um, 768 gcells above 90%), right over the east shards' ``lk_addr``
pins. They carry 31 bits of ``lk_addr`` and ``ins_addr`` to ``u_shard3`` and
``u_shard1``, and in all 186 nets cross ``u_shard3`` on M7, 173 of them the
east shards' part of the broadcast buses. These start at repair buffers
just below the shard and climb its whole height to pins on the spine.
Repair puts such a buffer at the spine's edge beside the column channel,
where the channels leave no row. The nearest row is 110 um south, below
``u_shard3``, so the legalizer moves it there, and later repairs chain more
buffers along the field under the shard. The spine itself is not full.

The cause lies in the floorplan, which leaves no row for repeaters along the
spine, and in the shard's pins, which gather the wires into a few columns. We
tried two floorplan changes first (run r20). Rows under a soft blockage in the
column channel put cells in a channel, which the channel rule forbids. An M7
obstruction over each shard kept the buses in the spine, but then the buses to
the east shards and their outputs ran up to 230 um with no buffer, and
sign-off read 334 ps and then 326 ps of slew at a shard pin and at its spine
buffer, against 320 ps. The M7 wire over ``u_shard3`` is the repeater path
that the spine lacks, so the floorplan keeps it.

What changed is the shard's pins. They now stand at least 0.5 um apart, so
the 42 ``lk_addr`` pins spread over about 21 um instead of 8 um, and their
wires over ``u_shard3`` spread with them. In the development build the gcells
above 90% over ``u_shard3`` fell from 1,347 to none and those in the four
columns from 578 to none. In release 2.0 (run r22) no gcell over
``u_shard3`` is above 90%, 851 are over the whole top, and the spine reaches
67%. With the pins spread, one output of ``u_shard1`` took 180 um of the
spine on M2 and reached its load at 354 ps, so the shards' outputs are kept on
M4 to M7 at the top (``block_output_layers`` in the top's settings).

Page buffer and logic column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The page buffer is one row of eight ``fakeram_256x128`` (16.72 x 84.0 um) on
the south core edge. The row starts east of the 30 um logic column, whose port
registers at the drain and append pins would otherwise crowd the first SRAM's
pins, and is cut into eight equal slots of 28.95 um. Each SRAM sits at the
east end of its slot, so a channel of about 12.2 um west of it takes its pins
and their buffers. The SRAMs are mirrored about the x
axis (``MX``), which puts their read ports in the upper half of the row. The
read mux and the skid registers then sit just north of the row, where every
layer is free for the read data of all eight SRAMs, instead of along the
south edge, where the read data could cross the macros only on M6. The append
and drain logic is placed in the 80.7 um between the SRAM row and the cluster.

Below the read ports the channels take no logic. Soft placement blockages
cover each channel from the core edge up to the lowest read pin of the SRAM
east of it, so the placer keeps out, while repair and the legalizer may still
put buffers there. Without them the placer put read muxes low in the channels
beside the write pins, and their read data crossed the next SRAM on M6, the
only east-west layer over the macros. For the same reason global routing
keeps only 10% of M6 in hand, against 25% on the other layers: the drain's
read data runs west on M6 over and just above the row. At a quarter off,
single edges stayed a track short where the M6 straps cross, and at 15% one
edge on an SRAM's west side, which read data of the SRAMs further east
crossed to a read-mux gate in the channel (run r15). With both, the top's
global route ends with no overflow (run r16).

Releases 2.0 and 2.1 left 8 gcell edges one track over the router's adjusted
capacity at the top (3 in the shard). At 1.0 ns the first layout left 15 at
the top, all at the mouth of the page-buffer channel between ``u_ram1`` and
``u_ram2``, where the read mux (about 320 AO32 and AO221 cells in a 20 x
24 um area) meets ``u_ram2``'s pins, and 7 in the shard, on M6 at the edges of
the bloom regfiles, where M6 is the only east-west layer over their M1 to M4
obstructions (Design review of release 2.0, RR-20). After the repairs the
global route stage updates only the nets they touched, in a few passes. The
top's stage now ends with a whole route of up to 150 rounds with no early end
(``final_route_iterations``), which leaves none in release 3.0 and left none
in the first layout it was tried on, though not in every layout of run r26. In
the shard a whole route left 15 edges against 7, and taking the M6 straps off
the regfiles left 36, so neither is used there. In release 3.0 the shard's
global route ends with five edges one track over, all on M6 at the edges of
the west regfile (x 37.62 to 38.19 um and 45.60 to 46.17 um), each with free
tracks, and the detailed route is clean; the M2 rails of release 3.0 (see
Power) took M2 tracks there, and some layouts of run r26 had none. In release
3.1 (run r33) neither level's global route leaves an edge over the adjusted
capacity, and no gcell of the usage pictures is over 100%. The gated SRAM
clocks changed the shard's netlist and so its placement at the regfiles'
edges; no change was made to the shard's routing for it, so another netlist
may leave such edges again, each with free tracks on M6. The usage pictures
(``doc/lli_top_usage.png``, ``doc/lli_shard_usage.png``) are release 3.1's.

Every register that drives an output port or takes its D from an input port,
through buffers and inverters only, is placed on the free sites nearest its
pin after the first global placement and held there through the
timing-driven placement (``flow/lli_top/port_registers.tcl``). The 256
``drain_data`` registers so stand beside their pins on the west edge, and the
long wire from the page buffer is on their input side, which has the whole
cycle. The four shard reset registers are left out, because their other side
ends at a shard pin.

The distributor, response merge, segment controller and register block form
the west column, at the spine's height. Nothing fences them there. The pins
and the spine pull them into place, as the top picture shows.

West-edge pins
~~~~~~~~~~~~~~

The host pins follow the fabric's pin order of Line log index: interface,
Pin order. From north to south the groups are the register port, lookup,
spine (``core_clk``, core reset and scan), response, append control (valid,
ready and address), append data (data and ``req_wr_last``) and drain. Within a
group the ports come in the order of their table rows, and every bus has bit
0 at its south end. The floorplan reads the order from
``flow/lli_top/west_pins.txt`` and places each pin itself. It stops if the
list names a port that the netlist lacks or leaves one out, which also catches
a bus whose width in the tables differs from the netlist. After a change to a
port table, ``python3 flow/lli_top/west_pins.py`` writes the list again.

Each group keeps 0.384 um of edge per pin, stacked out from the spine. Its
pins are packed two M4 tracks (0.096 um) apart at the end of that share
nearest the spine, except the append data and the drain, which keep to the
south end of theirs. So the lookup bus and the response sit either side of the
spine group, next to the shards they serve, and the two 256-bit buses run on
down toward the page buffer. The wide page-buffer paths stay in the south and
the shard buses in the middle, and they do not cross:

================ ===== ===================== ===================== ============
Group            Pins  Share, y (um)         Pins, y (um)          Packed at
================ ===== ===================== ===================== ============
Register port    77    309.312 to 338.880    309.324 to 316.624    spine side
Lookup           52    289.344 to 309.312    289.356 to 294.252    spine side
Spine            21    280.896 to 289.344    283.212 to 285.136    ``core_clk``
Response         21    272.832 to 280.896    278.892 to 280.812    spine side
Append control   44    255.936 to 272.832    268.620 to 272.748    spine side
Append data      257   157.248 to 255.936    157.260 to 181.836    south end
Drain            262   56.640 to 157.248     56.652 to 81.708      south end
================ ===== ===================== ===================== ============

``core_clk`` heads the spine group on the M6 track nearest the spine's centre
(y 285.136), and the rest of the group runs south from it inside the spine.
``reg_clk`` takes the M6 track nearest its slot at the north end of the
register group. Both clocks are on M6, because their trunks must stay on M6
and M7 from the port on, and every other pin is on M4. The position of each
port is tabulated in the integration notes (Line log index: integration,
Pins).

Layers and reserved tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7. M8 and M9 carry power only. The shard abstracts block
M1 to M6 over the whole shard, so top nets cross a shard only on M7.

One M7 track in four is kept empty over the whole die for the controller's own
nets. The M7 tracks are at x = 0.016 + 0.064k um, and the floorplan puts an
obstruction on every fourth one from the first (x = 0.016 + 0.256k um), 1,056
tracks in all. The obstructions are lifted while the power grid is drawn and
put back after it, because the grid generator would otherwise refuse to join
the M7 straps to the shard pins, although the straps never touch those tracks.

A reserved track is only useful if a minimum-width wire (0.032 um) on it keeps
the kit's spacing to everything the block draws. The M7 spacing table asks
0.032 um between two narrow shapes and 0.072 um as soon as either is wider than
0.033 um. Each obstruction is therefore exactly such a wire, and the router
spaces the top's own M7 wires and via pads to it as it would to a real one. In
practice the top's signal wires use the two tracks beside a reserved track at
0.032 um from it, and its wider clock trunk wires (0.064 um) keep to the
middle track between two reserved tracks. The power straps are sized to the
same rule (see Power grid below), and the top's LEF follows it too (Line log
index: integration, Reserved M7 tracks).

Power grid
~~~~~~~~~~

The top repeats the shard's M1 rails and M5 and M6 straps over its own cells.
M7 straps then run over the whole core, shards included, and join the shards'
M6 pins with vias. M8 straps (horizontal) and M9 straps (vertical) form a
mesh above them, and the M9 straps are the top's supply pins:

======== ============ ================ ============ ===================
Layer    Width (um)   VDD to VSS (um)  Pitch (um)   VDD centres (um)
======== ============ ================ ============ ===================
M8       2.0          2.0              8            y = 13.32 + 8k
M9       2.0          1.2              20           x = 12.52 + 20k
======== ============ ================ ============ ===================

Each VSS strap lies one strap and one space (4 um on M8, 3.2 um on M9) south
or west of its VDD strap. M8 straps are at the layer's maximum width, and the
pitch is made denser than M9's because M8 is the only layer that carries
current east and west over a shard. M9 keeps the 20 um pitch and the strap
centres on which the bumps stand.

The M7 straps are sized to the reserved tracks. Two reserved tracks are
0.256 um apart, and the next width in the layer's table above the minimum
(0.16 um) would leave only 0.032 um to a wire on either of them, where
0.072 um is needed. The straps are therefore 0.032 um wide, on the middle
track between two reserved tracks (x = 0.144 + 0.256k um), 0.096 um from a
wire on either side. VDD takes one middle track and VSS the next, and the pair
repeats every 1.28 um. In those 1.28 um there are 20 M7 tracks, of which 5 are
reserved and 2 carry straps, so 13 (65%) are left for signals. Twice as many
straps as the 0.16 um ones of release 1.0 keep the cuts to M6 within 1% of
what those had, because a 0.16 um strap took two columns of cuts and a
0.032 um strap takes one. The cuts to M8 are about 4% fewer, because each
array keeps 11 nm of M7 past its end cuts (see Via end caps).

The supply bumps are each rail's sources in the top's IR analysis, written
into the top's sign-off configuration by ``scripts/bump_sources.py``:

============== ================================= ======================== =======
Rail           x (um)                            y of the pad foot (um)   Bumps
============== ================================= ======================== =======
VDD            12.52 + 40i, i = 0 to 6           4.6 + 40j, j = 0 to 9    70
VSS            29.32 + 40i, i = 0 to 5           24.6 + 40j, j = 0 to 9   60
============== ================================= ======================== =======

Each rail is on a 40 um pitch, and the VSS grid sits 20 um north of the VDD
grid and on the VSS strap 16.8 um east of each VDD column. A bump feeds the M9
strap under its 16 um pad, which the analysis takes as nine points 2 um apart
along the strap. The pattern is fitted to the block. The M9 straps run from
y = 4.311 to 400.959 um, which holds 20 rows 20 um apart with 0.65 um to
spare, so the rows of both rails are centred in that height and every pad
lies on its strap. Across the block, a seventh VSS column would stand at
269.32 um, past the last VSS strap and with its pad over the east edge.

IR drop
~~~~~~~

Static drop is limited to 2.5% per rail, shared between the levels:

======== ======== =================================================
Level    Share    Path
======== ======== =================================================
Top      1.9%     bump, M9 and M8 mesh, M7 straps, shard M6 pins
Shard    0.6%     shard M6 pins, M5 straps, M1 rails, cell
Total    2.5%
======== ======== =================================================

The two paths are in series, and each level is analysed against its own
share, the shard from its M6 pins and the top down to those pins. The worst
cell inside a shard therefore sees at most the sum. The top gets the larger share because it carries the current
of all four shards and the page buffer through a thin M9 mesh and through M7
straps held to the minimum width by the reserved tracks. A block's own drop is
nearer 0.2%. For the analysis each ``fakeram_256x64`` and
``fakeregfile_128x64`` counts 3 mW and each ``fakeram_256x128`` 5 mW, which is
18 mW of macros per shard and 40 mW in the page buffer.

The top's analysis draws a shard's current from its M6 pins along the shard's
centre line (x = 89.451 um for the west shards and 210.843 um for the east
ones). A VDD bump column runs within 3 um of each centre line, but the
nearest VSS columns stand about 20 um either side of it, so the VSS current
has to cross 20 um of mesh to get there. With M8 straps 1.6 um wide at a
20 um pitch, VSS
dropped 3.30% against 1.94% on VDD, and most of the difference lay in M8 and
in the shards' M6 pins, which carried the rest of that current sideways. The
grid above brought the top's drop down as follows (238 mW, bumps as
tabulated):

======== ============================== ==============================
Rail     M8 and M9 1.6 um, M8 at 20 um  M8 and M9 2.0 um, M8 at 8 um
======== ============================== ==============================
VDD      1.94% (13.5 mV)                0.98% (6.8 mV)
VSS      3.30% (23.1 mV)                1.63% (11.4 mV)
======== ============================== ==============================

In both cases the worst point is a shard's centre. The minimum-width M7
straps left the drop where it was (0.97% on VDD and 1.63% on VSS with the
earlier bumps), and with the bumps fitted to the block it is 1.00% on VDD and
1.62% on VSS, both at the centre of ``u_shard0`` (run r12).

Clock distribution
~~~~~~~~~~~~~~~~~~

``core_clk`` enters on the west edge at the spine's height, on M6. At the
spine's west mouth the port drives a splitter, which drives one BUFx24 for
each shard, and a BUFx24 that starts the top's own tree. Cells can stand only
in the logic column and south of the cluster, because both channels are
placement blockages. The four drivers therefore stand in a column against the
spine's blockage, and the way to an east shard is at least 178 um of wire that
no repeater can break.

The ways are drawn by the clock tree stage (``flow/lli_top/clock_trunk.tcl``)
as fixed wire, and the router only joins each one to its driver. They are
0.288 um wide on M6 with 0.072 um spacing, one of the kit's table widths and
the spacing its table asks beside it. On M7 they keep the minimum width,
because a wider M7 wire cannot keep its spacing between a reserved track and
the power strap beside it, so M7 carries only short jogs. The ways of one row
of shards keep to the band of M6 between the shard edge and the nearest M6
strap, on three tracks 0.576 um apart, the first as near the edge as the
straps allow, so that no signal wire runs between the ways and the shards:

=========== ==================== ===================== ===================
Row         Edge track (y, um)   East way out on (y)   West way out on (y)
=========== ==================== ===================== ===================
North       290.128              289.552               288.976
South       279.440              280.016               280.592
=========== ==================== ===================== ===================

The east way runs out on its track and jogs onto the edge track just past the
column channel. The west way runs out to the column channel, where the clock
pins of the west and east shards lie symmetric about x = 150.13 um, jogs onto
the edge track and runs back west to its pin. Its jog (x = 149.840 um) makes
it as long as the east way, 179.8 um to the north row and 179.0 um to the
south row. In the north row the edge track lies 0.93 um from the pins, so
there the ways climb on M7 to a minimum-width M6 track 0.1 um from the edge
before they drop into the pin. Each way then has 352 to 382 ohm and 53 to
55 fF (run r14, the flow's extraction). Sign-off extracts the layout afresh
with the kit's rules, which hold only the minimum width of each layer, and
gives the ways the resistance of minimum-width wire (about 2.2 kohm, run
record r14).

The rule of release 1.0, twice the width and spacing, asked for 0.064 um,
which is not in the width table. The router drew all of it as tapers at the
minimum width, so each way was 189 um of 0.032 um wire from a BUFx16f, with
123 to 133 ps at the shard pins at TT. Its load also depended on the signals
beside it (run record r14). The routed top of run r14 gives, from
``make check-trunk-slew``:

======== ================ ================= =======================
Corner   Slew (ps)        Arrival (ps)      Way alone (ps)
======== ================ ================= =======================
SS       62.7 to 65.0     119.5 to 120.5    52.5 to 53.6
TT       52.0 to 54.0     90.4 to 91.2      40.6 to 41.4
FF       47.0 to 48.9     74.5 to 75.2      34.2 to 34.9
======== ================ ================= =======================

The arrival counts from the clock port, and the way's own delay from its
driver's input. Sign-off holds every register clock pin to 60 ps at TT, and
the slew at the shard pins is held to the same bound. The shard is built and
signed off with its clock port at that slew. Sign-off asks for the BUFx4 of
the specification on every port, so the shard's SDC gives the BUFx4 10 fF
more load on ``core_clk``, which makes 68 ps at SS. The shard's timing views
are written without driving cells, and their clock tree path tables are
indexed by the slew at the pin, so the top reads them at the slew it
delivers.

The top's registers and SRAMs hang on a separate branch, which must be
balanced to the shards' insertion delay, because a shard register is clocked
through its way and then through the shard's own tree. The top's branch is
routed by the router on M6 and M7 and is not matched to the ways. The nets of
the branch above its leaf buffers take a rule of their own with 0.096 um of
M7 spacing, which leaves them only the M7 track halfway between two reserved
tracks (see Metal over the blocks).

The eight page-buffer SRAMs come off the tree builder's input and get a
BUFx12f each beside their clock pin once the tree stands. From release 3.2
that driver is the pin's own clock gate, sized to ICGx8DC, as in the shard.
The row has
two drivers of its own, BUFx16f cells west of ``u_ram2`` and west of
``u_ram6`` (95.0 and 210.8 um), one near the middle of each half of the row,
and each gate hangs on the nearer one. They take a branch of their own from
the tree, through a BUFx16f feed buffer placed halfway down from its parent
above the middle of the two, so that the long drop from the logic column
loads no branch that also clocks registers. Until release 3.2 one driver west
of ``u_ram3`` drove all eight gates over 120 um of row. A gate's clock pin
loads 6.8 fF at FF against the 2.7 fF of the buffer it replaced, so the row
net grew from about 50 to 82 fF, and the far gate's clock came 28 ps after
the near one's, which is wire delay and does not shrink at FF. With the SRAMs
spread over 30 ps, the step that evens out the built tree by its skew alone
also let the top's registers spread from 22 to 31 ps. The top's share of the
spread was 36.4 ps at SS and 41.0 ps at FF (run r36), and with two drivers it
is 23.6 and 28.6 ps on the layout of that change. Which net of the tree
feeds it follows the tree's depth, which follows the netlist: a fixed tap two
buffers below the root left the row 60 ps before the top's registers in one
layout of run r26 (top share 69.3 ps at SS, budget 45). The clock tree stage
therefore tries each net on the way from the tree's root to the leaf nearest
the row and keeps the one that brings the SRAMs' mean arrival nearest the
centre of the top's other registers, on placement estimates, which err alike
for both. The tap moves the row in steps of a tree level, 30 to 60 ps, so
after routing the ECO round puts BUFx6f delay buffers ahead of the row's
driver while the SRAMs' mean lies more than 10 ps before the centre of the
top's other registers on extracted parasitics (``flow/lli_top/clock_balance.tcl``).
In one layout of run r26 the tap alone left them 22 ps early and the top's
share at 45.1 ps. In release 3.0 the tap is the net three buffers below
the root (7.7 ps from the centre by estimate; the clock tree log lists every
try), and after routing the SRAMs lay 9.5 ps before the centre, so no buffer
went in. In release 1.1 seven of the SRAM buffers hung on one 329 um branch
and came up to 80 ps late at SS. A first try of the row driver on a register
branch made that branch and the SRAMs 30 to 40 ps late (top share 46.3 ps at
SS and 50.9 ps at FF).

The balance between the branches is made after routing, on the extracted
parasitics of the ECO round (``flow/lli_top/clock_balance.tcl``), and is
derived there from the shard's timing view. A shard's registers sit behind
its clock pin by the shard's insertion delay, which the view gives as its
earliest and latest clock tree paths against the slew at the pin, without the
constraints' late derate. So the stage takes the centre of the shards'
registers as the late arrival at each shard's clock pin plus the view's
insertion delay at that pin's slew times the late derate (1.05), and the
centre of the top's registers and SRAMs from their own arrivals. Where the two
lie more than 10 ps apart at SS, it puts BUFx6f delay buffers ahead of the
earlier branch (the shards' splitter or the root of the top's tree, so that
the four ways stay plain wire and alike), one at a time, after the SRAM row
is evened out, until they lie within 10 ps, and fails if a buffer brings them no closer or eight do not
suffice. Before release 3.0 the number of buffers was a setting read off the
flat check of an earlier build (Design review of release 2.0, RR-19).

The estimate on placement parasitics at the clock tree stage put the top's
branch 20 to 40 ps later than the routed layout did, and is only printed. On
the routed layout the estimate lay within about 6 ps of the flat check. In
release 3.0 it put the top's registers 33.2 ps after the shards', and two
buffers ahead of the splitter brought them to 0.2 ps by the estimate and to
4.5 ps before the shards' at SS in the flat check (7.0 ps after at FF). Other
layouts of run r26 took none, one and five buffers of about 16 ps each, and
the flat check put their centres 0.5, 1.6 and 4.6 ps apart at SS. Wire delay does not scale with the corner while cell delay does,
so the balance moves at FF by about 40% of the cell delay that one branch has
more than the other (Design review, DR-11); the flat check holds both corners.

Skew through the hierarchy is limited to 100 ps. We first split it as four
shares that add up (35 ps inside a shard, 35 ps among the top's registers and
SRAMs, 15 ps between the levels and 15 ps held back). The routed top then
spread its own registers and SRAMs over about 37 to 42 ps at SS, because its
1,851 clock pins sit behind clock gates whose branches the tree builder
balances only coarsely, and the page-buffer SRAMs hang one level up on
purpose. So we derived the split again from how the ranges combine.

Take the arrivals at the shards' clock pins as one range and the top's as
another, each with its width and its centre (the middle of its earliest and
latest arrival). The skew through the hierarchy is then at most the larger of
the two widths, or the distance between the centres plus half of each width,
whichever is larger. The shares are:

=================================================== ======== ==============
Share                                               Budget   Counts as
=================================================== ======== ==============
Inside one shard (tree target 30 ps)                35 ps
All four shards (one shard plus the ways' spread)   40 ps    half, 20 ps
Among the top's registers and SRAMs                 45 ps    half, 22.5 ps
Between the centres of the two ranges               20 ps    20 ps
Held back                                                    37.5 ps
Total                                                        100 ps
=================================================== ======== ==============

With every share used up, the skew is 20 + 20 + 22.5 = 62.5 ps, which leaves
37.5 ps of the limit in hand. The flat timing check measures the spread over
every register and SRAM clock pin of both levels at SS and at FF, and prints
each range and the distance between the centres:

================================ ========== ========== ========== ========== ========== ==========
Figure (flat timing)             r16, SS    r16, FF    r18, SS    r18, FF    r22, SS    r22, FF
================================ ========== ========== ========== ========== ========== ==========
Inside one shard                 28.0 ps    22.5 ps    28.0 ps    22.5 ps    34.0 ps    21.0 ps
All four shards                  29.5 ps    23.5 ps    29.5 ps    23.5 ps    36.3 ps    22.5 ps
Top registers and SRAMs          53.8 ps    62.0 ps    28.8 ps    38.1 ps    33.4 ps    37.1 ps
Between the centres              28.1 ps    7.6 ps     5.5 ps     9.2 ps     17.5 ps    5.0 ps
Skew through the hierarchy       69.8 ps    62.0 ps    34.7 ps    40.0 ps    52.4 ps    37.1 ps
================================ ========== ========== ========== ========== ========== ==========

In release 1.1 (run r16) two shares were overrun, and the skew stayed within
the limit on the 37.5 ps held back. Seven of the eight page-buffer SRAM clock
buffers hung on one 329 um minimum-width net, a drop from the lifted parent
and then the length of the row, which made them up to 80 ps late in wire
delay alone, while ``u_ram0`` took a short net of another branch. Wire delay
does not scale with the corner, so the range grew at FF. The top's centre lay
28.1 ps before the shards' at SS mostly because the balance had put a delay
buffer ahead of the shards' splitter on estimated parasitics. Release 1.2
(run r18) mended both by ECO: a BUFx16f in the row's middle gap drives all
eight SRAM clock buffers, and the delay buffer is gone. Release 2.0 (run r22)
builds both into the clock tree stage, and every share holds at SS and FF
with no clock ECO. Its top centre lies 17.5 ps before the shards' at SS and
5.0 ps after at FF. Inside one shard the tree uses 34.0 of its 35 ps at SS,
since the shard's spread pins changed its placement.

Metal over the blocks
~~~~~~~~~~~~~~~~~~~~~

Neither level's own extraction holds the metal above it. A shard is extracted
with nothing over M6, while the top draws its M7 straps and routes M7 signals
over it, next to the shard's M5 and M6 clock trunks. At the top the chip may
put a wire on every reserved M7 track. We bound both with grounded
minimum-width M7 wires (``make check-coupling``, part of the own checks). The
top gets a wire on each of its 1,056 reserved tracks. The shard gets one on
every M7 track over its die (1,715), which covers any pattern of straps, top
wires and chip wires above it. Each level is extracted and timed alone at SS
and FF, as built and with the wires, and the flat check then runs on the
filled parasitics of both. The check fails where setup or hold falls below
zero with the wires. At SS it also counts the coupling to the wires twice, as
if they switched against the block's nets, and then setup of each level and of
the flat timing must stay at zero or above (figures in Line log index:
integration, Reserved M7 tracks).

Every M7 track of the top that is neither reserved nor a strap lies next to a
reserved track, so a top wire on M7 has a chip wire 0.032 um away. In run r15
the tree builder's trunk nets ran there, and the wires made the top's
registers up to 29 ps later at SS while the shard pins moved by 2 ps: the
paths from the top's registers into the shards lost 40.8 ps, and the bound
failed at -8.5 ps. Those nets now take a rule with 0.096 um of M7 spacing
(``clock_branch`` in ``flow/lli_top/settings.tcl``), which leaves them only
the track halfway between two reserved tracks, 0.096 um from each. The drawn
ways to the shards run on M6. With the rule the bound reads (run r16):

============== ===================== ================== =====================
Level, corner  Setup (ps)            Hold (ps)          Latest clock sink (ps)
============== ===================== ================== =====================
Top, SS        +71.6 to +48.0        +39.9 to +40.0     +17.1
Top, FF        +406.3 to +398.2      +11.6 to +11.6     +12.6
Shard, SS      +44.2 to +38.6        +31.2 to +31.3     +5.1
Shard, FF      +208.7 to +206.4      +12.3 to +12.4     +2.4
Flat, SS       +44.2 to +38.6        +31.2 to +31.3     skew 69.8 to 63.1
Flat, FF       +407.3 to +399.4      +10.4 to +10.4     skew 62.0 to 65.2
============== ===================== ================== =====================

The wires are grounded, so this bounds the added capacitance and not
crosstalk from switching neighbours. Every margin holds. The top's own clock
tree still moves most: its registers come up to 17 ps later at SS, and the
paths from them into the shards lose that time, which takes the top's setup
from +71.6 ps to +48.0 ps. Inside a shard the M7 wires cost 5.6 ps of setup
at most and nothing of hold. Since the bound keeps every margin, the top's M7
signals are not kept off the shards' trunks.

At 1.0 ns the repairs had left the levels less slack than the wires take. In
run r26 the shard went from +2.4 to -4.2 ps at SS with the wires, and the top
lost 26 to 52 ps, depending on how much of its critical wiring lay on M7 next
to reserved tracks (from +46.8 to -5.2 ps in one layout). Two changes close
it. Every setup repair keeps a margin (15 ps in the shard, 10 ps at the top,
``setup_margin``), and the top's ECO round repairs setup with the check's
grounded wires on every reserved track (``coupling_fill``) and takes them
away before the hold repair and the route, so that the repair sees the
capacitance the chip may add. Release 3.0's figures (run r29):

============== ===================== ======================
Level, corner  Setup (ps)            Hold (ps)
============== ===================== ======================
Top, SS        +43.5 to +14.5        +41.6 to +41.8
Top, FF        +292.1 to +287.3      +13.0 to +13.1
Shard, SS      +18.1 to +16.8        +33.5 to +33.5
Shard, FF      +104.1 to +103.4      +14.1 to +14.1
Flat, SS       +22.6 to +16.9        +33.5 to +33.5
============== ===================== ======================

Counted twice, as from wires that switch, the coupling took release 3.1's
top from +68.7 ps with grounded wires to -17.3 ps at SS, its shard from +3.9
to -2.9 ps and the flat timing from +10.2 to -11.4 ps (run r33). The coupling
to the wires exceeds what grounded wires add, because they take over
capacitance that the nets had to the layers above, and it also makes the
clock trunks under M7 later. From release 3.2 the ECO round of both levels
repairs setup under that bound instead of the grounded one: each wire
becomes a net of its own, every coupling of the level's nets to them is
counted twice in the extracted parasitics (``coupling_fill`` in both levels'
settings now), and the repair keeps its margin on those. Where the routed
repair falls short of the margin, cells are sized once more on the routed
wires.

From release 3.3 every bound is defined once, in ``flow/bounds.tcl``, and the
ECO round and the check read it the same way. The level is extracted with a
wire net on every M7 track of the pattern and every coupling kept by pairs of
nets, ``scripts/checks/coupling_bounds.py`` writes the parasitics of each
bound from that one extraction, and the constraints are read again after the
parasitics, because the port budgets count from the mean clock arrival, which
moves with them. In release 3.2 the round read the switching bound without
reading the constraints again and ended at -5.8 ps (shard) and -6.3 ps (top)
by its own reading while the check passed at +2.8 and +15.4 ps. The round's
last figures are now measured on its database by the check's own script, one
corner a session, and equal the check's. The repair itself runs with both
corners loaded, where the constraints pick one reference pin for both
corners, so its own reading can differ from the round's last figure by a ps
or two (1.4 ps on the shard of run r37).

Hold with switching wires
~~~~~~~~~~~~~~~~~~~~~~~~~

A chip wire that switches together with a block net takes its coupling away,
and the coupling to the wires is larger than the capacitance they add, so the
net is then lighter than in the layout without the wires. Hold at FF is
therefore also timed with the coupling to every wire of the pattern counted
as zero (``m7_quiet``), at each level and flat, and must stay at zero or
above.

Crosstalk bound
~~~~~~~~~~~~~~~

Sign-off makes no crosstalk analysis, and 70 to 80% of a net's wire
capacitance on these layers is coupling, most of it to the block's own nets
(run r37: 23.0 of 29.4 pF in a shard, 46.0 of 64.7 pF at the top). The
crosstalk bound stands in for that analysis with an infinite window: late
paths count every coupling capacitance twice, to the block's nets and to the
chip's wires, and early paths count it as zero. The timer reads the two sides
as separate parasitics, so a setup check's capture clock takes the early side
and a hold check's capture clock the late side, the other side from the data
path they check. Setup is timed at SS and hold at FF, at each level and flat
(``make check-coupling``). The timer removes the pessimism of the clock path
that a launch and a capture share, as it does by default.

Two refinements are made, each in the safe direction.

- Switching windows. A coupling counts once, on both sides, when its two nets
  cannot switch at the same time. A net can switch from its earliest arrival
  less its slew to its latest arrival plus its slew, at any of its pins, after
  each edge of the one clock that launches it, with arrivals and slews taken
  under the infinite-window bound, whose early and late sides bracket every
  case of the bound. A net that two clocks reach, or none, and a chip wire can
  switch at any time. As a victim a net counts only the transitions that
  follow a rising clock edge, because every register and clock gate acts on
  that edge, so the falling edge of a clock net is in no check (the window
  script fails if a register acts on a falling edge).
- Inputs. A level's inputs are launched outside it, by registers whose clocks
  run on wires that none of the level's bounds touch, so under a bound an
  input delay counts from its reference pin's clock arrival as built. The
  constraints read with the parasitics as built are written out with those
  arrivals as numbers, and the check fails unless they time the layout as
  built exactly as before. Outputs keep their reference pin, whose arrival
  under the bound is the worse one for both checks.

The windows take little out, because a clock net's aggressors are mostly
data nets launched by the same edge a few tens of ps after the leaves rise,
and the late leaves are still rising then. The run record of release 3.3
works one path by hand.

Glitch screen
~~~~~~~~~~~~~

Every clock net of each level (from the clock ports through buffers and clock
gates to the register, SRAM and shard clock pins) and, at the top, every net
of the crossings between ``reg_clk`` and ``core_clk`` (the nets of every path
launched by one clock and captured by the other, and the nets between the
stages of each synchronizer) is screened for noise at SS and FF (``make
check-glitch``, ``scripts/checks/glitch.py``). A glitch on such a net is a
false edge or a false transfer at any time, so no window takes an aggressor
out.

The victim is a single RC. Its capacitance C_v is its total in the coupled
extraction of the coupling check plus the least pin capacitance of its loads,
and its driver holds it through R_v, the resistance that gives the timer's
output slew on that extraction (the slower of rise and fall, divided by ln 9
times C_v for the cells' 10 to 90% slews, and by ln 4 for the SRAMs' 20 to
80%). A port's driver is the driving cell of the constraints. Each aggressor
i couples C_c,i and switches as a full-swing ramp of t_i, its fastest driver
slew at the corner divided by 0.8. A chip wire, and an aggressor with no slew,
switches as fast as the fastest net of the level. Nets driven by tie cells are
quiet. Every aggressor switches at once in the same direction, and the peak is
the sum of the ramp responses,
V/VDD = sum over i of R_v C_c,i / t_i (1 - exp(-t_i / (R_v C_v))), which lies
below both the charge-sharing bound (the sum of C_c,i / C_v) and the holding
bound (the sum of R_v C_c,i / t_i). A net fails above 0.25 of VDD, half of the
swing at which a receiver would see a false edge. A victim with no extraction
entry or no slew, or whose wire capacitance in the timer differs from the
extraction, fails the screen.

Spare cells
-----------

Both levels carry spare cells in groups, so that a late logic change can be
made on metal alone. Such a change rewires the nearest group and leaves the
base layers and every other cell as they are. ``flow/spares.tcl`` creates them at the end
of the placement stage, after the last global placement, so that the scan
stitch finds their flops and the legalizer places them with the rest. The
numbers are in the "Spare cells" block of each level's ``settings.tcl``.

Content
~~~~~~~

A group holds one cell of each of the five combinational functions that the
level's synthesized netlist uses most, two inverters (INVx2), two buffers
(BUFx2) and two scan flops (SDFHx1, the flop of the scan swap). The flow
counts the functions when it runs, every drive and threshold of a function
together, and leaves out flops, clock gates, ties, buffers and inverters,
since every group holds the last three anyway. Each function takes its most
used drive that repair may also use, because the fractional drives are kept
out of the layout. From the netlists of release 2.0 (run r22):

====== =============== =========== ============= ===========
Rank   Shard (cells)   Spare       Top (cells)   Spare
====== =============== =========== ============= ===========
1      AO32 (3,587)    AO32x1      AO32 (375)    AO32x1
2      AO221 (1,056)   AO221x1     OA332 (352)   OA332x1
3      AO33 (653)      AO33x2      AO221 (276)   AO221x1
4      OA332 (556)     OA332x1     NOR2 (223)    NOR2x1
5      AND2 (545)      AND2x2      AND2 (185)    AND2x2
====== =============== =========== ============= ===========

Every spare is RVT, the threshold of most of the netlist. Each input is tied
low through a TIELOx1 of the group, with at most eight inputs to one tie cell,
and each output is left open. A group has 9 gates, 2 flops and 4 ties, 15
cells and 1.82 um2. The gates, their ties and the tie nets are dont_touch, so
repair neither sizes nor removes them. Every spare is named
``spare_G_KIND_N``, for group G, and the tie nets ``spare_G_tie_N``.

A spare flop takes its clock pin from the level's ``core_clk`` root net when
it is created, its SE from ``scan_en`` and its D from a tie cell. The tree
builder then hangs it on a balanced leaf like any register, and the scan
stitch puts it into a ``core_clk`` chain by location. We chose this because a
spare flop is then tested by scan like every other flop and clocked by a
balanced leaf, so a later change only rewires D and QN on metal and never has
to hook a new branch onto the tree. The flops are not dont_touch, because the
tree builder cannot connect a dont_touch flop (ODB-0370). In release 2.0
they add 50 clock pins to the shard and 54 to the top, and the shard's chains
grow to 1,334 and 1,335 flops.

Placement
~~~~~~~~~

Groups stand on a grid of tiles over the core, and beside the logic that a
late change is most likely to touch. The flow first places one group at the
centre of the registers of each of these modules (combinational cells carry
no module name after synthesis):

========= ==================================================================
Level     Modules
========= ==================================================================
Shard     displacement engine (``u_engine``), the table's control: bank
          scanner and way port selects (``u_scanner``, ``g_way[N]``)
Top       register block (``u_registers``), its counters, drain
          (``u_drain``), distributor (``u_distributor``), page buffer
          control (``u_page_buffer``)
========= ==================================================================

It then covers the rows. Every free point of a fine grid (2 um in the shard,
4 um at the top) and every logic cell must lie within the reach less 4 um of
a group, so that the buffers which repair adds later, anywhere on the rows,
find a group too, and legalization has 4 um to move a group. Free means inside
the core and off macros, blocks with their halos and hard blockages. The
soft blockages of the top's SRAM channels count as free, since repair places
there. Tiles are taken fullest first. A tile gets a group at its centre unless
all it holds is covered already, and where the centre is not free the
uncovered point nearest to it takes the group. The shard's tiles are 18 um
square. The top's are 30 x 84 um, as wide as the logic column and as tall as
the page-buffer row, so that a tile of the column reaches across it and a
tile of the row holds one SRAM channel.

Reach
~~~~~

Every logic cell must lie within the reach of a complete group, measured
along x plus along y from the cell's centre to the centre of the group. The
reach is 22 um in the shard and 61 um at the top.

A change that uses a spare at distance D adds at most two wires of length D,
one from the driver of the changed net to the spare's input and one from its
output back. A leg of length L driven through a resistance R costs about
R c L + r c L^2 / 2 (Elmore). With the signal wire of the platform's
``setRC.tcl`` (r = 0.032 kohm/um and c = 0.173 fF/um, between the M3 and M4
values the flow routes on) and R = 6.8 kohm for an x1 gate at SS (the slope of
AO32x1's delay table), a leg costs:

======= ========== ============ ============ ========= ========== ==========
Level   Reach      R c L        r c L^2 / 2  Two legs  Of 1.111   Of 1.000
                                                       ns         ns
======= ========== ============ ============ ========= ========== ==========
Shard   22 um      25.9 ps      1.4 ps       55 ps     5%         5.5%
Top     61 um      71.9 ps      10.4 ps      165 ps    15%        16.5%
======= ========== ============ ============ ========= ========== ==========

The reaches were set at 900 MHz and are kept at 1 GHz, where the two legs
take 5.5% and 16.5% of the period.

In the routed levels of run r21 (flow extraction, SS), 2.2% of the shard's
``core_clk`` endpoints have less than 55 ps of setup slack and 0.5% of the
top's less than 165 ps. The median slack is 857 ps in the shard and 506 ps at
the top. A change on one of the few tighter paths takes a nearer group, or
drives the long leg from a spare BUFx2 (3.3 kohm, 45 ps for 61 um). The top's
reach is the larger because its 2,290 um2 of cells are spread thinly over the
column and the south of the die. With 30 x 60 um tiles and 49 um it took 35
groups, 2.7% of its cell area.

Using a spare
~~~~~~~~~~~~~

A metal-only change takes the nearest complete group (``make check-spares``
lists them with their positions). In its ECO session it does the following:

- It lifts dont_touch from the spare gate and the nets it touches.
- It disconnects each input it uses from the tie net and connects the inputs
  and the output to the changed nets. Unused inputs stay tied, and the tie
  cell stays for the rest of the group.
- For a flop, it disconnects D from its tie, connects the new logic there and
  takes the output from QN, which is inverted. QN stays the SI of the next
  flop, and SI, SE and CLK stay as they are, so the flop keeps its place in
  its chain and on its leaf.
- It reroutes only the touched nets. The router rips up neighbours and clock
  trunks when it runs on a routed database, so the route runs in a session of
  its own from the DEF, with every other net made special and its wiring
  turned into special wiring. The touched nets are routed there on M1 to M4
  and their wiring is spliced into the patched DEF, whose other text stays
  as it was.
- A net that existed before the change and gains or loses a sink keeps its
  wiring, and only the new branch is routed, from the nearest point of the
  old wiring to the spare's pin. A net is routed whole again only where its
  old wiring cannot be kept, and the change's record then says which net and
  why. Release 2.1's route did not do this: it took the whole wiring off all
  15 touched nets, also off the three that existed in release 2.0 (the core
  reset branch, write data bit 4 and the ``ERRORS`` select), and routed them
  whole, so 134 wire segments became 238, the other sinks of those nets got
  new wires, and the top's hold slack moved from +10.4 to +10.7 ps with no
  trace of why (Design review of release 2.1, RR-23).

Release 2.1 made the first such change (``mk/eco.mk`` at its commit,
944bdad; the stage left main with release 3.0). ``flow/eco_plan.py``
finds the nets that it joins by simulating the routed netlist on random
patterns and comparing each net with the change's signals, written from the
registers, so no net name is copied by hand. It then takes the group whose
spares lie nearest that logic, group ``spare_0`` beside the register block,
and checks the patched logic in the same simulation before it writes the
rewiring. Five spares were used:

=================== ================================== ==============
Spare               Function in the change             Farthest logic
=================== ================================== ==============
``spare_0_AND2_1``  clearing write of bit 4            20.95 um
``spare_0_NOR2_1``  bit 4 held unless cleared          21.65 um
``spare_0_AO221_1`` next state with the core reset     20.55 um
``spare_0_SDFH_1``  the bit (QN, inverted)             21.22 um
``spare_0_OA332_1`` bit 4 gated into the read data     20.90 um
=================== ================================== ==============

The farthest logic is the farthest logic cell on the spare's own nets, or on
those of the spares it drives or is driven by where it meets only spares, as
for the flop. The reach of the top is 61 um. The read data register of bit 4 takes its D
from an inverter, so the change gates that inverter's input instead of the
register's D net, which runs on M5. Fifteen nets are touched, all of them
routed on M1 to M4 before and after. Run r24 gives the figures.

Check
~~~~~

``make check-spares`` reads each level's routed DEF with the cell LEFs and
lists every group with its position, members and whether it is complete. A
group is complete when it holds every kind of cell as often as the fullest
group does, and at least two scan flops, an inverter, a buffer and four other
functions, when every gate input is on a tie net and no gate output is
connected, and when each flop has D tied and CLK, SE and SI connected. Logic
cells are the standard cells of LEF class CORE (taps, fillers, decaps and ties
have classes of their own) without the spares and without the buffers and
inverters on clock nets. The check fails when the largest distance from a
logic cell to a complete group exceeds the level's ``spare_reach``, when a
group is incomplete or none is found, when a group that the placement stage
lists in its report (``reports/spares.rpt`` of the level's build) is missing
or short of cells, and when the DEF, a LEF or that report cannot be read. It also counts the spares apart from the logic, in
``build/checks/final/spares/LEVEL.rpt``:

================================== ============ ============ ============ ============
Figure                             Shard, 2.0   Top, 2.0     Shard, 3.0   Top, 3.0
================================== ============ ============ ============ ============
Groups, all complete               25           27           25           25
Spare cells                        375          405          375          375
Spare area                         45.56 um2    47.63 um2    45.56 um2    44.10 um2
Share of the cells' area           1.69%        2.06%        1.68%        1.90%
Leakage at TT                      33.3 nW      35.0 nW      33.3 nW      32.4 nW
Largest distance                   18.13 um     54.45 um     18.04 um     56.29 um
Reach                              22 um        61 um        22 um        61 um
================================== ============ ============ ============ ============

The figures are release 2.0's (run r22) and release 3.0's (run r29). The
groups hold the same kinds as in release 2.0. The cells' area counts every
standard cell but fillers and decaps, spares included. The
kit's TT Liberty gives leakage by state only, so the check takes the state
with every input low for a gate and the mean over states for a flop. With
group ``spare_2`` taken out of the routed shard
(``tests/faults/drop_spare_group.py``, the fault ``spare_group_removed`` of the
shard's sign-off configuration) the check failed up to release 2.1 because
cells that it served then lay beyond the reach (24.67 um in run r21, 25.16 um
on release 2.0's shard). In the first layout at 1.0 ns every cell still lay
within 22 um of another group and the check passed without ``spare_2``, so it
now also holds the placement stage's list of groups, and fails on the missing
group (run r26).

A metal-only change leaves the spares it takes in the DEF, rewired, and its
ECO stage lists them in ``eco/spares_used.txt``, one line per spare with its
level and the change that took it. Release 3.0 is built from the RTL, so the
list left main with release 2.1's ECO level, every group is whole, and the
check passes with no list. Release 2.1's list read::

  # level    instance             change
  lli_top    spare_0_AO221_1      errors_drain_stalled
  lli_top    spare_0_SDFH_1       errors_drain_stalled

The check reads the list when it exists, or the one named by ``SPARES_USED``,
which must then exist. A listed gate must drive a net with a load and have at
least one input off the tie nets. A listed flop must have D off its tie, QN on
a net with a load and SI, SE and CLK still connected, with CLK on a clock net.
A listed spare that is still free or is missing from the DEF fails, and so
does a name that is not a spare's. A spare that is not listed must be free
exactly as before, so a rewiring that no change claims still makes its group
incomplete. The listed spares count as present, and the reach is judged on the
groups as built.

The report then gives the level after the changes: the spares left free, in
all and by kind, the groups that still hold a free spare of every kind, and
the largest distance from a logic cell to such a group, with the used spares
counted as logic. These figures are printed on a line of their own above the
verdict. With ``spare_0_AO221_1`` and ``spare_0_SDFH_1`` rewired and listed in
a copy of release 2.0's top, for example::

  spares after changes (lli_top): 2 used, 295 of 297 free (AND2 27, AO221 26, AO32 27,
    BUF 54, INV 54, NOR2 27, OA332 27, SDFH 53), 26 of 27 complete groups hold every kind,
    largest distance 54.45 um
  spares: PASS (lli_top: 27 groups, 405 cells, 47.63 um2, largest distance 54.45 um of 61.0)

The figures after the changes are reported and not judged, because a group
that has given up one kind still serves changes that need the others. The
check fails only when no group holds every kind.

Manufacturability rules
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 37 38

   * - Rule
     - How it is applied
     - How it is checked
   * - Clock trunks on M5 and M6 in a shard, on M6 and M7 at the top
     - Clock routing layers of each level's settings. Every clock net that reaches no register is held to these layers in global, detailed and ECO routing. Where such a net joins a driver and one load, the clock tree stage (and the ECO round, for its new delay buffers) places the tree's buffer at least 2 um from the other cell (``trunk_pin_distance``), so that the route climbs. The route stage lists and the ECO stage fails on any trunk wire off its layers.
     - The compliance check walks each clock from its port through buffers and clock gates and sums trunk wire by layer in the routed DEF. Wire on another layer fails unless it lies within 0.5 um of a cell on the net (pin access). The check and the layout stages read one definition of the rule (``flow/trunk_rule.tcl``).
   * - One site of padding on each side of every scan flop and every cell with five or more signal pins
     - Padding of one site left and right on every SDFH master and every master with five or more signal pins, set before every legalization, new and resized cells included.
     - The compliance check measures the gap to the next cell in the row on each side. The padded count must equal the listed count.
   * - One M7 track in four free for a minimum-width wire
     - Obstructions of minimum width on the reserved tracks from the floorplan on, minimum-width M7 straps on the middle tracks between them, and LEF openings drawn to the spacing table.
     - The compliance check puts a minimum-width wire on each declared track (x = 0.016 + 0.256k um) and measures its clearance to every M7 shape of the routed DEF and every M7 obstruction of the top's LEF against the spacing table.
   * - M8 and M9 for power only
     - Top signal layers end at M7.
     - The sign-off routing check (no net above M7 at the top, M6 in the shard).

The compliance check runs on each level's routed DEF (``make
check-compliance``). Its first results are in the run record Project checks
beside sign-off.

Via end caps
------------

The kit's deck asks for 30 nm between the corners of two V1 cuts unless one
has an M2 end cap of 5 nm, and the router does not know the rule. Every marker
in the first routed layouts (88 in the shard, 95 at the top) was a signal via
beside the outer via of a rail via stack, whose M2 the technology LEF ends
2 nm past the cut. The floorplan stage therefore reads a run-time copy of the
technology LEF with that end cap widened to 8 nm, so the router keeps the
larger spacing. The deck and the design are unchanged.

The same copy gives the M7 to M8 arrays of the top's grid an M7 end cap of
11 nm along the strap, as the kit's M6 to M7 rule has. The kit's rule for
those arrays asks no M7 enclosure, and an array would then fill the crossing
of a 0.032 um M7 strap and a 2.0 um M8 strap to 9 nm of the M8 edge. The grid
generator trims a strap after its last connection, and 13 straps at the top's
north edge end at an M8 strap (VSS at y = 392.32 to 394.32 um, VDD at 396.32
to 398.32 um). Their last cut would have 9 nm of M7 beyond it and none across
the strap, where the kit's rule V7.M7.EN.1 asks 11 nm on two opposite sides.
With the end cap each array holds 25 cuts, with 48 nm of M8 and 11 nm of M7
past its end cuts.

The sign-off's deck judges this rule only in the windows it draws, and by
pairs of facing edges, so it passes a cut that its metal meets on two
adjacent sides only. Both levels' sign-off therefore also runs our own deck,
``signoff/rules/via_enclosure.drc``, over the whole die. It flags every cut
that does not lie inside its metal with the rule's enclosure at both ends of
one axis, for the rules of this kind from V2 to V9 (V2.M2.EN.1, V3.M3.EN.1,
V3.M4.EN.2, V4.M4.EN.1, V5.M5.EN.1, V6.M6.EN.1, V7.M7.EN.1, V8.M8.EN.1,
V8.M9.EN.2 and V9.M9.EN.1). V1 is left to the kit's deck, whose rule for it allows a thinner
end cap beside a 5 nm one. ``make check-via-enclosure-cases`` runs the deck on
drawn cases, a strap end 9 nm past its cut among them, and is one of the
landing checks.

M1 under the router
-------------------

The deck also holds V0 to the width of the M1 above it, across that M1
(V0.M1.AUX.3), and the router's rules do not carry that either. Up to run r26
the detailed route could use M1, and in one layout of that run a router jog on
M1 over the V0 of an OR2x2 input in the top's logic column (9.94, 284.98 um)
broke the rule in a window that the sign-off's deck sampled. From release 3.0
the detailed route starts on M2, as the platform's own flow does, and M1 serves
the cells' pins only.

Status
------

The figures of the latest routed layouts stand in the README and in the run
records under ``runs/``.
