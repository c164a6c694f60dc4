r31: where release 3.0's power goes, and the SRAM clock gates of release 3.1
===========================================================================

Release 3.0 (run r29) draws 44.7 mW per shard and 252.0 mW for the block on
the workload at 1.000 ns, against 42.0 and 238.1 mW for release 2.1 at 900 MHz.
We broke both levels down from run r29's routed databases and the sign-off's
workload activity, planned the recovery from that, and judged it at the clock
tree stage before a full route.

Figures
-------

Two sources are used. The sign-off's figures come from its power check on the
routed netlist with extracted parasitics and the activity of its own
simulation of the workload (``power/instances.tsv`` of each level, with the
fixed figure per SRAM of the sign-off limits, 3.0 mW a shard macro and 5.0 mW
a page-buffer macro, and at the top each shard at its own run's figure). The
flow's figures come from ``make power-estimate`` on a stage's DEF with
placement parasitics and the activity that the last sign-off run recorded:
registers and SRAMs take their recorded activity, the rest what the timer
propagates, and a gated SRAM clock the duty of its macro's enable. Both are
broken down by ``scripts/power_breakdown.py``. On run r29's own layouts at the
clock tree stage the flow gave 44.50 mW for the shard (sign-off 44.67, -0.4%)
and 249.96 mW for the block (252.03, -0.8%). Nearly all of the block's
difference is repair buffers that the global route and ECO stages add after
the clock tree (4.11 against 5.43 mW).

Release 3.0 by group, sign-off figures of run r29 (mW):

=========== ======= ========== ================================================
Group       Shard   Block      Largest
=========== ======= ========== ================================================
SRAMs       40.45   62.92      regfiles 8.52 each, banks 5.83 to 5.88, page
                               buffer 7.88 each (fixed figures included)
Clock       0.78    1.38       leaf buffers, the SRAM clock buffers
Registers   1.53    2.35       lookup 0.59, window 0.28, drain 0.90
Logic       1.91    6.71       block repair buffers 5.43, hold buffers 0.62
Shards      n/a     178.67     four at 44.67
Total       44.67   252.03
=========== ======= ========== ================================================

By unit at the top, besides the shards: page buffer 63.04, repair buffers
(the spine's slew and timing repair) 5.43, clock network 1.37, drain 1.21,
distributor 0.75, hold buffers 0.62, registers 0.45, response merge 0.21,
segment controller and append unit 0.09 mW.

The SRAM Liberty views charge 1.345 pJ on every edge of each clock pin,
enabled or not, which is 2.69 mW a pin at 1 GHz, and every SRAM clock ran in
every cycle. In the shard that is 21.5 of its 26.7 mW above the fixed figures.
The enables tell how little of it does work on the workload: banks 56 to 62%
of the cycles, regfile reads 20%, regfile writes 25%.

Plan
----

=========================================== ========= ====================== ==========
Change                                      Group     Expected (shard)       Judged at
=========================================== ========= ====================== ==========
Regfile clocks gated by their enables       SRAMs     -8.3 mW (4 pins, 77%)  clock tree
Bank clocks gated by their enables          SRAMs     -4.3 mW (4 pins, 40%)  clock tree
=========================================== ========= ====================== ==========

With both the shard is expected at about 32 mW and the block at about 201 mW
(40.0 fixed, four shards, and 33.4 of its own). That meets both goals by a
wide margin, so the page buffer's clocks (12.9 mW expected at its 40% enable
duty), the top's repair buffers and sizing were left alone. A change to the
top's SRAM clocks would also move its SRAM row clock balance, which the flow
evens after routing.

Result
------

One RTL change (a clock gate per shard SRAM clock pin, see the specification,
RTL freeze) and one flow change (the gate stands in the place of the pin's
clock buffer). At the clock tree stage, with run r29's activity:

=================== ========== ========== ========== ==========
Shard, flow (mW)    SRAMs      Clock      Registers  Logic
=================== ========== ========== ========== ==========
Release 3.0 layout  40.32      0.81       1.54       1.84
Gated SRAM clocks   27.60      0.77       1.56       1.89
=================== ========== ========== ========== ==========

The shard fell from 44.50 to 31.82 mW (-12.68 mW against -12.6 expected) and
the block from 249.96 to 199.38 mW. The eight gates draw 0.065 mW, against
0.151 mW for the eight clock buffers they replace. The
routed shard's sign-off power check gave 31.94 mW on its own new workload
activity (trial build; runs r32 and r33 repeat it from clean checkouts), whose gated
SRAM clock pins toggle at their enables' duty (banks 0.28 to 0.31, regfile
reads 0.098, writes 0.127).

Not measured: the power of traffic other than the workload (see the design
review, DR-20).
