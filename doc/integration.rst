Line log index: integration
===========================

The line log index is delivered as one hard block, ``lli_top``, of 270.108 x
405.000 um with the four shards inside it. It takes two clocks (``core_clk``
at 900 MHz and ``reg_clk`` at 50 MHz), has all its signal pins on the west
edge and its supply pins on M9, and leaves one M7 track in four free for the
controller's own nets. What the ports do is in the interface document (Line
log index: interface). How the block is laid out is in Line log index:
floorplan.

Hand-off views
--------------

``make top-handoff`` builds all views of the top from a clean checkout,
together with the shard views that the top is built on. ``make shard-handoff``
builds the shard's alone, named alike with ``lli_shard``. The files are under
``build/LEVEL/``:

===================== ================================ ==============================================
View                  File                             Made by
===================== ================================ ==============================================
GDS                   ``final.gds``                    The routed DEF merged with the cell layouts
                                                       and, at the top, the shard's GDS
                                                       (``make top-gds``)
LEF abstract          ``lli_top.lef``                  The abstract stage, from the routed database
Liberty per corner    ``lli_top_SS.lib``,              The abstract stage, one corner a session, with
                      ``lli_top_TT.lib``,              the extracted parasitics
                      ``lli_top_FF.lib``
Netlist               ``final.v``                      The final stage
SPEF                  ``lli_top.spef``                 The final stage. One file serves all corners,
                                                       because ASAP7 has one set of extraction rules
SDC per mode          ``lli_top.func.sdc``,            The constraints of each mode, written from the
                      ``lli_top.shift.sdc``            routed block with the port budgets resolved
                                                       against its own clock arrival
Database              ``final.odb``, ``final.def``     The final stage
===================== ================================ ==============================================

The make rules are in ``mk/flow.mk`` (the stages and the shard's abstract)
and ``mk/backend.mk`` (GDS, the top's abstract, SDC per mode, hand-off). Use
the written SDC files rather than the ones in ``constraints/``. Those find
their reference clock pin with a procedure of the installed sign-off command,
which a chip flow will not have.

Modes
-----

========== =========== ================= ================= =====================
Mode       ``scan_en`` ``core_clk``      ``reg_clk``       Constraints
========== =========== ================= ================= =====================
func       0           1.111 ns          20 ns             ``lli_top.func.sdc``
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

Clocks and resets
-----------------

============== ========================================================================
Port           What the integrator must guarantee
============== ========================================================================
``core_clk``   900 MHz with jitter inside the 30 ps setup uncertainty. It must run while
               ``core_rst_n`` is asserted.
``reg_clk``    50 MHz, of any phase against ``core_clk``. It must run while either
               reset is asserted.
``core_rst_n`` Asserted and released synchronously to ``core_clk``, within the request
               port's 400 ps budget, and held low for at least 40 ns (36 cycles).
``reg_rst_n``  Asserted and released synchronously to ``reg_clk``, within the register
               port's 8 ns budget, and held low for at least 40 ns (2 cycles).
============== ========================================================================

Both resets are synchronous, and the block has no reset synchronizer of its
own. Each reset input goes straight to registers, so it must come from the
chip's reset synchronizer of that clock. The 40 ns length covers the core
pipelines, the handshake synchronizers and a register request that was pending
before both resets (the derivation is in the specification, Resets).

The resets are independent. Either may be asserted alone, at any time and in
any order, and the other domain keeps working. After ``core_rst_n`` the ready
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

``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` must stay stable from the rise
of ``cfg_req`` until ``cfg_ack`` is seen. ``cfg_rdata`` holds its value until
the next read completes, so it is valid for as long as ``cfg_ack`` is high.

Port budgets
------------

The budgets are the time each path may take outside the block, from the
locked limits. They are counted from the mean clock arrival at the block's own
registers, not from the clock pin. So the chip's clock tree should deliver
``core_clk`` to the block's pin ahead of its partners' registers by the
block's insertion delay, which the Liberty views carry. Minimum delays are 0
throughout.

=============================== =========== =================== ===================
Ports                           Clock       func                shift
=============================== =========== =================== ===================
``req_*`` in and out,           core_clk    400 ps              4 ns
``core_rst_n``
``rsp_*``                       core_clk    450 ps              4 ns
``drain_*`` in and out          core_clk    500 ps              4 ns
``cfg_*``, ``reg_rst_n``        reg_clk     8 ns                4 ns
``scan_in[7:0]``,               core_clk    400 ps (not used)   4 ns
``scan_out[7:0]``
``scan_in[8]``, ``scan_out[8]`` reg_clk     8 ns (not used)     4 ns
=============================== =========== =================== ===================

Each input is taken as driven by a ``BUFx4_ASAP7_75t_L`` and each output as
loaded with 5 fF, in both modes. A stronger load or a weaker driver must be
timed again with the Liberty views. Every output comes from a register next
to its pin, and every input goes to a register next to its pin through at most
that register's enable logic. The exception is ``drain_ready``, which drives
the load enable of the drain output registers directly.

Scan
----

There are nine chains, each on one clock. Chains 0 to 7 start in a shard and
end in top flops of ``core_clk``. Chain *k* runs from ``scan_in[k]`` through
chain *k* mod 2 of shard *k*/2 (rounded down), then through its share of the
top's flops, to ``scan_out[k]``. Chain 8 holds the 84 flops of ``reg_clk``.
The lengths below are from the scan stitching stage (chain reports of both
levels):

========= =========== ================================== ======== =========
Chain     Clock       Path                               Flops    Inverts
========= =========== ================================== ======== =========
0         core_clk    ``u_shard0`` chain 0, top          1,539    yes
1         core_clk    ``u_shard0`` chain 1, top          1,540    no
2         core_clk    ``u_shard1`` chain 0, top          1,539    yes
3         core_clk    ``u_shard1`` chain 1, top          1,540    no
4         core_clk    ``u_shard2`` chain 0, top          1,539    yes
5         core_clk    ``u_shard2`` chain 1, top          1,540    no
6         core_clk    ``u_shard3`` chain 0, top          1,539    yes
7         core_clk    ``u_shard3`` chain 1, top          1,541    yes
8         reg_clk     top                                84       no
========= =========== ================================== ======== =========

The SDFH scan flop has only a QN output, so each flop inverts and a chain with
an odd number of flops inverts as a whole. Take the final counts from the
chain report of the delivered netlist. Shift runs at 100 MHz on both clocks
with ``scan_en`` at 1, and the tester has 40% of the period (4 ns) on every
port. Clock gates have ``scan_en`` on their test enable, so gated flops
shift too. No chain crosses between the clocks, and none ends on the first stage of a
synchronizer. In functional mode ``scan_en`` must be 0.

Pins
----

All signal pins are on the west edge, on M4 and M6, 0.384 um apart. The
groups run from north to south as below. Within a group the pins follow the
order of the port list. The ranges are from the top's floorplan log:

================ ========================================================= ===================
Group            Ports                                                     y (um)
================ ========================================================= ===================
Register port    ``cfg_*``, ``reg_clk``, ``reg_rst_n``                     309.04 to 338.61
Lookup           ``req_rd_*``                                              289.07 to 309.04
Spine            ``core_clk`` (M4, at 284.850), ``core_rst_n``,            280.63 to 289.07
                 ``scan_en``, ``scan_in``, ``scan_out``
Response         ``rsp_*``                                                 272.56 to 280.63
Append control   ``req_wr_valid``, ``req_wr_ready``, ``req_wr_addr``,      255.28 to 272.56
                 ``req_wr_last``
Append data      ``req_wr_data``                                           156.98 to 255.28
Drain            ``drain_*``                                               56.37 to 156.98
================ ========================================================= ===================

Power
-----

``VDD`` and ``VSS`` are pins on M9, 13 straps of each, 1.6 um wide and
running from y 4.31 to 400.69 um. VDD straps are at x = 12.52 + 20k um and
VSS straps at x = 9.32 + 20k um, for k = 0 to 12. The block was analysed for IR
drop with bumps on these straps in the pattern given in Line log index:
floorplan, Power grid, and a chip grid must feed them at least as well. The
2.5% limit on static drop is counted from the bumps, 1.9% in the top's grid and
0.6% in a shard. M8 and M9 over the block belong to its power mesh, so the chip
must route no signal over the block on them.

Reserved M7 tracks
------------------

Every fourth M7 track is empty over the whole block for the controller's own
nets. They run vertically at x = 0.016 + 0.256k um, for k = 0 to 1,055, over
the full die height. A chip net may use any of them across the block, and
nothing else on M7.

Known limits
------------

Neither level is signed off, and ``runs/`` holds no sign-off record yet. The
status is given in the README. In particular:

- The LEF abstract is written with each used layer blocked over the whole
  block, so the top's LEF will show M7 closed and not the reserved tracks. Until
  that changes, the chip router must be given the tracks from this document.
- The SRAMs are stand-ins with typical Liberty views and no layout. Timing
  through them is an estimate, and their cells in the GDS are empty.
- The top's netlist writer renamed the nets of ``scan_out[2]``,
  ``scan_out[3]``, ``scan_out[6]`` and ``scan_out[7]`` (``net_scan_out_2_`` and
  so on), while the SPEF and SDC keep the old names (top final stage log). Read
  them with the DEF, or with a netlist whose nets carry the old names.
- The top's Liberty views and LEF have not been built yet, so its insertion
  delay is not yet published.
- Skew through the hierarchy and flat timing with extracted parasitics wait
  for the routed top, and static IR drop has not been measured at either level.
  A sign-off run of the routed shard stopped at the testbench build, so power and IR drop did not run, and
  found 89 DRC errors of two via rules (``build/signoff/lli_shard``).
- The project checks fail on padding and on short clock trunk pieces off M5
  and M6 in the shard (Line log index: floorplan, Status of the
  implementation).
