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
                   stash, drops of addresses that collide in the open segment, and a
                   forced early retirement.
``retire``         Stashed lines of a position when it retires and reopens, and a
                   lookup every cycle across a retirement.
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
                   shard, and the drop when the oldest position blocks nothing.
================== ==================================================================

Results
-------

Figures are from ``signoff run signoff/lli_top.toml`` with ``--only
design,bench,coverage,mutants`` on the RTL of the commit that added the
``placement`` and ``early_retire`` runs.

======================= ============================== ===================
Check                   Result                         Bar
======================= ============================== ===================
Bench, 12 runs          all pass, about 7 s of runs    every run passes
Lookup rate             1.0 per cycle                  1.0
Append rate             0.5 lines per cycle            0.5
Lookup latency          10 cycles                      14
Line coverage           98.3%                          90%
Branch coverage         97.8%                          90%
Mutants, all modules    26 of 30                       26
Mutants, control        16 of 20                       14
======================= ============================== ===================

Surviving mutants: the early-retirement chooser's search in one shard, the
indexed-mask term of the window entries' live test (a window entry carries its
position's generation, so the term matters only while a retired position's
insert still has the current generation, which the top never creates), the
engine's origin register, two terms of the scanner's invalidate cancel that
only save invalidates that were not needed, the scanner's write grant (dead
entries then stay until their generation wraps, about 128 segments), and the
bloom regfile's write enable. None of these is reached by a run shorter than a
generation wrap, and we list them as weaknesses of the bench.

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
