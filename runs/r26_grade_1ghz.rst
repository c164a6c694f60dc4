r26: closing the 1 GHz grade
============================

Release 3.0 runs ``core_clk`` at 1.000 ns in both levels, built from the RTL
of release 2.1 with its change in the sources. This run is the sequence of
layouts that decided how: a trial layout with nothing changed but the period,
its sign-off, and the builds that followed, each made from the trial's
database forward from the first stage whose inputs changed. Every layout stage
ran at eight threads; the figures are the flow's reports (estimated or
extracted parasitics, SS, 5% OCV) unless a line says sign-off or flat check.

Trial
-----

Commit f05d63a, with the period at 1.000 ns in the design files and
constraints, release 2.1's patches in ``rtl/`` and ``tb/``, and the shard's
ports at 60% of the period outside (600 ps). Both levels were built from RTL
in 3 min 26 s, then ``make check-timing`` and ``make signoff``.

================ =================== =================== ==================
Stage            Shard setup (ps)    Top setup (ps)      Worst path
================ =================== =================== ==================
Placed           +28.3               -107.9              top: ``u_registers.kick_limit[2]`` to ``u_shard1``, before the clock tree
Clock tree       +22.2               +68.5               shard: ``u_engine.match[2]`` to bank 2; top: ``core_rst_n`` to ``shard_reset_n[3]``
Final            +19.0               +29.9               shard: window entry 19's address to entry 7's state; top: ``u_distributor.lk_addr[23]`` to ``u_shard3``
================ =================== =================== ==================

The repairs close 1.0 ns in both levels with no change to the RTL, the
floorplan or the threshold choice: at 1.111 ns they had stopped at +14 ps
because they work only until the paths meet. The worst path of release 2.1's
shard at 1.111 ns, the window's lowest-free-entry search into an entry's clock
gate (a chain of eleven OR gates after a borrow chain), meets at 1.0 ns after
repair, so no RTL change for timing was needed.

Sign-off of the trial (``make signoff``): ``lli_shard`` setup +32.9 ps, hold
+12.4 ps; ``lli_top`` setup +55.3 ps, hold +12.4 ps; every timing, electrical,
clock, power, IR, DRC and LVS check passed at both levels. It failed on:

- the record of release 2.1 (period 1.111 ns, power 42.0 and 238.1 mW against
  44.7 and 251.9 mW), which the record run of release 3.0 rewrites;
- the fault ``spare_group_removed``: with ``spare_2`` taken out of the shard
  every logic cell still lay within 22 um of another group, so
  ``check-spares`` passed. The check now also holds the placement stage's list
  of groups and fails on the missing one (commit 130b4b9);
- ``levels`` at the top, which follows the shard.

The flat check of the trial: setup +19.0 ps at SS, hold +11.6 ps at FF, every
skew share within budget (inside one shard 31.0 ps, all shards 35.9 ps, top
34.8 ps, centres 1.4 ps apart at SS). Measured against the shard's budgets,
the top took up to 701.1 ps before a shard input (``u_shard1/ins_addr[29]``)
and 623.4 ps after an output, over the 600 ps the shard was built for. The
global route left 7 gcell edges over the adjusted capacity in the shard (M6,
at the bloom regfiles' edges) and 15 at the top (the mouth of the page-buffer
channel between ``u_ram1`` and ``u_ram2``).

What followed
-------------

1. Top global route. A whole route of up to 150 rounds after the repairs'
   incremental update left no edge at the top (from 15). In the shard it left
   15 (from 7), and with the M6 straps taken off the regfiles 36; neither went
   in (Line log index: floorplan, Page buffer and logic column).
2. Branch balance after routing, from the shard view's latency. On the first
   routed top the stage estimated the top's registers 2.4 ps after the
   shards' and added nothing; the flat check put them 3.6 ps before at SS.
3. Shard budgets of 720 and 650 ps: the shard's netlist grew to 5,783.8 um2,
   the square from 52% grew by one site pair, and the east regfile's pins
   fell between two M5 tracks. The detailed route left 343 violations at
   those pins and did not close; a wider regfile gap left 17, and routing
   those nets first, vias inside the pins or a time limit changed nothing.
   The outline is now held at release 2.0's, and the floorplan places the
   east regfile where an M5 track runs through its pins: 0 violations.
4. A top whose tree came out one level deeper left the SRAM row, fed two
   buffers below the root, 60 ps before the registers: top share 69.3 ps at SS
   (budget 45). The clock tree stage now chooses the row's tap by estimate.
5. Budgets against the top's use: with two delay buffers the top took
   733.7 ps after ``u_shard3/res_hit``; with five (a top tree 84 ps later than
   the shards') 799.1 ps; with outputs at 770 ps the shard's scan outputs missed by
   9.6 ps, and at 800 ps its ``st_drop`` by 15.4 ps; at 720 ps the top took 722.7 ps
   before ``lk_addr[39]``. The budgets went to 750 ps before an input, 780 ps
   after an output and 600 ps for the scan ports (Line log index: floorplan,
   Port budgets).

Release 3.0's layout
--------------------

The last build (the content of commit 130b4b9):

================ =================== =================== ==================
Stage            Shard setup (ps)    Top setup (ps)      Worst path
================ =================== =================== ==================
Placed           +21.9               -78.7               shard: ``core_rst_n`` to a scanner pointer; top: ``u_distributor.lk_addr[34]`` to ``u_shard1``, before the clock tree
Clock tree       +0.4                +67.3               shard: ``core_rst_n`` to a bloom clear row; top: ``u_distributor.ins_addr[17]`` to ``u_shard3``
Final            +2.1                +30.9               shard: ``lk_addr[27]`` to ``lookup_address[27]``; top: ``u_distributor.ins_addr[12]`` to ``u_shard1``
================ =================== =================== ==================

The shard's worst paths are now its port paths, which the budgets leave
220 and 190 ps. The clock tree stage fed the SRAM row two buffers below the
root (10.5 ps from the registers' centre); the routed balance estimated the
top 5.5 ps after the shards and added no buffer. Neither level's global route
leaves an edge over the adjusted capacity, and both detailed routes are clean.

Flat check: setup +2.4 ps and hold +33.0 ps at SS, setup +288.8 ps and hold
+13.6 ps at FF. Skew shares at SS and FF: inside one shard 30.4 and 15.1 ps,
all shards 35.4 and 18.1 ps, top 29.3 and 19.6 ps, centres 0.5 and 11.3 ps;
through the hierarchy 35.4 and 30.2 ps. The top took up to 701.6 ps before
an input, 657.2 ps after an output and 560.5 ps at the scan ports.
