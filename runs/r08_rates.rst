r08: append rate at WINDOW_DEPTH 8, three attempts
==================================================

A line takes a credit of its shard at the top when its second beat completes,
and the shard gives the credit back once the insert has left its window. At
depth 8 a shard has seven credits, and ``req_wr_ready`` falls whenever a burst
of lines to one shard holds all seven. We tried three changes that shorten
this loop or speed up the engine, first each alone on commit 172c0a3 and then
stacked. None of them holds the append rate at depth 8 over all 12 seeds.
Stacking all three comes closest, with 3 low cycles in 12 runs.

Cause
-----

We traced seed 7 at depth 8 on the baseline (0.4988, the worst of the 12
seeds) from a scratch copy of the testbench that printed the append unit's
credits and each shard's window, engine and bank signals at every edge.
``req_wr_ready`` was low for 28 cycles in 12 episodes of 1 to 6 cycles. In
every one of them the cycle that wrote the ready register low had one shard
with no credit left after the completing line (shard 0 in 7 cycles, shard 2
in 13, shard 3 in 8). No other ready term was ever involved.

An isolated line holds its credit for 11 cycles:

============================================= ======
Step                                          Cycles
============================================= ======
insert launch and shard input register        2
window allocation                             1
pick register and engine select               1
bank read, compare, bank write                3
tail after the write                          2
``st_credit`` output register                 1
``credit_return`` register at the top         1
============================================= ======

The engine needs at least four cycles per job (select, read, compare, act). In
the traced run two thirds of the insert jobs took the minimum, and the rest
waited for bank cycles that lookups took (317 to 396 read waits and 330 to
424 write waits per shard over the run). Every eviction adds a victim job of four
more cycles. The longest episode (6 cycles at edge 10464) came after 9 of 10
lines had gone to shard 3 within 20 cycles. The engine handled one insert
every four cycles while lines came every two, one eviction cost another job,
and one read waited for a lookup, so the seven credits ran out.

How it was measured
-------------------

``scripts/rate_sweep.sh`` now runs the workload over seeds 1 to 12 at depths 8
and 24 and prints both rates per seed, their minimum and mean, and the cycles
in which ``req_wr_ready`` held back a beat. The testbench keeps
``req_wr_valid`` high through the workload, so the script counts every cycle
beyond two between consecutive lines that ``+verbose`` prints. The count covers
the whole run, not only the 12,000-cycle rate window. Note that seed 1 at
depth 8 gives 0.4995 on the baseline, not the 0.4998 that the README quotes
from the run record on rates (r04).

The full testbench is ``signoff run --only design,bench`` on both levels at the
default depth of 24. We also ran all 12 runs at depth 8 with the sweep's build.
Timing is the SS setup WNS of the placed database from ``make shard-placed``
and ``make top-placed``, with ideal clocks, 30 ps of uncertainty and the 5%
derate. Each tree was built in a build folder of its own (for example
``build/pnr_b``) so that two could run at once.

Attempt a: ``st_credit`` counted at once
-----------------------------------------

The append unit adds ``st_credit`` to the credit count in the cycle it arrives
instead of one register later. This removes one cycle from the loop and
changes only the top.

=============================== ================= =================
Figure                          Before            After
=============================== ================= =================
Append at 8, min and mean       0.4988, 0.49937   0.4989, 0.49956
Cycles held back at 8           180               126
Lookup at 8, min and mean       1.0000, 1.0000    1.0000, 1.0000
Append at 24, min and mean      0.5000, 0.5000    0.5000, 0.5000
Lookup at 24, min and mean      1.0000, 1.0000    1.0000, 1.0000
Testbench, top and shard        pass, pass        pass, pass
Shard placed WNS                +61.0 ps          unchanged
Top placed WNS                  -109.1 ps         +63.8 ps
Worst ``st_credit`` path        (register)        +169.4 ps
=============================== ================= =================

The baseline top's single failing path (``u_distributor.ins_addr[2]`` to
``u_shard1``, the next one at +24.2 ps) is a poor buffer choice of the
placement stage on the insert bus, which attempt a does not touch. With the
attempt the worst path runs from ``u_distributor.ins_slot[4]`` to ``u_shard1``.
The new path from ``u_shard1/st_credit`` to ``u_append.credit[1][4]`` leaves
the shard pin at 169 ps, crosses 406 ps of buffers and 295 ps of logic, and
still meets timing by 169.4 ps.

Attempt b: engine jobs chained
------------------------------

An insert that is placed without an eviction selects the next job in its
write cycle, so back-to-back inserts take three cycles instead of four. A
victim or stash job still returns to the select state, because the victim
register and the stash change only at the edge. This changes only the shard.

=============================== ================= =================
Figure                          Before            After
=============================== ================= =================
Append at 8, min and mean       0.4988, 0.49937   0.4995, 0.49986
Cycles held back at 8           180               32
Lookup at 8, min and mean       1.0000, 1.0000    1.0000, 1.0000
Append at 24, min and mean      0.5000, 0.5000    0.5000, 0.5000
Lookup at 24, min and mean      1.0000, 1.0000    1.0000, 1.0000
Testbench, top and shard        pass, pass        pass, pass
Shard placed WNS                +61.0 ps          +46.3 ps
=============================== ================= =================

Seeds 3, 6 and 12 reach 0.5000 at depth 8, and the other nine miss by 1 to 12
cycles. The shard's worst path moved from ``arrival_address[0]`` to
``credits_owed[2]`` onto the lookup path from ``lookup_address[31]`` to the
read address of ``u_bloom.u_regfile0``, which the change does not touch. So
part of the 15 ps loss is placement noise. The worst engine endpoint in the
report is ``u_engine.state[2]`` at +80.9 ps.

Attempt c: credit returned at the bank write
--------------------------------------------

The shard returns an insert's credit in the cycle of its bank write instead of
when its entry leaves the tail, which is two cycles earlier. The entry stays
in the window for its tail as before, so lookups still find it. This is safe
because a credit passes at least five registers (``st_credit``, the top's
ready, pin and launch registers and the shard's input register) before the
insert it admits is allocated, and the entry frees two edges after the write.
An arrival merged into an entry in its tail sends that entry back to wait, so
that arrival's credit now returns at the entry's next write instead of at
once. The window's ``tail_leave`` output becomes ``tail_merge``. The top changes
only in a comment on the credit sum.

=============================== ================= =================
Figure                          Before            After
=============================== ================= =================
Append at 8, min and mean       0.4988, 0.49937   0.4986, 0.49952
Cycles held back at 8           180               131
Lookup at 8, min and mean       1.0000, 1.0000    1.0000, 1.0000
Append at 24, min and mean      0.5000, 0.5000    0.5000, 0.5000
Lookup at 24, min and mean      1.0000, 1.0000    1.0000, 1.0000
Testbench, top and shard        pass, pass        pass, pass
Shard placed WNS                +61.0 ps          +63.8 ps
=============================== ================= =================

The shard's worst path is now from ``indexed[1]`` to ``u_engine.state[0]``.
Alone the change helps little, because the engine stays the bottleneck in a
burst. Its top placement was not run, since the top's logic is unchanged.

Stacked
-------

The attempts were also combined on the baseline. Every combination passes at
depth 24 with no cycle held back.

============ ================== ============= ===========================
Attempts     Append at 8        Cycles held   Seeds below 0.5 at depth 8
             (min, mean)        back at 8
============ ================== ============= ===========================
none         0.4988, 0.49937    180           12
a            0.4989, 0.49956    126           12
b            0.4995, 0.49986    32            9
c            0.4986, 0.49952    131           11
a and b      0.4998, 0.49993    16            6
a and c      0.4992, 0.49973    70            10
b and c      0.4998, 0.49996    8             4
a, b and c   0.4999, 0.49998    3             2 (seeds 4 and 9)
============ ================== ============= ===========================

With all three the lookup rate stays 1.0000 at both depths, the testbench
passes on both levels, all 12 runs pass at depth 8 as well, and the placed
shard has +62.6 ps (``u_engine.job_address[11]`` to the bank of way 0). The
top placed with this shard has +38.0 ps (``u_distributor.ins_addr[21]`` to
``u_shard1``) and +284.6 ps on the worst ``st_credit`` path. An isolated line
now holds its credit for 8 cycles instead of 11. In the traces of seeds 1 to
12 a window held at most its seven entries, and no insert ever arrived to a
full window.

Beyond the required seeds the stack still misses the rate in 12 of 48 further
seeds (13 to 60, the worst 0.4997), against all 48 for the baseline. The three
remaining low cycles of seeds 4 and 9 come from the same pattern as before.
In seed 9, 12 of 14 lines went to shard 0 within 27 cycles while lookups held
its engine off the banks for four cycles, and the chained engine still needs
three cycles per insert against one line every two.

Recommendation
--------------

No attempt meets the rule for keeping a change, so none should be kept as it
stands and the item stays open. The best is all three stacked, which leaves 3
held-back cycles in the 12 runs and closes placed timing at both levels. What
limits it is the engine's throughput in a burst to one shard (three cycles per
insert, more when lookups take the banks) against seven credits.

If one change alone is taken further, it should be b, which removes 82% of
the held-back cycles on its own. Both b and c change the shard's architecture
and need a design review. b changes the engine's job sequence. c changes what
a credit means, since the credit sum in the specification (Credits) then
holds only because the return path is at least five registers long, and a
later shortening of that path would overflow the window. a moves a register
of the credit loop at the top and puts a path from the shard pins into the
ready register. The protocol model still has the ``credit_return`` register
and the old return point, and was not updated or run.

The baseline also misses at depths 9 (0.4996, 32 cycles over 12 seeds) and
10 (0.4998, 8 cycles), and holds at 11, 12 and 16. The stack holds at 9, 10,
11, 12 and 16, so depth 8 is its only miss in the range we ran.

Not measured
------------

- Clock tree, routing and sign-off timing of any attempt. All WNS figures are
  from placement with ideal clocks. We routed the stacked shard only for its
  abstract (the flow's final report gives +43.0 ps, against +26.1 ps for the
  baseline shard routed the same way).
- Top placement for attempts b and c alone.
- Coverage, mutants, gate simulation and equivalence.
- Depths 13 to 15 and 17 to 23, and depths other than 8 and 24 for attempts
  a, b and c alone.

Files
-----

The attempts are kept as patches against commit 172c0a3 in ``runs/r08_rates/``
(``attempt_a.diff``, ``attempt_b.diff``, ``attempt_c.diff`` and
``attempt_abc.diff`` for all three stacked), so that each figure above can be
rebuilt with ``git apply`` on that commit and ``scripts/rate_sweep.sh``. The
RTL of the design is unchanged, since no attempt met the rule for keeping it.
