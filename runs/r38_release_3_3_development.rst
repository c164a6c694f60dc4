r38: development of release 3.3
===============================

Development builds of release 3.3 from release 3.2's databases (run r37),
with eight threads per layout stage and the project's own checks between
them. Each part gives the cause, the fix and what it gained, and the changes
that were tried and not kept. The record run of the result is r39.

Bounds on the release 3.2 layout
--------------------------------

The crosstalk bound, timed on run r37's routed levels at the start:

============== ============ ================= ================= ============
Level, check   As built     Chip wires only   Every coupling    Windows
============== ============ ================= ================= ============
Shard, setup   +8.4         +2.8 (switching)  -247.1            -242.5
Shard, hold    +12.8        +12.8 (quiet)     -54.1             -40.7
Top, setup     +72.0        +15.4 (switching) -238.2            -236.4
Top, hold      +13.9        +13.0 (quiet)     -80.1             -70.9
Flat, setup    +19.7        +4.7 (switching)  -266.0 (func)
Flat, hold     +12.2        +12.8 (quiet)     -69.2 (func), -77.3 (shift)
============== ============ ================= ================= ============

All in ps, setup at SS and hold at FF. Hold with the chip's wires switching
with the block's nets holds everywhere. Under the crosstalk bound both sides
fail by far. Coupling is 78% of a shard's wire capacitance (23.0 of 29.4 pF)
and 71% at the top (46.0 of 64.7 pF), and 70% of a clock net's (1,206 of
1,721 fF in a shard, of which 843 fF to data nets, 168 fF to other clock nets
and 195 fF to the chip's wires). With every coupling twice on the late side
and none on the early side, a shard's leaf clock arrives anywhere from 172 to
295 ps at SS, and the worst setup path, 14 cells from the lookup's match
address, takes 1,109 ps of data path.

Every hold miss is a clock spread: the capture clock's late side against the
launch clock's early side. The worst ones start at inputs, whose delays count
from a reference pin in the level's own tree, so the input's launch took the
early side of the whole tree with no common path to credit.

Switching windows
-----------------

Windows take a coupling out of the bound when its two nets cannot switch
together (Line log index: floorplan, Crosstalk bound). They took little out:
0.29 of 23.0 pF in the shard at FF, 0.09 at SS, and under 0.1 pF at the top.
A clock leaf and the data nets launched by the leaves before it switch within
tens of ps of each other. The first version also counted a clock net's
falling transition as a victim window, and took out 0.28 and 0.07 pF in the
shard. Every register and clock gate acts on the rising edge, so only the
rising edge counts as a victim's window now; the window script fails if a
register acts on a falling edge.

A path worked by hand, the shard's ``ins_slot[2]`` to ``arrival_slot[2]``
(hold at FF, this run's shard). Its capture clock runs through six nets. The
windows of the first, the clock port's net ``core_clk``, are -40.5 to 81.4 ps
after each rising edge as a victim (its falling transition, 459.1 to 580.1
ps, counts only as an aggressor). ``ins_addr[19]`` couples 0.016 fF to it and
switches from 113.8 to 878.0 ps after the edge: it starts after the clock net
has finished, and ends 81.5 ps before the next edge's window opens at
959.5 ps, so the two never switch together and that coupling counts once. Of
``core_clk``'s 3.29 fF of coupling to block nets, 2.41 fF is out of the bound
so, from 33 aggressors (the largest 0.127 fF, ``_08508_``, 140.7 to 485.5 ps).
On the late side the net then carries 2.41 fF less:

======================= ===================== =====================
Stage (late side)       Every coupling        With windows
======================= ===================== =====================
``core_clk`` (in)       27.41 fF, 16.42 ps    25.00 fF, 15.42 ps
``clkbuf_0_core_clk``   69.87 fF, 38.33 ps    68.27 fF, 36.25 ps
``clkbuf_leaf_3``       32.13 fF, 28.18 ps    29.87 fF, 27.58 ps
``clkbuf_4_2_0``        2.07 fF, 30.43 ps     1.96 fF, 29.24 ps
``clkbuf_5_2__f``       24.10 fF, 21.45 ps    23.34 fF, 21.18 ps
``clkbuf_leaf_12``      13.95 fF, 30.68 ps    13.88 fF, 30.44 ps
Capture clock           166.62 ps             161.26 ps
Slack                   -30.41 ps             -25.03 ps
======================= ===================== =====================

Each drop in load is the coupling that the windows take out of that net:
2.41, 1.60, 2.26, 0.11, 0.76 and 0.07 fF. The data path, launched at the
input, is the same in both.

Inputs
------

Under a bound an input now counts from its reference pin's clock arrival as
built, since its launch register is clocked outside the level. The shard's
worst hold under the bound went from -39.4 to -24.8 ps (the launch side of
the path above moved from 106.6 to 121.2 ps). The first version wrote the
outputs as numbers too, and the shard's layout as built then timed 6 to 12 ps
worse than with its own constraints: an output's capture at its reference pin
shares clock path with the launching register, and the common path's credit
(12.2 ps on ``res_slot[5]``) is lost once the reference is a number. Outputs
keep their reference pin, and the check now fails unless the written
constraints time the layout as built exactly as the level's own. Reading the
written file on top of the level's own at first kept both sets of input
delays, since a read adds constraints; the written delays now go in without
``-add_delay``, so that each replaces the one it stands for.

One reading in the ECO round
----------------------------

The ECO round now reads each bound through ``flow/bounds.tcl`` and reads the
constraints again after the parasitics. With both corners loaded, as the
round ran until now, the constraints pick one reference pin for both corners,
and the shard's repair read its setup under the switching wires at -8.1 ps
while the check's own script, one corner a session, read +0.5 ps on the same
database. The setup repair now runs in a session with SS alone and the hold
repair in a session of its own with both corners (``flow/eco_hold.tcl``). On
the resulting layouts:

================== ======================= ============================
Level              Repair's last reading   Round's figure, and check's
================== ======================= ============================
Shard              +2.4                    +2.7
Top                +10.3 (budget view)     +35.2
================== ======================= ============================

The round's figure is measured on its database by the check's own script and
equals the check's on the final database. The shard's repair read its last
figure before the hold repair, which moved it by 0.3 ps. The top's repair
reads the shard's budget view at SS, which adds the port budgets as checks
(Design review of release 3.1, RR-27), so it aims higher than the bound alone
asks.

Changes tried and not kept
--------------------------

- Hold repair under the crosstalk bound in the ECO round, to a margin of
  10 ps and then 5 ps. The shard took 4,244 and 559 hold buffers in the
  first try and 3,565 and 510 in the second, the repair reporting misses it
  could not repair both times. The misses between registers closed: 2
  endpoints were left. The inputs did not: ``ins_slot[2]`` and its like have
  16 to 24 ps of setup at SS under the 730 ps input budget, and a hold buffer
  there takes about four times its FF delay at SS (64.0 against 15.7 ps), so
  the shard stayed at -39.6 ps (-24.8 ps with inputs as built). At the
  top the buffers took setup under the switching wires to -103.3 ps and, after
  sizing, -26.7 ps. Not kept.
- A spacing rule on every shard clock net, one free track each side on M5
  and M6 (368 nets). The clock nets' coupling barely changed (data nets 846
  against 843 fF, clock nets 131 against 168 fF, chip wires 211 against
  195 fF), so most of it is to crossing wires on the layers above and below.
  Not kept.
- Setup repair under the crosstalk bound's late side in the shard's ECO
  round. Setup under the bound went from -242.5 to -148.0 ps, but setup as
  built fell to -4.1 ps and under the switching wires to -1.1 ps. Not kept.

Top's share of the clock spread
-------------------------------

The growth from 25.7/30.9 ps (release 3.1, SS/FF) to 36.4/41.0 ps came from
the page buffer's clock gates of release 3.2, on one row driver west of
``u_ram3``. A gate's clock pin loads 6.8 fF at FF against the 2.7 fF of the
buffer it replaced, so the row net went from about 50 to 82 fF, and the far
gate's clock came 28 ps after the near one's (182.1 against 210.0 ps at FF),
which is wire delay and does not shrink at FF. With the SRAMs spread over
30 ps, the step that evens out the built tree by its skew alone also let the
registers spread from 22 to 31 ps. Two row drivers, one in each half of the
row, bring the page SRAMs within 7 ps at both corners:

=================================== ============ ============ ============ ============
Share (ps, limit)                   Before, SS   After, SS    Before, FF   After, FF
=================================== ============ ============ ============ ============
Top registers and SRAMs (45)        36.4         25.0         41.0         22.2
Inside one shard (35)               28.9         28.8         20.7         20.9
All shards (40)                     31.8         30.8         22.3         22.1
Centres apart (20)                  12.9         14.5         11.3         7.6
=================================== ============ ============ ============ ============

Before is run r36, after this run's flat check.

Glitch screen
-------------

The screen fails at 0.25 of VDD on this run's layouts: the shard's worst
clock net at 0.410 (SS), the top's ``clock_shard_3_out`` at 0.620 (FF) and a
crossing net at 0.487 (SS). Those figures read the delivered constraints of
each level. The screen now reads the level's own constraints, as the coupling
check does, and the same layouts then give 0.327, 0.367 and 0.490 (run r39):
the holding resistance is taken from the driver's output slew, which follows
its input slew and so the clock port's driving cell, a weakness of the
model. The chip's wires, taken at the fastest slew of the
level (6.8 ps at SS, 3.4 ps at FF in the shard), give most of it. From the
block's own nets alone the ten worst clock nets of the shard reach 0.21 and
the top's ways to the shards 0.36, with 57 of their 67 fF as coupling. The
worst crossing nets have drivers of 8 to 11 kohm, and one reaches 0.46 from
the block's own nets alone.
The first model took the smaller of the charge-sharing and holding bounds
(0.87 at ``clock_shard_3_out``). The sum of the ramp responses of the single
RC, which lies below both, replaced it. No change to the layout was tried.

Write enables
-------------

The survivor of the top's mutant draw, bloom regfile 1's write enable tied to
1 in ``lli_shard_bloom.v``, fails the new unit bench of the shard's SRAM
writes at cycle 168 (``make check-units-writes-mutant``); the bench passes on
the RTL for seeds 1 to 12.

Not done
--------

No layer, spacing or shielding change for the nets that couple most, beyond
the clock nets' spacing rule above, and no change for the glitch screen's
nets.
