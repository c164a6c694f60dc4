Line log index: verification
============================

The testbench drives ``lli_top`` through its ports only and checks every
response, drained beat and register read against a scoreboard written from
the interface document. The scoreboard applies the outcome rules of that
document and no looser ones: a lookup accepted after an append's second beat
must return that append's slot or a later one, lines of a retiring position
may hit or miss only within the stated window, and a miss is accepted only
where a counter (``EARLY_RETIRE`` or ``DROPPED``) shows the cause. The hash
rows and the vector sets come from the reference model (``model/lli_ref.py``,
``model/gen_cases.py``), and the generated vectors stand in ``tests/cases/``.

The same bench runs in Verilator, as the sign-off command runs it, and in the
four-state simulator. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a
watchdog ends any run that stops making progress. The reset pins follow a
request from the run tasks at the next rising edge of their own clock, as
from a reset synchronizer outside the block.

Runs
----

================== ==================================================================
Run                What it covers
================== ==================================================================
``workload``       Uniform appends at one line every two cycles and a lookup every
                   cycle with ``drain_ready`` high, 24 segments (three times round the
                   ring), every line looked up again later. Prints the rates and the
                   latency and fails below 1.0, 0.5 or above 14 cycles.
``random_traffic`` Random valid patterns on both request ports and ``drain_ready``
                   low 10% of cycles at random.
``drain_stall``    ``drain_ready`` low for 1,000 cycles after a seal, then 50% at
                   random. Every drained beat checked.
``ordering``       Lookups at every offset from -4 to +12 cycles of an append, and
                   repeated appends of one address 0 to 8 lines apart.
``stash``          Kick limit 1 and the stale-victim sequence in every shard, a full
                   stash, drops of addresses that collide in the open segment, a
                   forced early retirement, and four rounds in shard 0 in which a
                   retirement frees two ways and stashed lines of the next position
                   must be written back and hit.
``retire``         Stashed lines of a position when it retires and reopens, and a
                   lookup every cycle across a retirement. Then 17 turns of the ring
                   (136 segments) at full rate, described below.
``one_shard``      1,100 lines to one shard, 5,000 lookups of one shard during
                   appends, and bursts into each other shard.
``core_reset``     Core resets in traffic with both hosts valid throughout, a reset
                   between the two beats of a line, a core reset in every core cycle
                   of register reads and writes, and accesses in the first cycle
                   after the reset.
``reg_reset``      Register resets in every cycle of a read and a write, both resets
                   together at their minimum length from random starts, and an
                   access in the first cycle after.
``registers``      Reset values, every unlisted index, read-only and write-1-to-clear
                   behaviour, framing vectors, and parity injection.
``placement``      Kick limits 2, 3 and 4 with kick chains in every shard, in-place
                   updates of stashed lines, and exact drop counts.
``early_retire``   Early retirement with two to seven positions indexed in every
                   shard, the drop when the oldest position blocks nothing, and six
                   early retirements in a row in shard 0, twice, so that the oldest
                   position is one to six steps behind the open one and every
                   position is the oldest at least once.
================== ==================================================================

Long ring phase
---------------

A shard keeps a 4-bit generation counter per ring position, so a fault in a
counter, in the generation bits that entries carry, or in the scanner's
invalidation shows only once a position has retired 8 to 16 times. The
``retire`` run therefore turns the ring 17 times after its first part, at one
line every two cycles and a lookup every cycle, about 80,000 cycles in all.
Every response is checked against the scoreboard. Besides lookups of recent
lines, which must hit, 30% of the lookups go to lines of earlier turns, which
must miss. Half of those come from exactly 16 turns back, where the position
has the generation again that the old entries were written with.

Three directed parts ride on the traffic. The stash and burst parts use shard
0, where the shard's own sign-off configuration places its mutants:

- Five lines of one row set at kick limit 1 leave four lines in the ways and a
  victim in the stash. All five are looked up after each of the 17 retirements
  of their position and must miss. This is the bench test of the fourth
  counterexample in the protocol models (dead stash entry revived).
- Four kick chains in every shard put a line of the same position in each of
  the four ways, on way rows that no other line of the run uses, so that only
  the scanner clears them. Sixteen turns later the run appends their bloom
  twins, which have the same shard and bloom bits but other way rows
  (``tests/cases/bloom_twins.hex``), and then looks the chain lines up. They
  must miss. The twins are needed because the bloom filter would otherwise
  stop almost every lookup of a stale line before it reads the banks.
- Every turn from the second on has a burst of 32 lines into shard 0 while
  lookups of the shard's recent lines take the banks, so that the engine
  starves and the window fills up to its 23 credits. Each burst line is
  looked up during the burst and after it, then appended again while the
  window entries still hold the first copies, and looked up once more.

Results
-------

Figures are from ``signoff run`` on the RTL of the commit that adds the long
ring phase: ``signoff/lli_top.toml`` with ``--only design,bench,coverage`` and
with ``--only mutants``, and ``signoff/lli_shard.toml`` with ``--only
mutants``, which draws its own 30 and 20 mutants in the shard's modules and
runs them in ``u_shard0``. The last shard run preceded the second append of
each burst line, so its mutant build was run again through all 12 runs of the
final bench. It gave the same verdicts except one more catch in the control
draw, and the shard figures below are from that rerun.

======================= ============================== ===================
Check                   Result                         Bar
======================= ============================== ===================
Bench, 12 runs          all pass, about 7 s of runs    every run passes
Lookup rate             1.0 per cycle                  1.0
Append rate             0.5 lines per cycle            0.5
Lookup latency          10 cycles                      14
Line coverage           98.6%                          90%
Branch coverage         98.1%                          90%
Mutants, all modules    26 of 30                       26
Mutants, control        18 of 20                       14
Shard mutants, all      26 of 30                       26
Shard mutants, control  16 of 20                       14
======================= ============================== ===================

The long ring phase and the new parts of ``stash`` and ``early_retire`` raised
the shard's draw from 22 to 26 of 30. The new catches are the generation bit of
the engine's window pick, a generation bit of one window entry, a stash
entry's retry address and the engine's evict way. In the control draw they
add the scanner's bank write in one way and a window entry's in-place update,
which needs a line appended again while its old window entry still holds it.

The shard's survivors are these:

- A bit of position 7's generation counter stuck at 1 on its hold path. The
  counter then runs from 8 to 15, so dead entries of that position would match
  again after 8 retirements instead of 16. The scanner clears them long before,
  because it never falls more than 12 retirements behind, so this shows only
  together with a second fault in the scanner.
- The write clock of bloom regfile 1 stuck high. The regfile then keeps its
  power-up contents, and the mutant runs start memories at all ones, so it
  lets every lookup through. Lookups read the banks more often, which costs
  bank cycles but changes no result.
- The reset value of one stash entry's guard bits, and of one way's scanner
  row pointer. No run shows either after initialization.
- The early-retirement chooser's search for the oldest indexed position. With
  the search stuck, every case of ``early_retire`` (each position the oldest,
  one to six steps behind the open one, and the drop case) still retires or
  drops as specified, so we have found no case at the ports that needs it.
- The round-robin update of the evict way. The specification does not say
  which way is evicted first, and every order passes.
- The discard of a dead pick in one window entry. A waiting insert dies only
  if its position retires before the engine writes it, and we have found no
  way to bring that about at the ports.
- One term of the engine's starved flag, which changes only the order of bank
  grants.

The top's draw keeps the four survivors it had before the long ring phase:
the same oldest-position search, the indexed-mask term of the window entries'
live test, the bloom regfile's write enable and the engine's origin register.
Its control draw went from 16 to 18 of 20, with the scanner's write grant in
one way now caught. The two left are another window entry's indexed-mask
term and a term of the scanner's invalidate cancel that only saves
invalidates that were not needed. A window entry carries its position's
generation, so the indexed-mask term matters only while a retired position's
insert still has the current generation, which the top never creates.

``scripts/rate_sweep.sh`` builds the bench with the shard's window depth at 8
and at 24 and runs the workload. At 24 both rates hold. At 8 the append rate is
0.4998, one line short, which is an open item (see the run records).

Other checks
------------

The protocol models are described in their own document. The project's own
checks (``make own-checks``) cover a reset from unknown state in the
four-state simulator, a scan shift through every chain of both levels, flat
timing and clock skew through the hierarchy, and the manufacturability rules;
``runs/checks.rst`` records their results and a failing input for each.
