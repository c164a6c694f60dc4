Run r13: drain outputs at their pins, the page buffer's global route, flat derates
==================================================================================

This run changes the top only. The shard was rebuilt with ``THREADS=4`` and
came out identical to release 1.0. The layout is at commit ``81645ea``
(flow changes in ``1dd789d`` and ``7fd81d2``). Every figure below comes from
``make THREADS=4 top-final`` and ``make THREADS=4 check-timing`` on that commit,
or from release 1.0 (``/var/cache/lli-clean``) where it says "before".

Drain outputs at their pins
---------------------------

The worst setup path of the release top was the output budget of
``drain_data[130]``. The timing-driven placement had put the 256 ``drain_data``
registers among the page-buffer SRAMs, where the read mux meets (the
``drain_data[130]`` register at x 104.8, y 16.7 um), so the long wire to the
west-edge pins sat on the output side, which has only the part of the cycle
left by the 500 ps output delay.

``flow/lli_top/port_registers.tcl`` (sourced by ``flow/place.tcl``) now finds
every register that drives an output port, or takes its D from an input port,
through buffers and inverters only. After the first global placement it moves
each one to the free sites nearest its pin and holds it there through the
timing-driven placement. The registers are set free again afterwards, so that
legalization can move them a little. The four ``shard_reset_n`` registers are
left out, because their other side ends at a shard's reset pin, whose own pin
timing bounds it. The place log reads::

  port registers: drain_data                      256
  port registers: drain_data (far)                252
  port registers: req_wr_data (far)               256
  port registers: core_rst_n (left, shard side)     4
  port registers: 709 moved beside their pins, 7.6 um from them on average

The read path into the moved registers still closes. Its worst path is now the
worst path of the top, from ``u_page_buffer.read_select[0]`` to
``u_drain.drain_data[208]`` at +61.1 ps. From an SRAM the worst is
``u_ram1`` to ``drain_data[220]`` at +69.3 ps (before: ``u_ram1`` to
``drain_data[150]`` at +193.5 ps).

=================================== ===================== =====================
``drain_data[130]``, final, SS      Before                After
=================================== ===================== =====================
Register clock pin                  389.4 ps              377.0 ps
Clock to QN                         84.8 ps               98.0 ps
QN to the pin                       426.3 ps, 9 buffers   44.0 ps, 1 inverter
                                    and 1 inverter
Arrival at the pin                  900.5 ps              519.0 ps
Slack                               +65.3 ps              +416.7 ps
=================================== ===================== =====================

Where the port budgets count from
---------------------------------

All three analyses take the output and input delays from
``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``, which adds a reference pin
behind the clock tree. They differ in which registers the mean is taken over.

=============== ============================================ ================================================ ============
Analysis        Reference                                    Pin in release 1.0                               ``drain_data[130]``
=============== ============================================ ================================================ ============
Sign-off        the top's own register nearest the mean      ``u_distributor.append_data[176]$_DFF_P_/CLK``   +78.9 ps
                arrival of the top's registers at every
                corner, macros and shards left out
                (``signoff help timing``)
Hand-off        the pin written into the delivered SDC       ``u_drain.drain_data[100]$_DFF_P_/CLK``          +65.3 ps
session         (``build/lli_top/lli_top.func.sdc``),
                chosen by ``flow/write_sdc.tcl`` in the
                top's session at SS, with the shards as
                timing views
Flat check      ``constraints/lli_top.func.sdc`` read on the ``u_shard2/u_window.g_entry[21].u_entry.``        +0.7 ps
(before)        flat netlist, so the mean is over the 1,851  ``address[27]$_DFF_P_/CLK``
                top and 10,500 shard registers
=============== ============================================ ================================================ ============

The flat check counted from a shard register about 23 ps earlier than the
delivered SDC's and on another branch of the clock, so it also lost the 41 ps
of reconvergence credit. It now reads the delivered SDC of each mode behind
the tree, so it counts exactly as the hand-off does, and it fails if the
output delays count from a register inside a shard. On this layout the
delivered SDC and the flat check count from ``u_drain.skid_data_1[101]/CLK``,
and the sign-off from ``u_drain.skid_data_0[33]/CLK``.

Note that the delivered SDC has no ``set_timing_derate`` on library cells:
``write_sdc`` keeps the global 5% and drops the 10% of ``fakeram_256x128``.
The hand-off timing session therefore times the page buffer at 5%. The flat
check puts the derates back (below). ``flow/write_sdc.tcl`` was left as it is.

Global route at the page buffer
-------------------------------

We traced every net of the release congestion report through buffers to its
logical driver and loads. Nearly all were the page buffer's read path:
``rd_out`` of the SRAMs into the read mux (``AO32``, ``AO221``, ``OA332``), the
mux into the skid and output registers, and the output registers to their
ports, with some write data (``u_distributor.append_data`` to ``wd_in``).

============================================================= ===== =====
Nets of the release report (first 5 classes)                  Nets  Edges
============================================================= ===== =====
``u_ram1`` read data into the mux                             69    297
mux, first level to second                                    57    290
mux to the skid registers and the last level                  53    224
``u_ram4`` read data into the mux                             40    165
``u_ram6`` read data into the mux                             41    142
============================================================= ===== =====

The cause is the SRAM orientation. ``rd_out`` is the lower 37 um of the
macro's west edge, so with the SRAMs unmirrored all 1,024 read bits came out
along the south edge. The SRAMs close M1 to M4, so the read data could run
east and west only on M6 over the macros or on M2 to M6 in the 4.32 um margin
under them, which is where the edges overflowed. Moving the output registers
to their pins alone made it worse (627 and 624 edges at commit ``1dd789d``),
because the mux outputs then ran west along the same edge.

The SRAMs are now mirrored about x (``MX`` in the "Page buffer" section of
``flow/lli_top/floorplan.tcl``). Their read ports face north, and the read
mux and skid registers sit in the open area above the row. The die outline,
the slots and the layer adjustment are unchanged.

``make top-congestion-image`` draws the edges of the router's report over the
die and the macros (``flow/congestion_image.py``, in KLayout).
``doc/lli_top_congestion_r10.png`` is the release layout, drawn with the same
script by hand from ``/var/cache/lli-clean/lli_top``, and
``doc/lli_top_congestion.png`` is this run's, whose one marker is the first
pass's edge (the router keeps the earlier marker when the last pass has none).

Flat check derates
------------------

The top's SDC gives the extra 10% cell derate only to ``fakeram_256x128``, so
the 24 shard macros were timed flat at 5%. ``scripts/checks/flat_timing.tcl``
now derates every ``fakeram_256x64``, ``fakeregfile_128x64`` and
``fakeram_256x128`` by 0.90 early and 1.10 late, as in each level's own
constraints, and fails if a listed SRAM has no instance. Both new failures
were seen once on a bad input (``runs/checks.rst``).

Results
-------

=============================================== ======================= =======================
Figure                                          Before (release 1.0)    After
=============================================== ======================= =======================
Global route, overflowing edges, first pass     352                     1
Global route, overflowing edges, after repair   281                     0
Setup WNS at final, SS                          +65.3 ps,               +61.1 ps,
                                                ``drain_data[130]``     ``read_select[0]`` to
                                                output                  ``drain_data[208]``
Read path, SRAM to the output registers         +193.5 ps               +69.3 ps
Hold WNS at final                               +12.8 ps                +13.1 ps
Detailed-route violations                       0                       0
Flat check, setup WNS at SS                     +0.7 ps                 +22.8 ps
Flat check, hold WNS at FF                      +13.6 ps                +13.1 ps
Sign-off timing, setup / hold                   +78.9 / +13.0 ps        +72.9 / +13.0 ps
=============================================== ======================= =======================

The flat setup WNS is now on a shard-internal path (``u_shard0/kick_limit[3]``
to ``u_shard0/u_scanner.g_way[0].u_way.pointer[0]``), which the flat check
times with the top's clock insertion. The final stage's ``drt::check_drc`` lists
412 M7 spacing markers between the power straps and the reserved-track
obstructions, as before.

``signoff run signoff/lli_top.toml --only timing --out build/so_top_timing -j 2``
gave SIGNOFF FAIL. Slack, parasitics, corners, clocks, constraints, exceptions
and SDC passed, and electrical failed on one pin::

  fail slew/func/SS: 1 pins over; worst _07719_/B1 0.342 ns (at most 0.32)

That pin is the only load of ``u_shard1/res_slot[10]``, a 219 um unbuffered
wire from the shard's spine pins to the response merge in the west column. The
net had the same length in the release layout (31.1 fF then, 33.8 fF now), and
the flow's repair reports no slew violation on it, so it was already near the
limit. It is not mended in this run.

Not run
-------

The hand-off (``make handoff``, ``check-handoff``), so the hand-off session's
figure for the new layout is not measured. The other own checks (reset, scan,
compliance, targets) and every other sign-off group. The open router's global
route for a heat map ran 15 minutes on the top and stopped with GRT-0183, and
``save_image`` drew no marker or obstruction off screen, so the picture is
drawn in KLayout from the flow's own report.
