r16: clean sign-off of release 1.1 at one commit
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
d02ee0d into an empty build folder. It synthesized both levels, built them to
GDS with their ECO stages, wrote the shard's views one corner a session, ran
the sign-off on the shard and on the top, and then ran ``make own-checks`` on
the same databases. Wall time was 5,737 s on 15 cores, with eight threads per
layout stage and ``-j 4`` per sign-off run; the top's mutant check alone took
3,148 s of it, part of that time beside a run of the landing checks on
another clone. The figures in ``runs/signoff.csv`` come from this run.

.. code-block:: text

   SIGNOFF PASS lli_shard: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   SIGNOFF PASS lli_top: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record
   own-checks: PASS (final)

Sign-off figures
----------------

=============================== ============================= =============================
Figure                          ``lli_shard``                 ``lli_top``
=============================== ============================= =============================
Setup WNS, func SS              +54.9 ps (``core_rst_n`` to   +100.6 ps
                                ``res_slot[1]``)              (``u_segment.ret_pos[0]`` to
                                                              ``u_shard3/ret_pos[0]``)
Worst output budget, func SS    +116.7 ps (``scan_out[1]``)   +191.9 ps (``scan_out[0]``)
Hold WNS, func FF               +11.7 ps (scan shift in       +11.1 ps (``cfg_wdata[7]``)
                                ``arrival_address``)
Static IR drop, VDD / VSS       0.294% / 0.293%               1.001% / 1.614%
Power (TT)                      41.97 mW                      238.2 mW, shards included
Clock slew at registers, TT     32.6 ps (60)                  31.5 ps (60)
DRC markers judged              0                             0
Die area (goal)                 12,064 um2 (12,200)           109,510 um2 (110,600)
Cells                           16,090 logic, 18,766 placed   5,988 logic, 16,640 placed
Wire length                     161,106 um                    368,552 um
Coverage, lines / branches      97.8% / 97.0%                 98.8% / 98.4%
Mutants, all / control          27 of 30 / 18 of 20           27 of 30 / 18 of 20
=============================== ============================= =============================

The shard's IR drop was 0.539% VDD in release 1.0 and 0.942% on the
integrated build before its SRAM clock buffers moved under the strap pairs
(run r15). The top's levels check passed on the shard's signed-off GDS.

Own checks
----------

================================ =============================================
Check                            Result
================================ =============================================
Flat timing, func SS             setup +44.2 ps, hold +31.2 ps, skew 69.8 ps
Flat timing, func FF             setup +407.3 ps, hold +10.4 ps, skew 62.0 ps
Flat timing, shift SS and FF     setup +5,419.1 and +5,696.3 ps, hold +31.2
                                 and +10.4 ps
Skew shares at SS                inside a shard 28.0 ps, all shards 29.5 ps,
                                 top 53.8 ps, centres 28.1 ps apart
Skew shares at FF                inside a shard 22.5 ps, all shards 23.5 ps,
                                 top 62.0 ps, centres 7.6 ps apart
Reset from unknown state         no control output unknown in 567 cycles
Scan shift                       2 shard chains and 9 top chains shift,
                                 lengths 1,309 to 1,541 and 84
Trunk layers                     shard M5 2,708.8 um and M6 2,479.1 um, top M6
                                 1,783.4 um and M7 1,505.0 um, pin access aside
Padding                          shard 10,450 of 10,450, top 3,297 of 3,297
Reserved M7 tracks               1,056 tracks; worst clearance 0.032 um to a
                                 signal wire (0.032 asked), none to power, pins
                                 or blocks within 0.088 um, 0.072 um to the
                                 LEF (0.072 asked); 0 short
Pin order                        734 pins in the order of
                                 ``flow/lli_top/west_pins.txt``
Trunk width                      each way 0.288 um on M6 over its run
SLVT share                       shard 6.7%, top 10.9%
Shard starting utilization       51.92%
Top channels                     11.610 um between columns, 11.880 um between
                                 rows, no cell in them
================================ =============================================

The skew through the hierarchy is within its 100 ps, but two of the shares
of Line log index: floorplan, Clock distribution are overrun: the top's
registers and SRAMs spread over 53.8 ps at SS and 62.0 ps at FF against
45 ps, with the page-buffer SRAMs at both ends, and the two centres lie
28.1 ps apart at SS against 20 ps. Neither was traced further.

Before and after
----------------

Release 1.0 figures are from its clean run r09 and its records; "after" is
this run.

Pin order
~~~~~~~~~

Release 1.0 placed each group's members and each bus's bits in the text order
of their names. Here ``check-pin-order`` finds all 734 pins in the order of
the committed fabric list, and the check failed once on a layout with two
pins swapped (``runs/checks.rst``).

The trunk's four ways
~~~~~~~~~~~~~~~~~~~~~

From ``check-trunk-slew``, slew and arrival from the clock port at each
shard's clock pin, on the flow's extraction:

======== ============ ============== ============== ============== ==============
Corner   Figure       ``u_shard0``   ``u_shard1``   ``u_shard2``   ``u_shard3``
======== ============ ============== ============== ============== ==============
SS       slew (ps)    127.0 / 64.9   137.2 / 63.4   131.3 / 63.0   128.3 / 62.4
SS       arrival (ps) 152.7 / 120.4  155.9 / 119.7  154.4 / 119.7  152.9 / 119.4
TT       slew (ps)    123.0 / 54.1   132.8 / 52.7   127.5 / 52.2   124.0 / 51.7
TT       arrival (ps) 123.3 / 91.0   126.2 / 90.4   125.3 / 90.4   123.3 / 90.1
FF       slew (ps)    121.9 / 49.0   131.5 / 47.7   126.5 / 47.2   122.8 / 46.7
FF       arrival (ps) 107.8 / 75.0   110.6 / 74.5   109.8 / 74.4   107.7 / 74.2
======== ============ ============== ============== ============== ==============

Each cell gives release 1.0, then this run. Every way is 0.288 um wide on M6
for 177 um or more, and the largest slew at TT is 54.1 ps against the 60 ps
bound. The sign-off's own extraction takes the wide ways at the resistance of
minimum-width wire (run record r14), so the sign-off does not see these
slews; the own check does.

Reserved-track clearances
~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ============================== ==============================
Neighbour            Release 1.0                    r16
==================== ============================== ==============================
Signal wires, vias   0.032 um (0.032 asked), 0      0.032 um (0.032 asked), 0
                     short of 622 tracks in reach   short of 607 tracks in reach
Power straps, vias   0.032 um (0.072 asked), 309    none within the 0.088 um
                     short                          reach, 0 short
LEF obstructions     0.032 um (0.072 asked), 1056   0.072 um (0.072 asked), 0
                     short                          short
Tracks short         1056 of 1056                   0 of 1056
==================== ============================== ==============================

The drain path
~~~~~~~~~~~~~~

In release 1.0 the top's worst setup path was the output budget of
``drain_data[130]``, +78.9 ps in the sign-off and +0.7 ps flat, with 426 ps
of buffered wire from its register among the SRAMs to the pin. Here every
drain output register stands at its pin (run r13); the worst output budget of
the top is ``scan_out[0]`` at +191.9 ps, and flat setup at SS is +44.2 ps,
inside a shard.

Global-route overflow
~~~~~~~~~~~~~~~~~~~~~

Release 1.0 ended the top's global route with 281 overflowing edges (352
before repair). Here the first route and the route after repair both end with
none: the router wrote no congestion report in either stage, and its log
reports no edge over capacity after either route. ``doc/lli_top_congestion.png`` is drawn from this build.

IR drop
~~~~~~~

======== ====== ============= =============
Level    Rail   Release 1.0   r16
======== ====== ============= =============
Shard    VDD    0.539%        0.294%
Shard    VSS    0.459%        0.293%
Top      VDD    0.978%        1.001%
Top      VSS    1.628%        1.614%
======== ====== ============= =============

The top's figures here are with the bumps fitted on the die (run r12).

Coupling bound
~~~~~~~~~~~~~~

Release 1.0 had no bound; run r15 failed it at the top (-8.5 ps at SS). Here:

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

Not done in this run
--------------------

The hand-off views were gathered and loaded afterwards on the same databases
(run r17). The append rate at window depths 8 to 10 stays open in
``signoff/pending``.
