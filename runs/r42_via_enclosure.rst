r42: V7 end enclosure at the top's strap ends, and a victim updated in place
============================================================================

Development run on commit ``04994c0`` (release 3.3's design and layout, with
documents changed since), built from the RTL into an empty build folder, then
the changes below, each judged on the rebuilt layouts. Both flows ran with 8
threads, and each check alone.

V7 enclosure
------------

The own via enclosure deck (``signoff/rules/via_enclosure.drc``) over the
whole die of each level found 13 cuts at the top that break V7.M7.EN.1, and
none in the shard. The sign-off's ``drc`` check, with the kit's deck on its
default draw of 230 of the top's 1,148 windows, had passed this layout:

.. code-block:: text

   V7.M7.EN.1  35.216 394.295   142.736 394.295   144.016 394.295   156.816 394.295
               158.096 394.295  264.336 394.295   265.616 394.295   36.496 394.295
   V7.M7.EN.1  35.472 398.295   142.992 398.295   144.272 398.295   157.072 398.295
               264.592 398.295

Each is the northmost cut of an M7 strap whose last connection is the M8 VSS
strap at y = 392.32 to 394.32 um (8 straps) or the VDD strap at 396.32 to
398.32 um (5 straps). The grid generator trims those straps at the M8 edge,
and the kit's M7 to M8 via rule asks no M7 enclosure, so its 26-cut array
fills the crossing to 9 nm of that edge:

.. code-block:: text

   via7_8_32_2000_26_1_78_78  rows 26 cols 1 cut 32 32 space 46 46 enc bot 0 0 top 11 9
   M7 strap ( 35216 5256 ) ( 35216 394320 ), top cut 394.279 to 394.311 um

The last cut then has 9 nm of M7 past it and none across the 0.032 um strap.
The other 397 straps run on past the M8 strap to an M6 connection, so their
cuts are enclosed along the strap.

The fix is in the run-time copy of the technology LEF (``flow/setup.tcl``),
which now asks 11 nm of M7 along the strap in the M7 to M8 rule, as the kit's
M6 to M7 rule does. The arrays became ``via7_8_32_2000_25_1_78_78`` with
enclosure ``0 11`` on M7 and ``11 48`` on M8.

=========================================== ============== ==============
Figure, top                                 Before         After
=========================================== ============== ==============
V7.M7.EN.1 over the whole die (own deck)    13             0
M7 to M8 cuts                               522,366        502,275
Lines of the routed DEF that differ         n/a            only the 20,091 via7_8 arrays and their definition
Shard GDS                                   n/a            byte for byte the same
=========================================== ============== ==============

The sign-off's ``drc`` check, with the own deck under ``[decks] own``, was run
on both layouts of the top with ``--only drc`` (the layout before the fix in
a copy of the project). It runs the own deck on the whole GDS and the kit's
deck on its windows:

.. code-block:: text

   before: FAIL  drc  4 of 5 items passed, 986 s
             fail own/via_enclosure/V7.M7.EN.1: 13 of 'V7.M7.EN.1 : ...' at (142.99, 398.29) in lli_top,
             (142.74, 394.29) in lli_top, (158.10, 394.29) in lli_top and 10 more
   after:  PASS  drc  4 of 4 items passed, 982 s
   shard:  PASS  drc  4 of 4 items passed, 187 s

On eight drawn cases (``make check-via-enclosure-cases``) the own deck flags
exactly the four that break their rule. The kit's deck, run by hand on the
same cases, flags the strap end 9 nm past its cut and the wire end 5 nm past
its cut, and passes the cut that its metal meets on two adjacent sides only.

Victim updated in place
-----------------------

The new unit bench ``tests/units/victim_merge_tb.sv`` passes on the RTL and
fails on a copy of ``lli_shard_window.v`` with the reset condition of
``victim_guard`` inverted:

.. code-block:: text

   check-units-victim: PASS (seed 1, log build/units/victim_merge/sim.log)
   victim_merge: FAIL: edge 1804: lookup of 1c89178c17c accepted at edge 1794 (tag 150) in trial 5 (gap 7)
     returned a miss, appended with slot 15 at edge 395, slot 10b at edge 1793 (10 mismatches, 10 trials with a miss of x)
   check-units-victim-mutant: PASS (victim_guard reset inverted caught, exit 1, log build/units/victim_merge_mutant/sim.log)

In trial 5 the merge happens in the cycle ending at edge 1796. The RTL
releases the victim at edge 1800 and the mutant at 1798, and the lookup
accepted at edge 1794 then reads bloom mask ``00000001`` without the new
position's bit, has no window or victim match, and finds its bank way masked.
``signoff run signoff/lli_top.toml --only lock,design,bench,coverage,mutants``
with the bench as an extra bench passed in 395 s: coverage 98.8% of lines and
98.6% of branches by the held bench alone, and the top's draw 27 of 30 and 17
of 20, with the same survivors as before.

The kit's deck over the whole die
---------------------------------

By hand, and not as a check of the project, the kit's deck was run on the
whole GDS of both levels after the fix, with its back-end rules alone (M1 to
V9, 152 rules, 55 minutes for the shard and 104 minutes for the top on four
threads). Every marker lies in a rule that the sign-off counts as broken by
stock blocks too:

.. code-block:: text

   lli_shard  M4.S.5 1076, M5.S.5 262, M4.S.3 65, M4.S.4 35, M1.S.2 9, V5.M6.AUX.2 3,
              V4.M5.AUX.2 2, V2.M3.AUX.2 1
   lli_top    M4.S.5 3422, M5.S.5 1534, M4.S.3 170, V4.M5.AUX.2 113, M4.S.4 96,
              V7.M8.AUX.2 25, M1.S.2 9, V5.M6.AUX.2 6, V2.M3.AUX.2 1

The deck reports a marker once in each cell it lies in, so these counts are
lower than those of the sign-off's flattened windows. A run of the whole deck
on the top was stopped after an hour in the front-end latch-up rule, so the
front-end rules were not read over the whole die.
