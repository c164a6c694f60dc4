r11: the host fabric's pin order on the top's west edge
=======================================================

Until this run the top's pins followed the text order of their names inside
each bus (``drain_data[0]``, ``drain_data[100]``, ``drain_data[101]`` and so
on), and the register port ran ``cfg_ack``, ``cfg_addr``, ``cfg_rdata``,
``cfg_req``, ``cfg_wdata``, ``cfg_write``. A chip that joins the fabric's
buses to the block bit by bit would cross each bus on itself. The pins now
follow the order of Line log index: interface, Pin order, which
``flow/lli_top/west_pins.txt`` lists pin by pin. Every bus has bit 0 at its
south end.

Commits 6e98406 to 68ae857. Only the top was rebuilt, from its floorplan on,
with ``make THREADS=4 build/lli_top/final.odb``. Figures are from the flow's
reports, ``make check-timing``, ``make own-checks``, ``make check-handoff``
and the sign-off groups named below.

Baseline
--------

The build folder held databases built with eight threads, so the first
``make THREADS=4`` rebuilt both levels from synthesis before any change. Its
``build/lli_top/final.def`` is byte for byte the DEF of release 1.0, and its
figures are the "before" column below.

Placement of the pins
---------------------

The floorplan no longer hands the pins to the pin placer. It reads the list,
stops if a netlist port is missing from it or it names a port that the
netlist lacks, and places every pin itself on the M4 tracks, two tracks
apart, with the two clocks on M6 tracks between their neighbours. Each group
keeps the 0.384 um of edge per pin that the old pin regions had. The groups
cover the same stretches of edge as before, the lookup and the drain exactly,
the response within 1.1 um and the others within 0.5 um. The response moved
from M6 to M4.

We first kept the append port in one group in table order, which took its
valid, ready and address 85 um south to join its data. Flat hold at FF then
failed by 3.0 ps on the output ``rsp_tag[0]``, whose launch at a top register
is checked against the clock of a shard register. The shards' clock pins
arrived 11 to 16 ps later and the top's registers 38 ps earlier than before at
SS, which put the top's clock range 33.4 ps ahead of the shards' (27.4 ps at
FF). The list now splits the append port after its address, so its control
stays by the spine as before, and that layout is the one below.

Results
-------

================================================ ================ ================
Figure                                           Before (1.0)     After
================================================ ================ ================
Global route, overflowing edges (first pass)     352              333
Global route, overflowing edges (after repair)   281              493
Detailed-route violations                        0                0
Flow's final setup WNS at SS                     +65.3 ps         +122.5 ps
Flow's final hold WNS                            +12.8 ps         +13.8 ps
Flat setup WNS, SS                               +0.7 ps          +22.8 ps
Flat hold WNS, FF                                +13.6 ps         +14.1 ps
Skew through the hierarchy, SS / FF              52.7 / 30.0 ps   83.1 / 69.5 ps
Top registers and SRAMs, SS / FF                 41.5 / 28.1 ps   61.5 / 67.3 ps
Between the centres, SS / FF                     13.5 / 5.9 ps    34.9 / 26.4 ps
Sign-off port skew of ``core_clk``, func SS      13.1 ps          47.7 ps (limit 55.6)
Sign-off worst slew, func SS                     0.2812 ns        0.3208 ns (limit 0.32)
Sign-off setup / hold slack                      +78.9 / +13.0 ps +120.5 / +13.9 ps
================================================ ================ ================

The sign-off figures before are those of the release 1.0 run, and the others
come from the baseline rebuild. The overflow grew at the same place as in run
r08, between the page-buffer SRAMs at the south edge (x 20 to 140 um, y 0 to
90 um), and detailed routing and the ECO round still end with no violation.

The four ways of the H were measured at the shards' clock pins in the final
database with its SPEF, in one session per corner:

========== ============================= =============================
Pin        Before, SS / FF               After, SS / FF
========== ============================= =============================
u_shard0   152.7 / 107.8 ps, slew 127.0  152.8 / 108.1 ps, slew 129.0
u_shard1   155.9 / 110.6 ps, slew 137.2  153.8 / 108.9 ps, slew 131.0
u_shard2   154.4 / 109.8 ps, slew 131.3  154.1 / 109.6 ps, slew 131.8
u_shard3   152.9 / 107.7 ps, slew 128.3  152.4 / 107.5 ps, slew 127.0
========== ============================= =============================

Slews are at SS. The slower trunk to ``u_shard3`` of the trial in run r08
did not appear. In the trial with the append port in one group all four ways
were later, ``u_shard3`` the latest (169.1 ps at SS, slew 133.4 ps).

The top's own range widened instead. Its latest clock pins are the drain's
control registers (``u_drain.drain_seg[2]`` at 438.1 ps at SS, 92.7 ps of it
in one buffer stage, ``clkbuf_3_3__f_core_clk``). The drain port's table puts
``drain_valid`` and ``drain_ready`` at the north end of the group and
``drain_last`` and ``drain_seg`` at its south end, 25 um apart, where the text
order had kept them together, but we have not shown that this is what
stretched the stage. The clock tree stage was left as it is, and the Liberty
views now publish a ``core_clk`` insertion spread of 95.8 ps at SS and 76.7 ps
at FF (66.6 and 39.0 ps before).

Sign-off groups
---------------

``signoff run signoff/lli_top.toml --only
routing,parasitics,slack,clocks,electrical -j 2`` passed routing,
parasitics, slack and clocks and failed electrical:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 320 s
           fail slew/func/SS: 1 pins over; worst _10791_/B 0.3208 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst _10791_/B 0.3208 ns (at most 0.32)

The pin is the end of ``_01977_``, from ``u_shard1/st_clear_busy[1]`` across
the spine to an OR4 at its west mouth. Its route is as long as before
(201.7 um against 203.3 um), but 97 um of it now run on M6 in the spine, and
its coupling capacitance rose from 5.6 to 25.9 fF (38.4 fF in all against
22.1 fF). The spine holds no cells, so no repair can buffer it there. This is
not fixed, and the top does not sign off as it stands.

A second run, ``--only drc,lvs -j 2``, passed both, and a third, ``--only
placement``, passed and gave the area of the index (2,159.7 um2 of cells and
59,491.6 um2 of macros). The deck judged no marker and left out 229,688
markers of the 17 rules that stock blocks break too (230,580 in release 1.0).
It ran on 230 of the die's 1,148 windows, so not every stretch of the west
edge was checked by the deck. The router's own check of the whole die found no
violation.

Not done
--------

- A whole sign-off run. Only the groups above were run.
- The generated clock and budget tables of the integration notes were not
  written again. From these hand-off views they change as described above,
  and the budgets' reference registers become ``shard_reset_n[1]`` and
  ``u_register_port.cfg_rdata[0]``.
- The layout picture was not redrawn.
- The wider top clock range and the slew on ``_01977_`` were not traced
  further than described.
