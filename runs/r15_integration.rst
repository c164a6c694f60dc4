Run r15: the four changes together, and three faults they showed
==================================================================

The pin order (r11), the M7 grid (r12), the page buffer (r13) and the clock
trunk (r14) were merged and both levels rebuilt. A ``make signoff`` on the
integrated build of commit ``4d0a750`` (not a fresh clone) then found one
fault, and two more came out of the first builds on a new machine at commit
``25c98f7``. This record gives each fault, its cause and the fix that went
into the clean run r16. Where a figure comes from a trial, the trial is
named; trials ran the flow's stage scripts one by one with four threads on a
copy of the build, so their layouts differ from those that ``make`` builds
with eight.

The integrated build
--------------------

``make signoff`` on the build of ``4d0a750`` took 37 minutes. The own checks
passed, the pin order, trunk and coupling checks included. The shard passed
28 checks and failed ``ir``::

  fail drop/VDD: 0.94229 % (at most 0.6), 6.6 mV at clkbuf_sram_4 (49.356, 47.79)

The top passed 28 checks and failed ``levels``, because the shard had failed,
and ``record``, whose cell area (1965.1 against 2176.2 um2) and wire length
(358,420 against 377,130 um) differ from the figures that run r09 recorded,
as expected after the changes. Its setup slack was +91.8 ps, hold +11.1 ps,
power 237.68 mW. Global route ended with no overflow, and the flow's final
report gave +62.1 ps setup and +12.4 ps hold.

Shard IR drop at the SRAM clock buffers
---------------------------------------

The same ``signoff run signoff/lli_shard.toml --only ir`` on the shard rebuilt
at ``0cabefe`` on the new machine gave the same 0.94229%. The VSS drop at the
same place was 0.46371%. The two lowest VDD points are ``clkbuf_sram_4`` and
``clkbuf_sram_5``, the BUFx12f of the write and read clocks of
``u_bloom.u_regfile0``, which stand one above the other in rows 168 and 169
and share the VDD rail at y = 47.790 um. That rail segment begins at
x = 48.762 um, where the rows start east of the register file's 2 um halo.
The M5 strap pair at x = 48.600 (VSS) and 48.792 um (VDD) stands over the
rail's end, so the grid put no via there; the first via down to the rail is
at x = 50.952 um (read from ``final.def``). Both buffers draw their current
along 1.6 um of the 18 nm M1 rail, and the VDD drop is twice the VSS drop
because the VSS rails of the two rows are separate.

The clock tree stage placed each SRAM clock buffer at the halo edge. It now
centres the buffer under the nearest strap pair that lies at least 0.2 um
inside the rows' end, within 6 um of the halo (``flow/cts.tcl``, commit
``25c98f7``). On the rebuilt shard::

  PASS  ir           2 of 2 items passed, 373 s
  drop/VDD: 0.29429 % (at most 0.6), 2.06 mV at u_bloom.u_regfile1.u_macro (67.198, 33.168)
  drop/VSS: 0.29257 % (at most 0.6), 2.05 mV at u_bloom.u_regfile1.u_macro (67.198, 32.784)

The shard's final report gave +40.8 ps setup and +12.3 ps hold. Why release
1.0 read 0.539% with the same placement rule was not traced: its databases
were not on the new machine.

One overflowing edge at the page buffer
---------------------------------------

The top built at ``25c98f7`` ended its global route with one edge over its
capacity by one track (``groute.congestion.rpt``: capacity 7, usage 8), at
x 75.24 to 75.81 um, y 59.85 to 60.42 um, the gcell on the west edge of
``u_page_buffer.u_ram1``. Its eight nets, traced to their drivers and loads:

- three read-data bits of ``u_ram0`` going east to read-mux gates at
  x = 100 um, north of the SRAMs' read ports;
- two bits of ``u_ram1`` to gates at x = 126 and 136 um;
- two chains from ``u_ram4`` and ``u_ram6`` through buffers at
  y = 60.2 um in the channels on either side of ``u_ram1``, to one read-mux
  gate at (65.8, 4.9) um, low in the channel west of ``u_ram1``;
- a chain from the read mux to the drain's skid registers in the west
  column, through the same channels.

All of them cross ``u_ram1`` on M6, the only east-west layer over the SRAMs,
and the gcell that straddles the SRAM's edge holds seven tracks. With 10% of
M6 kept in hand instead of 15%, the trial from the clock tree database of the
same build ended its global route with no overflow, after the first route and
after repair.

A second trial left out the layout tool's repair of nets that run over or
into hardened blocks against switching neighbours, which no limit of the
specification asks for. At global route that repair had added 4,585 buffers
in 4,057 nets; without it 16 went in, and the global-route setup slack rose
from +106.5 to +143.1 ps. Its coupling bound failed by more, though: setup
at SS fell from +52.7 ps as built to -7.5 ps with the wires (-60.2 ps),
since the long wires over the blocks were no longer cut. That trial was not
kept.

The coupling bound at the top
-----------------------------

On the top built at ``25c98f7`` with eight threads, ``make own-checks``
failed ``check-coupling``::

  coupling: setup                 32.3 ps as built,      -8.5 ps with the wires,  -40.8 ps
  coupling: sink_late            347.6 ps as built,     376.2 ps with the wires,  +28.6 ps
  coupling: shard_pin_late       120.4 ps as built,     122.3 ps with the wires,   +2.0 ps
  coupling: FAIL setup slack -8.5 ps with the wires

The failing path runs from ``u_distributor.ins_addr[41]`` into
``u_shard3``. Its launch clock came 28.3 ps later with the wires, while the
capture clock at the shard's pin moved by 1.7 ps: the tree builder's trunk
nets gained 5 to 8 fF each (``clock_top`` 25.5 to 32.7, ``clkbuf_0_core_clk``
27.4 to 32.1, ``clkbuf_1_0__f_core_clk`` 39.1 to 47.1 fF). The 71 clock nets
above the leaf buffers, the drawn ways aside, carried 1,448 um of M7 and
956 um of M6 in ``final.def``. Every M7 track that is not
reserved or a strap lies beside a reserved track, so each of those segments
had a chip wire 0.032 um away. The last net into the shard's pin gained
7.3 fF and the shard's setup time 4.4 ps with the sharper slew.

The tree builder's trunk nets now take a rule of their own,
``clock_branch``, with 0.096 um of spacing on M7 (``flow/lli_top/settings.tcl``).
That leaves them only the track halfway between two reserved tracks, where
two in five periods hold a strap and the others are free, 0.096 um from each
reserved track. In the trial with both fixes all 176 M7 segments of the 66
branch nets lay on x = 0.144 + 0.256k um, detailed routing ended with no
violation, and the final report gave +71.6 ps setup and +12.0 ps hold. The
bound then read:

=========== ======================= ======================= =========================
Corner      Setup as built / wires  Hold as built / wires   Latest top sink (change)
=========== ======================= ======================= =========================
SS          +71.6 / +48.0 ps        +39.9 / +40.0 ps        +17.1 ps
FF          +406.3 / +398.2 ps      +11.6 / +11.6 ps        +12.6 ps
=========== ======================= ======================= =========================

Both fixes are in commit ``d02ee0d``, the commit of run r16.
