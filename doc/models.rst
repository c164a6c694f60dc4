Line log index: protocol models
===============================

The index has two protocols whose races are hard to reach in simulation. One is
the message traffic between clock domains and partitions: the register port
handshake from ``reg_clk`` into ``core_clk``, and the insert, ring and status
signals between the top and the shards. The other is the shard pipeline, where
the displacement engine reads a bank row and writes it cycles later while
lookups, the scanner and retirements act on the same rows. We check both in
Murphi with rumur, at the smallest sizes at which requests collide.

``make model`` generates C from each model, compiles it with ``gcc -O2 -mcx16``
and runs it. Products and logs go to ``build/model/``. The target fails when
rumur is missing, when a model finds an error or leaves a scenario unreached,
and when a model runs longer than five minutes. It is not part of CI.

Message model
-------------

``model/messages.m`` holds two independent parts, chosen by the start state, so
that their state spaces add rather than multiply.

Register port
~~~~~~~~~~~~~

We model the master, the front end in ``reg_clk``, the two-flop synchronizers
in both directions and the register block in ``core_clk``. The front end
captures the master's access in a holding register, raises its request level,
waits for the synchronized acknowledge, raises ``cfg_ack``, and after the
master drops ``cfg_req`` lowers its request and then ``cfg_ack`` once the
acknowledge has fallen. The register block performs the access when its
synchronized request is high and its acknowledge low, and drops the
acknowledge when the request falls.

Time is counted in ``core_clk`` edges. A ``reg_clk`` edge falls every 4 or 5
core edges (20 in the design), which keeps the property that matters: the core
reacts to any front end change within one ``reg_clk`` period. A synchronizer
that samples a signal changed at the other clock's last edge may take the old
value for one more cycle, which stands for metastability. Every run starts with
both resets asserted and every flop that has a reset at an arbitrary value.
After that either reset can be asserted at any edge and released once it has
lasted its minimum, 8 core edges (two ``reg_clk`` periods) for the core and two
``reg_clk`` edges for the front end. So each reset alone and both together
are reached at every step of the handshake, including DR-9's case of the core
leaving reset while the front end still holds its request. Once both resets are
released the model may decide that resets have stopped, and the deadlock check
starts from there.

=============================================== ================================
Check                                           Fails when
=============================================== ================================
Access performed was sent                       the core performs an access whose
                                                holding register the master did
                                                not load (DR-9)
Write performed once                            a write is performed twice with
                                                no core reset in between
Read data                                       an acknowledged read carries data
                                                that this access did not load, or
                                                data loaded by logic in reset
``cfg_rdata`` stable                            read data changes while
                                                ``cfg_ack`` is high
No deadlock                                     once resets stop, some state
                                                cannot reach the completion of a
                                                new request (liveness)
=============================================== ================================

Top and shards
~~~~~~~~~~~~~~

Two shards, a ring of three positions, two lines per segment and a window of
three entries (two credits). Inserts and ring commands pass the top's launch
register and the shard's pin register, and ``st_credit``, ``st_evict_req`` and
``st_clear_busy`` come back through the shard's output register. The top is
modelled as specified: ``req_wr_ready`` is a register set when every shard
holds at least two credits and the open segment has room, and the insert is
launched one edge after its second beat. The shard's work is left free: in any
cycle an insert may leave the window, the stash may overflow (raising an early
retirement request if a sealed position is indexed) and a bloom clear pass may
end.

A message that the receiving state does not expect is an error: an insert at a
full window or for a position that is not indexed, an open of a position that
is indexed or still clearing, a retire of the open position or of one not
indexed, an insert launched without a credit, and a credit returned to a full
counter. Liveness requires that from every state a line can still be accepted.

Pipeline model
--------------

``model/pipeline.m`` is one shard, cycle by cycle, with its input register fed
by an abstract top. The top assigns slots from its own pointer, sends lines to
this shard or to others, opens the next position when the segment is full
(if the position's bloom clear has finished and the scanner is fewer than three
retirements behind), retires the position after it, and answers an early
retirement request two cycles later. The credit count follows the specification.

============================== ============== ================================
Table                          Design         Model
============================== ============== ================================
Addresses                      42 bits        3 (4 in the full segment runs)
Bank ways and rows             4 x 256        2 x 1
Victim stash                   4              1
Window                         8 to 24        3 (two inserts and the victim)
Ring positions                 8              3
Lines per segment              256            2 (5 in the full segment runs)
Generation counter             4 bits         2 bits
Kick limit                     ``CTRL``       1, and 2 in the full segment runs
Bloom filter                   2 regfiles     one bit per position and address
Scan behind limit              12             3
Starvation limit               32 cycles      3 cycles
``st_starved`` to missing      a few cycles   2 cycles
lookup at the banks
Inserts per run                unbounded      4 (3 in flood runs, 5 in full
                                              segment runs)
============================== ============== ================================

With one row per way, every address collides with every other in every way,
and three addresses fill the two ways and the stash. Lines to other shards are
not bounded, so the ring turns and the generation counters wrap in every run.

Each run starts after initialization in one of three modes:

- Ordering: one checked lookup at a time, at any cycle, against inserts,
  retirements and scans.
- Flood: another lookup reads every bank in every cycle except the cycle that
  ``st_starved`` takes away.
- Full segment: four addresses and five-line segments, so that the table and
  stash fill with lines of the open segment or of one sealed segment.

A lookup reads the bloom row at cycle 4. If an insert writes its bloom bits in
the same edge, the lookup gets either the old or the new word. The bank read,
the window and stash match, the segment filter and the merge are done in one
edge (cycles 6 to 8), which the interface allows because a lookup accepted up
to 16 cycles before a retirement may hit or miss. Bloom bits are written at the
engine's bank read, the latest the ordering rules allow.

=========================== ===================================================
Check                       Fails when
=========================== ===================================================
Ownership                   banks, stash and carried victim hold two live
                            entries of one address
Generation wrap             an entry of a retired position becomes live again
                            when the counter wraps
Data                        with no insert of an address in the window, the
                            table does not hold exactly its newest indexed slot
Lookup, no race             a lookup returns a slot other than the newest
                            indexed one at its arrival, or misses it
Lookup, racing insert       a lookup that an insert of its address meets
                            returns a slot older than the one at its arrival
Retired position            a lookup returns a slot of a retired incarnation
Window                      an insert arrives at a window without room
Deadlock                    the engine has an insert or victim and gets no bank
                            cycle for 8 edges (flood and full segment runs)
=========================== ===================================================

A miss is allowed when the line's position has retired or the line was dropped
with a report while the lookup was in flight.

Every scenario below must be reached, or the run fails:

=============================================================== ===============
Scenario                                                        Case
=============================================================== ===============
A victim is dropped at eviction because a newer insert waits    DR-1
A stash entry is dropped on leaving the stash for the same      DR-1
reason
A stash entry is replaced by the insert of its address          DR-1
A position retires while its victim sits in the stash           DR-2
An engine write cancels a pending invalidate                    DR-3
A lookup reads the old bloom word, skips the banks and hits in  DR-8
the window
A victim is evicted in the cycle a newer insert of it arrives   (a)
The window holds two inserts, all its credits                   (b)
``st_starved`` fires during a lookup flood                      (c)
A victim of the open segment is dropped with a report           (d)
A victim is held for an early retirement, which happens         early retire
=============================================================== ===============

What the models leave out
-------------------------

Both models leave out error injection, parity, scan, the drain and the page
buffer, the 256-cycle clear after reset, and framing. The message model treats
the shard's internals as free choices, and the pipeline model treats the other
shards as lines that only move the slot pointer. The pipeline model has one
row per way, so row hashing, the second bloom regfile and false bloom positives
of other addresses are not covered. Reaching the same states with four ways
would take five live addresses, which is out of reach. Runs are bounded in
inserts (above), and the checked lookups run one at a time, because the
results of different lookups do not interact. The top and the shards leave
core reset in the same cycle.

Choices the models make
-----------------------

These points are open in the specification. The models fix them as follows,
and the RTL must agree or the models must be changed.

- The front end holding register (address, write data, direction) has no
  reset, so a synchronized request that is still high after a register reset
  never meets reset data.
- The register master shares ``reg_rst_n`` and drops its request in reset.
- A write performed before a core reset and again after it is allowed, because
  the reset has already undone the first one.
- ``cfg_rdata`` comes from a read data register in ``reg_clk`` that the front
  end loads when it raises ``cfg_ack`` (see the first counterexample).
- A retire command that reaches a shard in the cycle it raises
  ``st_evict_req`` satisfies the request (see the second counterexample).
- Every insert takes its own window entry. A newer insert of an address in the
  window does not merge with the older one, and the engine updates the bank in
  place.
- A stash retry only writes a dead way and never evicts.
- After the retirement it waited for, a held victim starts again with a kick
  count of 0.
- A stash entry and a carried victim whose position retires are dropped
  at the retirement, and a dead stash entry counts as free (see the fourth
  counterexample).
- An insert that the engine writes to a bank removes any stash entry of its
  address (see the third counterexample).
- Among the requests for an idle bank, the engine goes first and the scanner
  last. The stash retry is engine work and yields to inserts and victims.

Results
-------

Measured on the 15-core machine with 15 verifier threads while other jobs were
running. The pipeline model took between 176 s and 221 s as the load average
went from 16 to 22.

============ ============ ============= ======== ===============================
Model        States       Rules fired   Time     Result
============ ============ ============= ======== ===============================
messages     205,620      1,457,567     20 s     no error, all 8 covers reached
pipeline     10,392,012   97,990,651    176 s    no error, all 12 covers reached
============ ============ ============= ======== ===============================

To see that the checks can fail, we ran each model again with one rule of the
design taken away. Each run below failed as expected:

============================================ ===================================
Rule taken away                              Error found
============================================ ===================================
Core reset of 4 core edges instead of 8      the front end samples read data
                                             that changes in the same cycle
``req_wr_ready`` at one credit instead of 2  an insert launched without a credit
No cancel of a pending invalidate (DR-3)     the table loses the newest slot
Insert does not remove a stash entry         two live entries of one address
Retirement does not drop stash entries       a stash entry revived by a
                                             generation wrap
============================================ ===================================

Two more such runs found no error in the states they reached within five
minutes on three threads (about 4.9 million each), but did not finish, so they
prove nothing: without the victim check against waiting inserts, and with
window entries leaving at their bank write instead of two cycles later. With
the stash match above, a victim of X that is not dropped is either overwritten
in place by the newer insert or removed from the stash, so the victim check
may be redundant. A bench run should still cover it.

Counterexamples
---------------

The models were written from the specification's text, and four gaps in that
text showed up as counterexamples. Each has a fix in the models behind a
switch. The RTL, read against each trace, already behaves as the fix says, so
each rule has been added to the specification; the paragraph after each case
says where the RTL does it and which testbench run comes nearest.

**Read data changes while acknowledged.** The specification drives
``cfg_rdata`` from the core's read data register, which has no reset. The
model finds this sequence. A read is performed and acknowledged in the core.
The acknowledge crosses to the front end, and then a core reset clears it.
The front end raises ``cfg_ack`` with the pre-reset data. The core leaves
reset, sees the request still high (the master has not yet dropped
``cfg_req``) and performs the read again. ``cfg_rdata`` then changes while
``cfg_ack`` is high, and a master sampling near that edge can see a torn word.
The fix is a 32-bit register in ``reg_clk`` that the front end loads when it
raises ``cfg_ack``. Because a core reset lasts two ``reg_clk`` periods, the
core cannot reload its register before the front end has taken the data. The
model checks that the front end never samples data that changed in the same
cycle. Bench test: a read with a core reset starting in each core cycle
between the core's acknowledge and ``cfg_ack``, with the master holding
``cfg_req`` for four ``reg_clk`` cycles after ``cfg_ack``. ``cfg_rdata`` must
not change while ``cfg_ack`` is high.

In the RTL the front end loads ``cfg_rdata`` into a ``reg_clk`` register in the
cycle it raises ``cfg_ack`` and holds it until the next access, and the register
block takes a new request only after it has seen the request low. The
``core_reset`` run resets the core in every core cycle of reads and writes.

**Early retirement request lost.** A shard sees a sealed position indexed,
raises ``st_evict_req`` and holds its victim, while the retire of that same
position (sent by the top for another shard) reaches it in the same cycle. If
setting the wait flag wins over clearing it, the shard waits for a second
retirement. The top has no sealed position left, ignores the request, the
window never drains and appends stop for good. The model found this as a
liveness failure. The fix is that a retire command arriving in the cycle of the
request satisfies it, which the specification should state. Bench test: two
shards overflow their stashes in consecutive cycles when only one sealed
position is indexed, followed by checking that appends resume.

In the RTL the engine takes no decision in a cycle with a retire command, so
``st_evict_req`` cannot rise in the retire's own cycle, and any retire command
ends the hold and the victim is tried again. The ``early_retire`` run exercises
early retirement in every shard; the exact two-shard race is not driven.

**Stash entry shadows a newer insert.** The specification compares a victim
with waiting inserts when it is evicted, moves to the stash and leaves the
stash, but not when a newer insert of its address is written while it sits in
the stash. With the kick limit at 1, X is evicted to the stash, then a new
append of X arrives after the eviction. The engine reads X's rows, does not
find X, and writes the new slot into a bank. Stash and bank now hold live
entries of X, and lookups, which take the stash before the banks, return the
older slot. The fix is that the engine's bank write of an insert also
invalidates a stash entry of the same address. Bench test: kick limit 1, fill
both candidate ways of X, evict X to the stash with a third address, then
append X again and look it up at every offset from 0 to 12 cycles.

In the RTL an arriving insert that matches a live window, victim or stash entry
updates that entry in place, so the new append of X updates the stashed entry
and no second copy is written. The ``placement`` run updates stashed lines in
place and looks them up.

**Dead stash entry revived.** The specification makes a retired position's
entries dead through the generation counter and lets the scanner clear the
banks before the counter wraps, but nothing clears the stash. A victim that
sits in the stash when its position retires stays there, dead, until another
victim overwrites it. After 16 retirements of that position (four in the
model) its generation matches again, and the entry is live with a slot that
now names another line, so a lookup can return a slot of another address. With
uniform addresses the stash is seldom written, so an entry can easily sit that
long. The fix is the one the review gave for DR-2: a retirement drops the stash
entries and the carried victim of its position (four comparators on the ring
command). Bench test: kick limit 1, put a victim of position p in the stash,
then run 17 turns of the ring with no further victims in that shard, and look
up the stashed address after each retirement of p.

In the RTL a retirement frees the stash entries of its position at once, and a
carried victim that is no longer live is dropped. The ``retire`` run turns the
ring 17 times with a victim of one position in a stash and looks it up after
each retirement of that position.
