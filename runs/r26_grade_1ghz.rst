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
   Shard port budgets).

6. Sign-off of the build at 750 and 780 ps (commit 168dadf, ``make signoff``
   in the development build, 50 min): SIGNOFF FAIL for both levels only on the
   record of release 2.1 at the shard, and at the top on the record, the
   shard's verdict (``levels``) and one DRC marker: V0.M1.AUX.3 at (9.94,
   284.98 um), a router M1 jog over an OR2x2's V0. The own checks failed on
   ``check-coupling``: with grounded wires on the free M7 tracks the shard
   fell from +2.4 to -4.2 ps at SS and the top lost 26.1 ps. The shard's
   setup slack in sign-off was +3.1 ps and its IR drop 0.55% (limit 0.6%).
7. The detailed route starts on M2. Setup repairs keep a margin (shard 15 ps,
   top first 35 ps); the top then held +46.8 ps as built but lost 52 ps with
   the wires, on paths that the margin had not touched. The top's ECO round
   now repairs setup with the wires in place, with a 10 ps margin, and the
   shard's input budget went to 730 ps. The tree-level tap left the SRAM row
   22 ps early (top share 45.1 ps); the ECO round now evens it out with delay
   buffers after routing.

Release 3.0's layout
--------------------

The last build (the content of commit 8590397):

================ =================== =================== ==================
Stage            Shard setup (ps)    Top setup (ps)      Worst path
================ =================== =================== ==================
Placed           +48.2               -194.0              shard: ``core_rst_n`` to a bloom clear row; top: ``u_distributor.lk_addr[32]`` to ``u_shard1``, before the clock tree
Clock tree       +5.5                +53.8               shard: ``core_rst_n`` to ``kick_limit[1]``; top: ``u_distributor.lk_addr[11]`` to ``u_shard3``
Final            +23.2               +38.9               shard: ``ins_addr[3]`` to ``arrival_address[3]``; top: ``u_distributor.lk_addr[3]`` to ``u_shard1``
================ =================== =================== ==================

The worst paths are the port paths of the shard, which its budgets leave 240
and 190 ps, and the top's spine paths to them. The clock tree stage fed the
SRAM row two buffers below the root; after routing one buffer moved the SRAMs
from 12.1 ps before the top's registers' centre to 2.8 ps after it, and one
buffer ahead of the splitter took the branches from 21.1 ps apart to 1.6 ps
(flat, SS). The top's global route ends with no edge over the adjusted
capacity; the shard's with one (M6, halo west of the west regfile). Both
detailed routes are clean.

Flat check: setup +33.7 ps at SS and +273.3 ps at FF, hold +33.9 ps at SS and
+12.8 ps at FF. Skew shares at SS and FF: inside one shard 31.9 and 21.7 ps,
all shards 34.7 and 23.4 ps, top 36.9 and 32.1 ps, centres 1.6 and 11.3 ps;
through the hierarchy 37.4 and 39.0 ps. The top took up to 701.5 ps before an
input (budget 730), 654.3 ps after an output (780) and 563.5 ps at the scan
ports (600). With the grounded M7 wires: shard +16.6 ps, top +14.6 ps, flat
+19.4 ps at SS. The record run of this commit is r27; its shard failed the IR
drop. Run r28 (commit c62e6b6) then failed the trunk-layer compliance check,
and release 3.0 is commit da02c97, from record run r29 (commit 6fb45a3).
