Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults they could show. A second round of cases came later from a reading
of the plan and the requirements. Every case below was checked against the
plan, the plan was fixed where it held, and no requirement was eased. The last
column names the model, testbench run or flow run that covers the case; the
testbench runs are listed in the verification document.

========= ======== ======================================================= ================================================== ===========================================
Case      Severity Failing case                                            Fix                                                Covered by
========= ======== ======================================================= ================================================== ===========================================
DR-1      high     Line X is in a bank with slot s1. A new append of X     A victim is compared with the pending inserts      Pipeline model; testbench run ``victims``
                   (s2) waits behind insert Z, Z evicts X, and with a      when it is evicted and when it leaves the stash,   (kick limit 1, this sequence)
                   kick limit of 1 the old entry goes to the stash. The    and dropped if a newer insert of its address
                   engine then writes {X, s2} to a bank, but lookups hit   waits. The youngest window entry wins. The engine
                   the stash first and return s1, and the stash retry      writes from its window entry.
                   puts s1 back for good.
DR-2      high     A victim of position p sits in the stash when p         Window and stash hits must be live. Every entry    Pipeline model; testbench run ``victims``
                   retires. p reopens 512 cycles later and a lookup of     carries its position's generation, raised at each  (retire while a victim is stashed)
                   that address returns {p, k}, which now names another    retirement, so a stale entry can never hit.
                   line.
DR-3      high     The scanner reads row r to invalidate a dead entry,     One pending invalidate per bank, cancelled when    Pipeline model; testbench run ``retire``
                   the engine writes a new entry into that way of row r,   the engine writes that row first.                  (retirements under full insert load)
                   and the scanner's later whole-word write erases it.
DR-4      high     Full append rate with ``drain_ready`` low for 600       A row is written only after the drain has read     Testbench run ``drain`` (1,000 cycles low,
                   cycles after a seal: the next fill overwrites rows      it, the drain wins a shared SRAM, and              and a random 10% low pattern)
                   that never drained while the index still returns their ``req_wr_ready`` stays low meanwhile. The full
                   slots. A three-cycle pause put a drain read and a fill  append rate holds only while ``drain_ready`` is
                   write on one single-port SRAM.                          high.
DR-5      high     1,100 lines hashed to one shard fill its table and      A full stash leads to early retirement of the      Testbench run ``oneshard``
                   stash, the head insert waits, no segment seals and      oldest position or to a counted drop (see DR-17).
                   ``req_wr_ready`` stays low until reset. Lookups to one  A bank request that waited 32 cycles drops
                   shard every cycle starve its scanner.                   ``req_rd_ready`` for one cycle.
DR-6      high     Separate buses per shard put about 500 nets side by     One broadcast lookup bus and one insert bus with   Top global route, no overflow on the spine;
                   side at the spine's west end against about 545 tracks   a valid per shard, results per shard, no spine     flat timing of the far shards' paths
                   in 12 um, and no cell may stand in the channel.         registers. Shard outputs are constrained with the
                                                                           spine wire's load. A recount for the built
                                                                           floorplan gives 246 spine nets against 402
                                                                           usable M4 and M6 tracks.
DR-7      medium   With ``drain_ready`` registered the drain must drop or  Outputs come from registers, inputs go to          Testbench run ``workload`` and ``random``
                   repeat a beat, or run at half rate. ``req_wr_ready``    registers through at most their enable logic,      (random valid and ready patterns)
                   for beat 1 cannot depend on beat 0's shard.             ``drain_ready`` drives the drain output register
                                                                           enable, and ``req_wr_ready`` needs credits in
                                                                           every shard.
DR-8      medium   An insert writes its bloom bits at the edge where a     An insert leaves the window no earlier than two    Pipeline model; testbench run ``ordering``
                   later lookup reads that row, the lookup skips the       cycles after its bloom write. No logic relies on   (lookups 0 to 6 cycles after an append)
                   banks, and the insert has already left the window.      read-during-write behaviour.
DR-9      medium   Both resets from a random start with ``cfg_req`` high:  Each reset lasts at least 40 ns. The read-data     Message model; testbench run ``resets``
                   the core leaves reset before the request has fallen     holding register has no reset, so a straddled
                   and performs a write nobody sent. A core reset during   access returns data from before the reset.
                   a read acknowledges reset data.
DR-10     medium   A core reset between two beats with beat 1 held valid   Lines are framed by ``req_wr_last``. A last beat   Testbench run ``resets``
                   makes every later line join halves of two host lines.   where a first is expected is dropped and counted.
DR-11     medium   180 um of unbuffered H wire to the shards is as slow    The top register branch starts with unbuffered     Flat timing skew report at SS and FF
                   at FF as at SS, while the top branch of cells speeds    trunk matching the H. Skew is shared 35, 35 and
                   up, so shard flops arrive 28 ps late at FF.             15 ps with 15 ps held back.
DR-12     low      About 2 W/mm2 over shards and SRAMs, a thin M9 and M7   IR drop split 0.6% in a shard and 1.9% at the top. Sign-off IR at both levels, fed at the bumps
                   straps narrowed by reserved tracks need about 1.6% at   The bump pitch and feed shape are specified.
                   the top against a 1.5% share.
DR-13     note     The kit's SRAM models OR each write into the word and   The project's own models follow the Liberty and    Sign-off macros check; testbench runs that
                   the regfile model has single-port pins.                 LEF pins.                                          overwrite and clear rows
DR-14     high     One present line of shard 0 polled every cycle keeps    Every bank request (insert, victim, stash retry,   Testbench run ``oneshard`` (5,000 lookups of
                   all four banks busy, so no insert gets a bank cycle,    scan) that waits 32 cycles raises a starvation     one line during appends); pipeline model
                   the window fills and appends stop for good, because     pulse that drops ``req_rd_ready`` for one cycle,
                   the ready drop applied only to a due retirement.        and the freed cycle goes to that request.
DR-15     high     A victim is evicted in the cycle a newer insert of its  The comparison includes the insert arriving in     Pipeline model; testbench run ``victims``
                   address arrives. Neither comparison sees the other, the the same cycle, also when an entry moves from
                   victim goes to the stash and later overwrites the newer window to stash.
                   slot.
DR-16     high     With room for one insert ready stays high, and two      The top counts credits per shard for every line    Pipeline model; testbench run ``oneshard``
                   more lines to the same shard are accepted before the    not yet in a window, with one window entry kept
                   full status returns, so they are lost.                  for the carried victim.
DR-17     medium   256 addresses sharing one shard and all four rows fill  An entry whose blocking entries all belong to the  Testbench run ``oneshard`` (row-colliding
                   those rows in one segment. Retiring older positions     open position is dropped and recorded in           addresses); pipeline model
                   frees none of them, and the block hangs or hides the    ``DROPPED`` and ``DROP_SHARD``. Early retirement
                   open segment.                                           is asked only while the oldest other position
                                                                           holds a blocking entry.
DR-18     medium   A retirement needs 272 of 512 bank cycles per bank,     Entries carry a 4-bit generation per position, so  Testbench run ``workload`` (rate figures);
                   only about two sigma below the idle cycles left by      old entries are dead at once and a late scan no    rate script at ``WINDOW_DEPTH`` 8 and 24
                   uniform lookups, so a few percent of segments retire    longer stops appends. A scan only has to finish
                   late and the append rate falls below 0.5.               before the generation wraps.
========= ======== ======================================================= ================================================== ===========================================
