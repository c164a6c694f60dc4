Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults they could show. A second round of cases came later from a reading
of the plan and the requirements. Every case below was checked against the
plan, the plan was fixed where it held, and no requirement was eased. The last
column names the model, testbench run or flow run that covers the case; the
testbench runs are listed in the verification document. Cases DR-19 to DR-21
come from a review of release 3.1's SRAM clock gating, on the changed section
and its hazards, by a reviewer who had no part in the change. Cases DR-22 to
DR-24 come from a review of release 3.2's page-buffer clock gating, on the
changed section and its hazards, by a reviewer who had no part in the change.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 34 16

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Line X is in a bank with slot s1. A new append of X (s2) waits behind insert Z, Z evicts X, and with a kick limit of 1 the old entry goes to the stash. The engine then writes {X, s2} to a bank, but lookups hit the stash first and return s1, and the stash retry puts s1 back for good.
     - A victim is compared with the pending inserts when it is evicted and when it leaves the stash, and dropped if a newer insert of its address waits. The youngest window entry wins. The engine writes from its window entry.
     - Pipeline model; testbench runs ``stash`` (kick limit 1, this sequence) and ``placement`` (kick limits 2 to 4)
   * - DR-2
     - high
     - A victim of position p sits in the stash when p retires. p reopens 512 cycles later and a lookup of that address returns {p, k}, which now names another line.
     - Window and stash hits must be live. Every entry carries its position's generation, raised at each retirement, so a stale entry can never hit.
     - Pipeline model; testbench run ``retire`` (retire while a victim is stashed)
   * - DR-3
     - high
     - The scanner reads row r to invalidate a dead entry, the engine writes a new entry into that way of row r, and the scanner's later whole-word write erases it.
     - One pending invalidate per bank, cancelled when the engine writes that row first.
     - Pipeline model; testbench runs ``workload`` and ``random_traffic`` (retirements under full insert load)
   * - DR-4
     - high
     - Full append rate with ``drain_ready`` low for 600 cycles after a seal: the next fill overwrites rows that never drained while the index still returns their slots. A three-cycle pause put a drain read and a fill write on one single-port SRAM.
     - A row is written only after the drain has read it, the drain wins a shared SRAM, and ``req_wr_ready`` stays low meanwhile. The full append rate holds only while ``drain_ready`` is high.
     - Testbench run ``drain_stall`` (1,000 cycles low, and a random 10% low pattern)
   * - DR-5
     - high
     - 1,100 lines hashed to one shard fill its table and stash, the head insert waits, no segment seals and ``req_wr_ready`` stays low until reset. Lookups to one shard every cycle starve its scanner.
     - A full stash leads to early retirement of the oldest position or to a counted drop (see DR-17). A bank request that waited 32 cycles drops ``req_rd_ready`` for one cycle.
     - Testbench run ``one_shard``
   * - DR-6
     - high
     - Separate buses per shard put about 500 nets side by side at the spine's west end against about 545 tracks in 12 um, and no cell may stand in the channel.
     - One broadcast lookup bus and one insert bus with a valid per shard, results per shard, no spine registers. Shard outputs are constrained with the spine wire's load. A recount for the built floorplan gives 246 spine nets against 402 usable M4 and M6 tracks.
     - Top global route, no overflow on the spine; flat timing of the far shards' paths
   * - DR-7
     - medium
     - With ``drain_ready`` registered the drain must drop or repeat a beat, or run at half rate. ``req_wr_ready`` for beat 1 cannot depend on beat 0's shard.
     - Outputs come from registers, inputs go to registers through at most their enable logic, ``drain_ready`` drives the drain output register enable, and ``req_wr_ready`` needs credits in every shard.
     - Testbench run ``workload`` and ``random_traffic`` (random valid and ready patterns)
   * - DR-8
     - medium
     - An insert writes its bloom bits at the edge where a later lookup reads that row, the lookup skips the banks, and the insert has already left the window.
     - An insert leaves the window no earlier than two cycles after its bloom write. No logic relies on read-during-write behaviour.
     - Pipeline model; testbench run ``ordering`` (lookups 0 to 6 cycles after an append)
   * - DR-9
     - medium
     - Both resets from a random start with ``cfg_req`` high: the core leaves reset before the request has fallen and performs a write nobody sent. A core reset during a read acknowledges reset data.
     - Each reset lasts at least 40 ns. The read-data holding register has no reset, so a straddled access returns data from before the reset.
     - Message model; testbench runs ``core_reset`` and ``reg_reset``
   * - DR-10
     - medium
     - A core reset between two beats with beat 1 held valid makes every later line join halves of two host lines.
     - Lines are framed by ``req_wr_last``. A last beat where a first is expected is dropped and counted.
     - Testbench run ``core_reset``
   * - DR-11
     - medium
     - 180 um of unbuffered H wire to the shards is as slow at FF as at SS, while the top branch of cells speeds up, so shard flops arrive 28 ps late at FF.
     - The top register branch starts with unbuffered trunk matching the H. Skew is shared 35, 35 and 15 ps with 15 ps held back.
     - Flat timing skew report at SS and FF
   * - DR-12
     - low
     - About 2 W/mm2 over shards and SRAMs, a thin M9 and M7 straps narrowed by reserved tracks need about 1.6% at the top against a 1.5% share.
     - IR drop split 0.6% in a shard and 1.9% at the top. The bump pitch and feed shape are specified.
     - Sign-off IR at both levels, fed at the bumps
   * - DR-13
     - note
     - The kit's SRAM models OR each write into the word and the regfile model has single-port pins.
     - The project's own models follow the Liberty and LEF pins.
     - Sign-off macros check; testbench runs that overwrite and clear rows
   * - DR-14
     - high
     - One present line of shard 0 polled every cycle keeps all four banks busy, so no insert gets a bank cycle, the window fills and appends stop for good, because the ready drop applied only to a due retirement.
     - Every bank request (insert, victim, stash retry, scan) that waits 32 cycles raises a starvation pulse that drops ``req_rd_ready`` for one cycle, and the freed cycle goes to that request.
     - Testbench run ``one_shard`` (5,000 lookups of one line during appends); pipeline model
   * - DR-15
     - high
     - A victim is evicted in the cycle a newer insert of its address arrives. Neither comparison sees the other, the victim goes to the stash and later overwrites the newer slot.
     - The comparison includes the insert arriving in the same cycle, also when an entry moves from window to stash.
     - Pipeline model; testbench run ``stash``
   * - DR-16
     - high
     - With room for one insert ready stays high, and two more lines to the same shard are accepted before the full status returns, so they are lost.
     - The top counts credits per shard for every line not yet in a window, with one window entry kept for the carried victim.
     - Pipeline model; testbench run ``one_shard``
   * - DR-17
     - medium
     - 256 addresses sharing one shard and all four rows fill those rows in one segment. Retiring older positions frees none of them, and the block hangs or hides the open segment.
     - An entry whose blocking entries all belong to the open position is dropped and recorded in ``DROPPED`` and ``DROP_SHARD``. Early retirement is asked only while the oldest other position holds a blocking entry.
     - Testbench runs ``stash`` and ``early_retire`` (row-colliding addresses, the oldest position blocking nothing); pipeline model
   * - DR-18
     - medium
     - A retirement needs 272 of 512 bank cycles per bank, only about two sigma below the idle cycles left by uniform lookups, so a few percent of segments retire late and the append rate falls below 0.5.
     - Entries carry a 4-bit generation per position, so old entries are dead at once and a late scan no longer stops appends. A scan only has to finish before the generation wraps.
     - Testbench run ``workload`` (24 segments, rate figures); rate script at ``WINDOW_DEPTH`` 8 and 24
   * - DR-19
     - medium
     - Release 3.1 stops each shard SRAM clock in the cycles that do not access the macro. A gate that passed one edge too few or too many would drop or add a bank, regfile read or write, and a consumer that relied on read data changing or holding across an idle cycle would see other data.
     - Each gate is enabled by exactly the macro's own enable (``ce_in``, ``ren_in``, ``wen_in``), which the macro already obeyed, so it sees the same edges in every enabled cycle. The models hold their outputs when not enabled, as with a stopped clock, every read is used one cycle after its enabled edge, and no enable depends on a macro's output. ``scan_en`` forces the gates on, so shift is unchanged.
     - Testbench, every run, on the RTL and on the routed netlist (sign-off gate-level simulation, ``scan_en`` low); sign-off equivalence of the routed netlist
   * - DR-20
     - medium
     - The shard's power now follows its traffic. A shard that takes every lookup runs six of its eight SRAM clocks in every cycle, by the Liberty's energy per edge about 9 mW over its workload figure, and the top's static IR analysis draws each shard at its workload power. A burst of lookups after an idle period starts up to 16 mW of SRAM clocks within three cycles.
     - None in the design, since the workload is the specification's. The bound with every SRAM clock running is release 3.0's analysis of the same grid (1.718% against 1.9%), and the integration notes say that dynamic drop is not analysed.
     - Sign-off IR at both levels (run r33) and of release 3.0 (run r29); floorplan document, Power
   * - DR-21
     - low
     - The clock tree stage moves each SRAM clock gate beside its pin and resizes it after the netlist that the landing equivalence check reads, so a later repair that broke a gate's enable would pass the landing checks. A bank left always clocked shows only as power.
     - The routed netlist is compared with the RTL and simulated on the bench by the sign-off. A gate's enable that stuck high is equivalent in function and shows in the power figure and its goal.
     - Sign-off equivalence and gate-level simulation of the routed netlist; power goal of each level
   * - DR-22
     - medium
     - Release 3.2 stops each page-buffer SRAM clock in the cycles that do not access its pair. The drain reads a pair in one cycle and takes ``read_data`` in the next through ``read_select``, and a fill that hits the pair the drain reads becomes a read with the write dropped. A gate that passed one edge too few or too many would lose a beat or return another row.
     - Each gate is enabled by its macro's own enable (``ce_in``, which is ``fill_hit | drain_hit`` of the pair) on one net inside ``lli_page_ram``, so the macro sees the same edges in every enabled cycle. When a fill and the drain hit one pair, the macro reads at the drain's row with its clock running, with or without the gate. The model holds ``rd_out`` in cycles without a read, as with a stopped clock. The drain uses ``read_data`` only in the cycle after a read, when ``read_select`` names the pair just read, and no enable depends on read data. ``scan_en`` forces the gates on, so shift is unchanged. A gate's latch takes its enable again in every low phase, so it needs no reset.
     - Testbench, every run, on the RTL and on the routed netlist (sign-off gate-level simulation, ``scan_en`` low), ``drain_stall`` and ``random_traffic`` among them; sign-off equivalence of the routed netlist (run r36); ``make check-units`` and ``make check-units-mutants`` (``lli_page_ram``)
   * - DR-23
     - low
     - Each page-buffer gate stands in the place of its pin's BUFx12f on the row driver's net. Its enable is therefore timed at the row net, about one gate delay (30 ps at SS) before the SRAM pin, with a setup of about 80 ps against the macro's 50 ps. An enable path from the append or drain registers to the far end of the row that kept less than about 60 ps at ``ce_in`` would fail at the gate. The gates' clock pins also add 28 fF to the row driver's net (5.7 fF each against 2.3 fF).
     - None in the design. The row tap and the ECO round's row balance measure the arrival at the SRAM clock pins behind the gates, so the gates' delay and the heavier row net are counted. The timer's list of registers, which gives their centre, leaves out clock gates. The timer checks each gate's enable at the gate's own clock pin, and repair treats it like any other endpoint at SS and FF.
     - Sign-off setup and hold at SS and FF (run r36); flat timing check of the skew shares at SS and FF (``make check-timing``)
   * - DR-24
     - low
     - The top's power now follows the page buffer's traffic. A cycle has at most one fill pair and one drain pair, so at most four of the eight SRAM clocks run. That is 10.8 mW at the Liberty's 2.69 mW a pin, against 8.6 mW at the workload's 40% duty, and appends and drain reads that start together after an idle period reach it within two cycles. A gate stuck on in the routed netlist costs about 1.6 mW on the workload and all eight 12.9 mW, which leaves the top well inside its 238.1 mW goal.
     - None in the design. The worst case is half of the page buffer's clock power in release 3.1, where every page-buffer clock ran and the top's sign-off IR gave 1.23% against 1.9% (run r33). In scan shift all eight run, as in release 3.1. Dynamic drop is not analysed. The power goal cannot show a gate stuck on, so the unit bench and its mutants catch it in the wrapper.
     - Sign-off IR at the top (run r33 and run r36); power goal of each level; ``make check-units-mutants``
