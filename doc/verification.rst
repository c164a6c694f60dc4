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
                   appends, bursts into each other shard, and lookups that the
                   bloom filter turns away while lines go to shard 0.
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
                   updates of stashed lines, exact drop counts, and at kick limit 1
                   the line that round-robin eviction drops in every shard.
``early_retire``   Early retirement with two to seven positions indexed in every
                   shard, the drop when the oldest position blocks nothing, six
                   early retirements in a row in every shard (twice in shard 0), so
                   that the oldest position is one to six steps behind the open one
                   and every position is the oldest at least once, and inserts
                   whose position retires early while they wait in the window.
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

Window, eviction and bloom parts
--------------------------------

Three short parts test logic that the traffic of the other runs never
reaches. Each of them failed on a copy of the RTL with the fault put in by
hand in ``u_shard0`` and passed on the unchanged RTL.

- Dead picks (``early_retire``). A waiting insert is dead when its position
  retires before the engine takes it, and the engine must then discard it
  and free its window entry. The part fills the ways and stash of one row
  set of shard 1 at position 0, lets lookups of shard 0's lines take its
  banks in every cycle, and sends the last 20 lines of segment 0 to shard 0.
  The first line of segment 1 is the ninth line of the row set, which
  retires position 0 early while shard 0's engine is still held off, so
  about 18 of those inserts are dead when the engine reaches them. The part
  checks ``EARLY_RETIRE``, ``DROPPED`` and ``STATUS``, that the late lines
  miss, and that 48 new lines of shard 0 all hit. A window entry that keeps
  a discarded pick makes the engine discard it again in every cycle, so the
  shard's later lines find no room and miss.
- Eviction order (``placement``). At kick limit 1 a victim goes straight to
  the stash. Four lines fill a row set's ways, lines 5 to 8 evict the four
  ways in round-robin order and fill the stash, and line 9 evicts line 5
  again, which is dropped whatever way the order starts from. The part
  checks this in every shard, with one drop, ``DROP_SHARD`` and 8 hits. A
  round-robin pointer that moves on every job instead of every eviction
  drops another line.
- Lookups the bloom filter turns away (``one_shard``). The bench now reads all
  54 hash rows, so it can compute bloom bits. After 64 lines go to shard 0,
  it looks up, in every cycle, an address of shard 0 whose bit in regfile 0
  one of those lines has set and whose bit in regfile 1 none of them or of
  the 16 lines that follow has. The filter turns every lookup away, so the
  banks stay free, and the 16 lines must be placed with ``req_rd_ready``
  high throughout. A regfile 1 that is never written (all ones, as the
  mutant runs start memories) lets the lookups through, and the engine
  starves.

Results
-------

Figures are from ``signoff run`` on the bench of the commit that adds the
dead-pick, eviction-order and bloom parts and the cascades in every shard,
with the frozen RTL: ``signoff/lli_top.toml`` with ``--only
design,bench,coverage`` and with ``--only mutants -j 4``, and
``signoff/lli_shard.toml`` with ``--only mutants``, which draws its own 30
and 20 mutants in the shard's modules and runs them in ``u_shard0``.

======================= ============================== ===================
Check                   Result                         Bar
======================= ============================== ===================
Bench, 12 runs          all pass, 7.9 s of runs        every run passes
Lookup rate             1.0 per cycle                  1.0
Append rate             0.5 lines per cycle            0.5
Lookup latency          10 cycles                      14
Line coverage           98.8%                          90%
Branch coverage         98.4%                          90%
Mutants, all modules    27 of 30                       26
Mutants, control        18 of 20                       14
Shard mutants, all      27 of 30                       26
Shard mutants, control  18 of 20                       14
======================= ============================== ===================

On the sources of release 2.0, with ``DRAIN_STALLS`` in the RTL, the whole
sign-off of run r22 gave 98.8% of lines and 98.6% of branches at the top
(97.8% and 97.5% in the shard), 26 of 30 and 17 of 20 of the top's draw and
27 of 30 and 18 of 20 of the shard's. The top's draw changed with the RTL and
lost one catch of each kind against the table above; both bars hold.

The longest run is now 183,388 cycles (``core_reset``), and ``early_retire``
went from about 105,000 to 168,000 cycles with the cascades in shards 1 to 3.
The same 12 runs also pass in the four-state simulator.

The draws are the same as before these parts, and no earlier catch was lost.
The shard's draw went from 26 to 27 of 30 and from 16 to 18 of 20. The new
catches are the bloom regfile 1 that is never written (``one_shard``), the
dead-pick discard of window entry 5 (``early_retire``) and the round-robin
update of the evict way (``placement``). The top's draw went from 26 to 27 of
30 and stays at 18 of 20. Its new catch is the oldest-position search of
shard 1 stuck for the position three steps behind the open one. Shard 1 had
never asked for an early retirement with four positions indexed before its
own cascade.

Survivors of the shard's draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A bit of position 7's generation counter stuck at 1 on its hold path. The
  counter then runs from 8 to 15, so dead entries of that position would match
  again after 8 retirements instead of 16. The scanner clears them long before,
  because it never falls more than 12 retirements behind, so this shows only
  together with a second fault in the scanner.
- The reset value of one stash entry's guard bits, and of one way's scanner
  row pointer. The guard counts down to 0 two cycles after reset, and the
  pointer is loaded at the start of every pass, both long before the 256
  cycles of initialization end.
- The oldest-position search stuck at 0 for the position right after the
  open one. That position is never indexed when the shard looks, because the
  top sends the retirement of the position after the newly opened one ahead
  of the open command, so at most seven positions are indexed and the one
  after the open position is always the retired one. A probe in a copy of the
  RTL found it indexed in no cycle of the 12 runs, and a copy with the fault
  passes them all.
- One term of the engine's starved flag. Without it a starved scanner takes
  the next free bank cycle ahead of a starved engine, and the engine gets
  the one after, which its own ``st_starved`` pulse brings about 32 cycles
  later. This changes only the order and timing of bank grants. The 12 runs
  meet this case 48 times with no difference in any result, and a trial part
  that ran a scanner pass under a bank-reading lookup in every cycle took 60
  lines into shard 0 in 3,069 cycles with the fault and 3,048 without.

Survivors of the top's draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The indexed-mask term of the live test in two window entries (entry 3 of
  shard 0, entry 20 of shard 3), stuck at 1. An insert takes its generation
  from its position's counter on arrival, when the position is open and
  indexed, and a retirement clears the position's indexed bit and raises its
  counter in the same cycle. So an entry whose position is not indexed has a
  stale generation as well, until the counter wraps 16 retirements later,
  and no insert waits that long (the dead picks leave within a few hundred
  cycles). A probe found no occupied entry with an unindexed position and a
  current generation in the 12 runs.
- The write enable of bloom regfile 1 stuck at 1. Outside inserts and clear
  passes the write mask is 0, so the extra writes change no bit. The write
  enable unit bench below catches it.
- The engine's load condition inverted for its origin register. The register
  then follows the victim register's origin in every cycle without a load. It
  is read only for a victim job, whose source is that same victim register,
  and that origin changes only when the job itself evicts, so both give the
  same evict way. A probe found no victim job read with a differing origin.
- The scanner's invalidate cancel with the engine's write stuck at 1 (way 2
  of shard 2). A pending invalidate is then dropped whenever the engine's
  idle write row equals it. The scanner's write still goes out in the same
  cycle when the bank is free, so an entry survives only if a lookup takes
  the bank in that cycle in every pass, one per retirement, for 16 turns of
  the ring, while the engine stays idle on that row. Lookups read the banks
  only for lines of indexed positions, and appending such lines moves the
  engine. A trial that left shard 2's engine on the row of a chain line in
  way 2 through the 17 turns of ``retire`` passed, because the one cancel it
  met came in the cycle that the invalidate was written.

Every survivor has passed all 12 runs in the mutant check. For the
oldest-position search, the window entry's indexed term, the regfile 1
write enable and the origin register, copies of the RTL with the fault put in
by hand in ``u_shard0`` pass them too, and the probes named above were
``$display`` lines in such copies, never in the committed RTL.

``scripts/rate_sweep.sh`` builds the bench with the shard's window depth at 8
and at 24 and runs the workload. At 24 both rates hold. At 8 the append rate is
0.4998, one line short, which is an open item (see the run records).

Release 1.2: DRAIN_STALLS
-------------------------

Release 1.2 added the ``DRAIN_STALLS`` counter as an ECO, with the RTL and
the bench as patches on a copy of the sources. From release 2.0 on both are
in ``rtl/`` and ``tb/``, and ``signoff/lli_top.toml`` runs them. The bench counts, from the ports, every ``core_clk`` edge with
``drain_valid`` 1 and ``drain_ready`` 0 since the last core reset, and holds
register 0x0F to that count. A read is compared exactly once ``drain_ready``
has been high for 16 cycles (the settle it already uses before the other
counters), and while the drain stalls it must lie between the counts at the
start and the end of the access.

================== ==================================================================
Run                DRAIN_STALLS checks
================== ==================================================================
``drain_stall``    during and after the 1,000-cycle stall (999 cycles counted), under
                   the 50% pattern, and after a second stall that takes the count
                   past 2^14
``random_traffic`` under the 10% pattern, and exactly with the drain held ready
``core_reset``     reads 0 after every reset in traffic that followed counted stalls
``registers``      reads 0 after reset, ignores writes at 0 and at a non-zero count,
                   unlisted indexes start at 0x10
every run          exact in each register check
================== ==================================================================

Eight wrong counters put in by hand each failed the bench (bit 8 or bit 12
stuck at 0, counting ``drain_valid & drain_ready``, ``drain_valid`` or
``!drain_ready``, no core reset, 0x0F reading ``RD_STALLS``, writes loading the
counter). Bit 8 stuck at 0 stands in the sign-off configuration as a planted
fault (``tests/faults/stall_counter.patch``), which ``random_traffic`` catches
(``DRAIN_STALLS reads 00000079, expected 00000379``). None of the 50 drawn
mutants of release 1.2's patched design fell in the new counter or in the drain's stall
register, so the planted fault is the mutant in the new logic. The 32-bit wrap
is not reached (the highest count is 16,619), so bits 15 to 31 stuck at 0
would pass, as for every other counter. A count one cycle early or late lies
within the documented precision and is not told apart.

Release 2.1: ERRORS bit 4
-------------------------

Release 2.1 adds bit 4 of ``ERRORS`` (drain stalled). Like the RTL, the bench
change was a patch (``eco/tb.patch``) on a copy of the sources, so ``tb/``
stayed release 2.0's bench and ``signoff/lli_top.toml`` still ran it, while
``signoff/lli_top_eco.toml`` ran the patched bench on the patched RTL. Release
3.0 applied both patches to ``rtl/`` and ``tb/`` (see Release 3.0 below).

Every ``ERRORS`` check now compares five bits. The run gives bits 3:0 as
before, and bit 4 comes from the bench's own stall count. The bench expects
it set from the first edge with ``drain_valid`` 1 and ``drain_ready`` 0 after
the last core reset or clearing write. The write lands in a ``core_clk``
cycle that the bench cannot see, so a write of 1 to bit 4 clears the
expectation only when the drain did not stall during the access, and keeps
it when the drain still stalls at the end of the access. A clearing write
between those two cases has no expected value and fails the run. A first
stall while ``ERRORS`` is being read may be seen either way, as with the
counters. ``random_traffic``, ``drain_stall``, ``core_reset`` and
``registers`` stall the drain and so expect bit 4 set at their checks, and
the other runs expect it clear.

The ``drain_stall`` run checks bit 4 on its own before its long stall. For
exactly one stall cycle, ``drain_ready`` falls while the drain is idle and
rises at the edge where the next sealed segment offers its first beat.

====================================================== ===========
Step in ``drain_stall``                                ``ERRORS``
====================================================== ===========
two segments drained with ``drain_ready`` high         0x00
one stall cycle (``DRAIN_STALLS`` reads 1)             0x10
300 cycles later                                       0x10
write 0x0                                              0x10
write 0xF                                              0x10
write 0x10                                             0x00
write 0x10 with one stall cycle at offset -1, 0        0x00
write 0x10 with one stall cycle at offset 1 to 4       0x10
write 0x10                                             0x00
write 0x10 in the 1,000-cycle stall, every cycle       0x10
carrying a stall event
after the stall                                        0x10
write 0x10                                             0x00
after the 50% pattern and the stall past 2^14          0x10
core reset                                             0x00
====================================================== ===========

The set-over-clear rule is checked from the ports by a sweep after the
first clearing write. The bench starts each access of the sweep at a falling
edge of ``reg_clk``, and the port raises ``access_request`` at the second
rising edge after it, 30 ns later. Offsets are counted in ``core_clk`` edges
from the first edge after that rising edge (offset 0), afresh for every
access, because the two clocks drift by 2 ps a ``reg_clk`` period. At each
offset from -1 to 4 the bench reads ``DRAIN_STALLS`` with one stall cycle at
that offset, then writes 0x10 to ``ERRORS`` with one stall cycle at the same
offset and reads bit 4 back once the drain has been quiet.

A read and a write take the same request path and are performed in one
``core_clk`` cycle. A stall in that cycle is not yet counted by the read, so
the first offset at which the read misses the stall is the one at which the
stall falls in the cycle of the write. The run fails unless the reads count
the stall up to some offset and miss it from the next one on, exactly once
within the sweep, because without that offset the rule goes unchecked. Bit 4
must then read 0 after the writes at earlier offsets and 1 after the writes
at that offset and later ones. The neighbouring offsets show that the writes
line up with the reads, and the offset itself shows that the set wins.

=================================== ==== ==== ==== ==== ==== ====
Offset                               -1    0    1    2    3    4
=================================== ==== ==== ==== ==== ==== ====
Stall counted by ``DRAIN_STALLS``   yes  yes  no   no   no   no
Bit 4 after the write               0    0    1    1    1    1
Bit 4 with the clear winning        0    0    0    1    1    1
=================================== ==== ==== ==== ==== ==== ====

The run prints the offset it found, which was 1 for seeds 1 to 13 (their
``reg_clk`` phases differ)::

    ERRORS bit 4: stall in the cycle of the access at offset 1 of -1 to 4 (stall counted 110000, bit 4 001111)

A copy of the patched RTL in which the clear of bit 4 wins fails
``drain_stall``::

    BENCH FAIL: 1 errors in run drain_stall, first: ERRORS bit 4 is 0 after a write of 0x10 in the cycle of a stall event, expected 1

The run grew from 24,054 to 30,499 cycles, 3,367 of them for the first
bit-4 checks and 3,078 for the sweep. The
12 runs of the patched bench also pass in the four-state simulator, which
finds the same offset.

The planted fault ``tests/faults/errors_bit4_clear.patch`` edited
``eco/rtl.patch`` so that the clear takes bits 3:0 of the written data only,
and bit 4 is never cleared. It stood in the ECO level's configuration as a
fault that the bench must fail; from release 3.0 it edits
``rtl/top/lli_top_registers.v`` the same way and stands in the top's. In a copy of the project with the fault
applied, ``drain_stall`` failed and the other 11 runs passed::

    BENCH FAIL: 5 errors in run drain_stall, first: ERRORS after writing 1 to bit 4 reads 00000010, expected 00000000

The other errors were the sweep's writes at offsets -1 and 0, ``ERRORS after
the offsets`` and ``ERRORS cleared after the stall``. The clean copy passed
all 12 runs. The sign-off's fault check (``--only lock,design,bench,faults``)
gave the same message, and the ECO level's other fault, the ``DRAIN_STALLS``
counter with bit 8 stuck at 0, still fails ``random_traffic``.

``signoff run signoff/lli_top_eco.toml`` with ``--only
lock,design,bench,coverage,mutants -j 6`` gave these results.

======================= ============================== ===================
Check                   Result                         Bar
======================= ============================== ===================
Bench, 12 runs          all pass                       every run passes
Line coverage           98.8% (768 of 777)             90%
Branch coverage         98.6% (362 of 367)             90%
Mutants, all modules    26 of 30                       26
Mutants, control        17 of 20                       14
======================= ============================== ===================

No drawn mutant fell in the new logic, so the planted fault is the mutant
there. The draw and its seven survivors are the same as those of release
2.0's sources and bench (``signoff/lli_top.toml``, run the same way). They
lie in the shard: the indexed-mask term of the live test (window entry 3 of
shard 0, entry 20 of shard 3), the write enable of bloom regfile 1, the
engine's load condition for its origin register, the merge term of window
entry 12 in shard 1 with ``arrival_valid`` stuck at 0, and two terms of the
scanner's invalidate cancel (the row compare of way 1 in shard 3 inverted,
and the engine's write of way 2 in shard 2 stuck at 1).

Release 3.0: the bench held
---------------------------

Release 3.0 is the 1 GHz grade, with the function of release 2.1. Its bench
is release 2.1's with ``eco/tb.patch`` applied, and it is held unchanged
while the grade is closed: the sign-off's ``lock`` check compares
``tb/lli_tb.sv`` and ``tb/lli_tb_runs.svh`` with the held copies. No RTL
change was made for timing, so the bench runs on the sources of release 2.1
with both patches applied. The sign-off passes ``+period_ns=1`` to the bench
(its own default is 1.111 ns), so the 12 runs clock ``core_clk`` at 1.0 ns; the
bench checks cycles, and the period changes no result. A bench item that
failed on this design would be listed in ``signoff/pending`` with its figure
and cause; none did.

With ``period_ns`` at 1.0 in both levels' design files, ``signoff run
--only lock,design,bench`` passed at both levels on the held bench (15 of 15
items in the shard, 16 of 16 at the top). The planted faults of the top, the
``DRAIN_STALLS`` counter with bit 8 stuck and bit 4 of ``ERRORS`` not cleared
by its write, both patch ``rtl/`` now and both fail the bench.

Release 3.1: the SRAM clock gates
---------------------------------

Release 3.1 gates each shard SRAM clock by the macro's own enable and keeps
release 3.0's bench, still held. The gates change which clock edges reach a
macro only in cycles where the macro ignores them, so no bench item was
expected to change, and none did: ``lock``, ``design`` and ``bench`` passed
at both levels (15 of 15 items in the shard, 16 of 16 at the top), coverage
and both mutant bars held, and no pending row was added. The sign-off's
gate-level simulation runs the bench on the routed netlist with its gates.

A gate's enable stuck at 1 is equivalent in function, because the macro
still sees its own enable, so no port test can kill such a mutant. It shows
only in power, which the power goals of both levels bound. The drawn survivor
at the write enable of bloom regfile 1 is of this kind: stuck at 1 there, the
regfile writes with the clear mask, which is all zeros while no clear runs.

Clock gate unit bench
~~~~~~~~~~~~~~~~~~~~~

A gate's enable stuck at 1 is now caught outside the held bench by the unit
bench ``tests/units/sram_clock_tb.sv`` (``mk/units.mk``). It drives
``lli_bank_ram``, ``lli_bloom_regfile`` and ``lli_page_ram`` with the kit's
ICG model and the macro models, with random enables, writes, addresses, data
and write masks in every cycle, ``scan_en`` low but for a stretch of one
eighth of the run where it is high. At each macro clock pin (``clk``,
``rclk``, ``wclk``) it counts rising edges: exactly one in each cycle whose
enable or ``scan_en`` is high, none in any other cycle and none while the
core clock is low, and the totals must equal the number of enabled cycles.
Reads are compared with a reference memory, so a gate that blocks the clock
fails as well.

- ``make check-units`` runs the bench on the three wrappers (seed 1, 6,000
  cycles, output in ``build/units``, under a second).
- ``make check-units-mutants`` runs it on copies of each wrapper made by sed
  in ``build/units/mutants``, with one gate's enable tied to ``1'b1`` and,
  in a second copy, to ``1'b0`` (four gates, eight copies). It passes only
  if the bench reports that wrapper failing and exits non-zero on every copy.

On the RTL of commit e98240a both targets passed: the three wrappers passed
with as many edges as enabled cycles (bank 3,832, regfile read 3,834 and
write 3,831, page RAM 3,833), and all eight copies failed, those tied to 1
at the first idle cycle with an edge where none was due, and those tied to 0
at the first enabled cycle. Seeds 2 to 5 passed too. The drawn survivor
above is a different fault: the regfile's write enable stuck at 1 in the
shard's logic, ahead of the wrapper's port. The unit bench drives the ports,
so it cannot see that one.

Write enable unit bench
~~~~~~~~~~~~~~~~~~~~~~~

That survivor is caught by a second bench outside the held one,
``tests/units/write_enable_tb.sv``, which drives ``lli_shard`` with inserts,
lookups and ring commands (``tests/cases/row_sets.hex`` and ``h3_rows.hex``)
and compares the write enable of each bloom regfile and each bank, cycle by
cycle, with a reference model of the writes that the specification makes.
The model computes the hash rows and bits itself and predicts each bloom
write to the cycle: a byte set two cycles after an insert reaches the pins,
the clear pass over all waiting columns, each of the 128 rows once with the
columns as the mask, and the reset pass. The latencies are the design's,
since no document fixes them. For the banks it predicts each insert's bank,
row and entry and checks the 256-row initialization to the cycle, but takes
the cycle of a later bank write from the design, because the grant depends
on lookups, engine reads and the scanner. A write enable with no write due,
a predicted write that does not come, and an instance with no write at all
fail the bench.

- ``make check-units-writes`` runs it (seed 1, 19,074 cycles, 3,936 inserts,
  under a second). Seeds 1 to 12 pass.
- ``make check-units-writes-mutant`` runs it on a sed copy of
  ``lli_shard_bloom.v`` with ``u_regfile1``'s write enable tied to ``1'b1``,
  the survivor of the top's draw, and passes only if the bench reports the
  bloom group failing and exits non-zero. It fails at cycle 168, the first
  idle cycle after the reset pass.

Both are in the landing checks. By hand, the same tie on regfile 0 and a
bank's write tied to 1 were caught, and a bank's enable tied to 1 (a read)
only in the quiet tail of the run. Not covered: cycles in reset, a bank
write while its enable is low, victim and stash writes (the stimulus makes
no evictions, kick chains or stash entries), and the scanner's invalidates,
which are accepted when they clear a dead entry but not tied to a pass.

Victim update unit bench
~~~~~~~~~~~~~~~~~~~~~~~~

A carried victim that an append updates in place must stay visible to
lookups until the new append's bloom bits can be read, and the window's
``victim_guard`` holds the victim's bank write for two cycles for that. If
the victim were written to its bank and released at once, a lookup whose
bloom read came before the bloom write and whose window match came after the
release would find the bank entry masked by the bloom filter and miss,
although it was accepted after the append (Line log index: interface, What a
lookup returns). The held bench never has an append of the carried victim's
address arrive while the victim's job is in flight and in a later segment
than the victim's own append, which such a miss needs, so a fault in the
guard passes it.

``tests/units/victim_merge_tb.sv`` drives ``lli_top`` at its ports from
``tests/cases/victim_merge.hex``, written by ``model/gen_cases.py``. Segment 0
places, in each of 48 trials, four lines of one shard on rows of their own,
so that a fifth line d evicts a known line x from its way. In segment 1 each
trial appends d and then x again 2 to 17 cycles later, with lookups of x on
every other cycle around the new append (the odd offsets from its second
beat in half the trials, the even ones in the other half), because lookups
in every cycle would hold the engine off the banks. Every response is checked
against the newest slot of its address, with the freedom the interface gives
a lookup accepted up to the append, and its latency and tag are checked too.
A final sweep looks up every appended address and some that never were.

- ``make check-units-victim`` runs it (6,159 cycles, 2,281 lookups, 824 of
  them of x and 384 after its new append, under a second). Seeds 1 to 3
  pass.
- ``make check-units-victim-mutant`` runs it on a sed copy of
  ``lli_shard_window.v`` with the reset condition of ``victim_guard``
  inverted (``if (!(!rst_n))``, the guard then held at 0 outside reset) and
  passes only if the
  bench prints its FAIL verdict and the simulator exits non-zero. The copy
  misses x in 10 of the 48 trials, 8 of them at a lookup accepted one cycle
  after the new append's second beat (gaps 7 to 10), and 2 at a lookup
  accepted at that edge, where x would have hit with its old slot.

Both are in the landing checks, and the top's sign-off configuration names
the bench as an extra bench, so its mutant draws and coverage count it
(not at a release, where the held bench alone binds). With it the top's draw
is unchanged: 27 of 30 and 17 of 20 caught, the same survivors, and line and
branch coverage of 98.8% and 98.6% by the held bench alone.

Not covered: a stash entry updated in place has a guard of the same kind
(``lli_shard_stash_entry.v``), and this bench makes no stash entries. In a
copy of the RTL with that guard's load on a merge tied to 0, the held bench
(``signoff run --only design,bench``) and this bench both passed, so such a
fault is not caught yet.

Still unchecked from the ports (Design review of release 2.1, RR-22): the
set-over-clear rule of ``ERRORS`` bits 3:0. A clear-wins fault confined to
those bits would not be seen, although the five bits share one expression and
the bit-4 sweep exercises it. The check needs a bench change, so it comes
with the next functional change.

Other checks
------------

The protocol models are described in their own document. The project's own
checks (``make own-checks``) cover a reset from unknown state in the
four-state simulator, a scan shift through every chain of both levels, flat
timing and clock skew through the hierarchy, and the manufacturability rules;
``runs/checks.rst`` records their results and a failing input for each.
