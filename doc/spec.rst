Line log index: specification
=============================

The line log index sits behind the host fabric of a CXL.mem SSD controller.
Every dirty 64-byte line that the host writes is appended to an on-die log, and
the index remembers, for each line address, the log slot of its newest copy. A
lookup returns hit and slot, or miss. There is one index per controller. From
release 3.0 ``core_clk`` runs at 1 GHz (1.000 ns); releases 1.0 to 2.1 ran at
900 MHz (1.111 ns) with the same function, ports and outlines. It is
built on ASAP7 as a top level, ``lli_top``, holding four copies of one
hardened shard, ``lli_shard`` (instances ``u_shard0`` to ``u_shard3``).

What the ports do is in the interface document (Line log index: interface).
This document says how the block does it, and gives the partition interface
between the top and the shards, which the interface document does not cover.

Units
-----

Top
~~~

The **distributor** registers each request at its pin, hashes the 42-bit
address to a shard number, and broadcasts the lookup and the insert to all four
shards on one lookup bus and one insert bus, each with a valid per shard.

The **append unit** frames beats by ``req_wr_last``, gives each line its slot,
writes beat 0 into page-buffer SRAMs 0 and 1 and beat 1 into SRAMs 2 and 3 of
the open segment's buffer, and sends the insert ``{address, slot}`` to its
shard when beat 1 is accepted. It keeps a credit counter per shard (below).

The **page buffer** is two ping-pong buffers of 256 lines, each four
``fakeram_256x128`` (SRAMs 0 to 3 for buffer 0, 4 to 7 for buffer 1). Segment
*n* uses buffer *n* mod 2. When the 256th line is written the segment is
sealed. The **drain** reads SRAMs 0 and 1 of a row for its first beat and SRAMs
2 and 3 for its second, one pair a cycle. A row is written only after the drain
has read it, the drain wins an SRAM that both want in one cycle, and
``req_wr_ready`` stays low meanwhile. ``drain_ready`` drives the load enable of
the drain output registers directly, with a two-beat skid buffer behind them so
that the SRAM read can run one cycle ahead.

The **response merge** takes the one result that comes back from the shard that
got each lookup and drives ``rsp_*``. The lookup tag and the shard number wait
at the top in a delay line of 8 stages.

The **segment controller** owns the ring of eight positions, the open position,
the indexed mask and early retirement, and sends open and retire commands to
all shards.

The **register block** (in ``core_clk``) holds ``CTRL``, status, counters and
the error log. The **register front end** (in ``reg_clk``) runs the four-phase
handshake of the ``cfg_*`` port and passes each access to the register block
through two-flop synchronizers.

The error log (``ERRORS``) keeps one sticky bit for each kind of event, and a
write of 1 clears a bit unless its event comes again in the same cycle. From
release 2.1 on it has bit 4, drain stalled, which the drain's registered stall
sets in every cycle that ``DRAIN_STALLS`` counts. We added it because software
that polls ``ERRORS`` for faults then sees a stall too. With the counter alone
it has to keep the last value it read and compare, and the counter wraps.

Host fabric ports
~~~~~~~~~~~~~~~~~

Every port of ``lli_top`` faces the host fabric, which registers each signal
in a boundary stage close to the block's west edge. We assume that stage
stands within about 25 um of the pin, so an input is driven by a BUFx4 and an
output sees the receiving cell's pin (about 0.5 fF) and some 25 um of M4 to M6
wire at about 0.18 fF/um: 5 fF in all. The port budgets in the interface
document rest on the same boundary stage. A chip that puts its stage farther
away must keep each output group under the largest load given in the
integration notes, which the block meets with its budget and its drivers'
slew limit.

Shard
~~~~~

The **bloom prefilter** is two ``fakeregfile_128x64`` (one read port, one
masked write port). Each 64-bit word holds one byte per ring position, byte *p*
in bits [8p+7:8p]. A lookup reads one row in each, selects bit b1 of every byte
in the first word and b2 in the second, and ANDs them into an 8-bit mask of the
positions that may hold the line. An insert sets its two bits with masked
writes. Retiring a position clears its byte column with 128 masked writes on
each regfile. Columns that retire while a clear runs are cleared by the next
pass, which clears all waiting columns at once.

The **cuckoo table** is four ways, each one ``fakeram_256x64`` bank indexed by
its own 8-bit hash, 1,024 entries in all. Each SRAM clock of a shard, the
banks' and both clocks of each regfile, runs only in the cycles that access
the macro, through a clock gate enabled by the macro's own enable. An entry is:

======= =====================================================================
Bits    Field
======= =====================================================================
[41:0]  line address
[52:42] slot, ``{position, line}``
[56:53] generation of the slot's position when the entry was made
[57]    valid
[58]    even parity over bits [57:0]
[63:59] 0
======= =====================================================================

An entry is *live* when it is valid, its parity is good, its position is in the
indexed mask and its generation equals that position's generation counter. An
entry that is not live is *dead*, and the engine may overwrite it.

Each shard keeps a 4-bit generation counter per position, raised when the
position retires. A position's old entries are therefore dead as soon as it
retires, whether or not the scanner has reached them, so a late scan costs no
correctness. The scanner need only finish before the counter wraps, 16
retirements of that position later.

The **displacement engine** processes one insert at a time. It reads the four
candidate rows, updates the entry in place if the address is live there, else
writes the first dead way, else evicts a way (round robin) and carries the
victim on to its other ways, up to the kick limit. A victim that reaches the
limit goes to a four-entry **victim stash**, which is retried in idle bank
cycles. A victim or stash entry is compared with every pending insert, the one
arriving in the same cycle included, when it is evicted, when it moves to the
stash and when it leaves the stash, and it is dropped if a newer insert of its
address waits. The engine takes its write data from its window entry, so an
in-place update in the same cycle is not lost. When the stash is full and a
victim at the limit cannot be placed, the shard asks for an early retirement
if one of the blocking entries (in the victim's four rows or in the stash)
belongs to the oldest indexed position other than the open one, and holds the
victim until the retirement lands. Otherwise it drops the victim and reports
it, so addresses that collide within the open segment cost one entry each and
never hang the block.

The **in-flight match window** holds every insert from its arrival in the shard
until two cycles after its bank write, and the carried victim. Its depth is the
parameter ``WINDOW_DEPTH``, from 8 to 24. One entry is kept for the victim, so
the top gives each shard ``WINDOW_DEPTH`` - 1 insert credits.

The **scanner** clears every bank row and both bloom regfiles after reset (256
cycles), and invalidates dead entries of retired positions in cycles when a
bank is idle. It keeps one pending invalidate per bank, cancelled if the engine
writes that row first, because the banks have no write mask and the scanner's
read and write are cycles apart.

Partition interface
-------------------

Every shard input goes to a register at its pin, and every output comes from a
register at its pin. The buses are broadcast to all shards. Each shard has its
own valid on the lookup and insert buses.

========================= ===== ==============================================
Port                      Dir   Meaning
========================= ===== ==============================================
``core_clk``              in
``core_rst_n``            in    Synchronous, active low.
``lk_valid``              in    Lookup for this shard.
``lk_addr[41:0]``         in    Lookup address.
``ins_valid``             in    Insert for this shard.
``ins_addr[41:0]``        in    Insert address.
``ins_slot[10:0]``        in    Insert slot.
``ins_kick_limit[3:0]``   in    ``CTRL`` kick limit, static.
``ins_parity_flip``       in    ``CTRL`` parity injection, static.
``ret_valid``             in    Ring command valid, one cycle.
``ret_open``              in    1 opens ``ret_pos``, 0 retires it.
``ret_pos[2:0]``          in    Position.
``res_valid``             out   Result of a lookup, registered at the pin
                                five edges after ``lk_valid`` is.
``res_hit``               out
``res_slot[10:0]``        out
``st_init_done``          out   Banks and bloom cleared after reset.
``st_credit``             out   One insert has left the window, one cycle.
``st_evict_req``          out   Early retirement wanted, one cycle. Not raised
                                again until a retire command has arrived.
``st_drop``               out   An entry was dropped, one cycle.
``st_parity_err``         out   A lookup read a bank entry with bad parity.
``st_starved``            out   A bank request has waited 32 cycles, one cycle.
``st_clear_busy[7:0]``    out   Positions whose bloom column is not yet clear.
``st_scan_behind``        out   12 or more retirements not yet scanned.
``scan_en``               in
``scan_in[1:0]``          in
``scan_out[1:0]``         out
========================= ===== ==============================================

Commands and inserts use launch registers of the same depth, so a shard sees
them in the order the top issued them. The top opens a position only when no
shard shows it in ``st_clear_busy`` and no shard shows ``st_scan_behind``.

Lookup pipeline
---------------

Lookups have priority on the banks and never stall after initialization, so
latency is fixed.

===== ===== ================================================================
Cycle Level Work
===== ===== ================================================================
1     top   request registered at the pin
2     top   shard hash, broadcast launch register
3     shard input register at the shard pin
4     shard bloom and way hashes, bloom read address
5     shard bloom words AND, indexed mask, bank read decision
6     shard bank read on all four ways; window and stash match, fixed at one
            cycle
7     shard address compare, parity and segment filter on four ways
8     shard merge, youngest window entry first, then stash, then banks; result
            register at the pin
9     top   response merge
10    top   response registered at the pin
===== ===== ================================================================

If the bloom mask and the indexed mask have no bit in common, the banks are not
read and only the window and stash can hit.

Ordering
--------

An insert never waits at the top. The insert path to a shard is no longer than
the lookup path. In the shard an insert enters the window on arrival, sets its
bloom bits no later than its own bank read, and leaves the window no earlier
than two cycles after its bloom write, so a lookup that missed the bits still
finds it in the window. No logic relies on what a regfile or bank returns when a
row is read and written in one cycle. The window, stash and banks hold at most
one live entry per address.

Credits
-------

Each shard hands its ``WINDOW_DEPTH`` - 1 insert entries to the top as
``st_credit`` pulses after reset, so the top never needs to know the depth. The
top takes a shard's credit in the cycle a line for that shard completes (its
shard is hashed from the first beat's address while the second beat is
awaited) and returns one on each ``st_credit``. ``req_wr_ready`` is high only
if every shard still has a credit after the line completing now, because of
the beats accepted at the next two edges at most one can end a line. A
shard's credits, occupied entries, inserts on the way and credits on the way
back always add up to ``WINDOW_DEPTH`` - 1, so no window can overflow.

Hash
----

Each address is hashed by one H3 matrix of 54 rows: output bit *i* is the parity
of ``address & row[i]``. Bits [1:0] give the shard, bits [9:2], [17:10],
[25:18] and [33:26] the rows of ways 0 to 3, bits [40:34] and [43:41] the row
and bit of bloom regfile 0, and bits [50:44] and [53:51] those of regfile 1.
Row *i* is the low 42 bits of the (*i* + 1)-th output of splitmix64 seeded with
0x4C4C49. The rows stand in the reference model and, written by it, in the RTL.

Resets
------

Both resets are synchronous and active low. Each must last at least 40 ns:
two ``reg_clk`` periods, because a request that the front end held before both
resets can take a ``reg_clk`` period to fall and two ``core_clk`` cycles to
pass the synchronizer, and the core must not leave reset while it still sees
that request. 40 ns is 40 ``core_clk`` cycles at 1 GHz (36 at 900 MHz), which
also covers every core pipeline (10 stages) and the two-flop handshake
synchronizers.

A core reset clears the core pipelines, the window, stash, credits, counters
and the ring. Bank and bloom contents are then cleared by the scanner in 256
cycles, during which both request ports are not ready. The read data register
of the register block has no reset, so an access acknowledged across a core
reset returns data from before it. A register reset alone clears only the
front end.

Shard details
-------------

These rules follow from the plan and were settled while the shard was built.

- After reset position 0 is indexed and open, in the shard and at the top.
- An insert that updates a window, victim or stash entry in place takes no
  window entry, so its credit returns at once. Up to three credits can free in
  one cycle, so ``st_credit`` is queued and may lag by a few cycles.
- An arriving insert that updates the engine's current job in the cycle of its
  bank write or stash move holds that action for one cycle and takes the new
  slot. An insert already written but still in its two-cycle tail is written
  again.
- Victim and stash entries updated in place are held for two cycles after
  their bank write, so they too leave no earlier than two cycles after their
  bloom write.
- The window, victim and stash hold at most one live entry per address, so the
  lookup selects among them with an OR. This is how the youngest window entry
  wins.
- An insert's eviction gives the victim a kick count of 1. A victim with count
  *k* takes a dead way first and evicts again only while *k* is below the
  limit. It never evicts back into the way it came from.
- A stash entry never evicts. It is written only to a matching or dead way, and
  is retried once after each retirement, since only a retirement turns a live
  way dead.
- No engine decision is taken in a cycle with a retire command, and way flags
  captured earlier are cleared for the retired position.
- Bank priority is: lookup, a starved engine request, a starved scanner
  request, the engine, the scanner. ``st_starved`` pulses every 32 cycles that
  a request waits, and the starved request keeps priority until it is served.
- The scanner runs passes only while a retirement is not yet covered. Each bank
  moves through its rows on its own idle cycles, and a pass ends when all four
  are done. Entries with bad parity are cleared too.
- The reset clear of the bloom regfiles is an ordinary pass over all columns, so
  ``st_clear_busy`` reads 0xFF during initialization.
- ``st_parity_err`` pulses once per lookup that read a valid way with bad
  parity, matching or not, and parity injection applies to every bank write.
- An arriving insert that matches a live window, victim or stash entry
  updates that entry in place, so a newer append never leaves an older copy
  in the stash.
- A retirement frees the stash entries of its position at once, and a carried
  victim that is no longer live is dropped, so no entry waits for its
  generation to wrap.
- A retire command always ends a held victim's wait, and no early retirement
  is asked in a cycle that carries a retire command.
- The register port front end holds ``cfg_rdata`` in a ``reg_clk`` register
  loaded when it raises ``cfg_ack``, and the register block takes a new request
  only after it has seen the request low, so an access is never performed
  twice under one acknowledge.

Sizes
-----

``WINDOW_DEPTH`` is set from the first synthesis to come nearest 24,000 cells
per shard within 8 to 24. The shard's trial synthesis (SS libraries, all three
Vt flavours) gave these counts, so the depth is 24:

============== ====== ========= ===========
WINDOW_DEPTH   Cells  Registers Area (um2)
============== ====== ========= ===========
8              9,876  1,608     4,483
16             12,980 2,112     4,851
24             16,341 2,616     5,232
============== ====== ========= ===========

Areas include the six macros (3,371 um2). Each window entry costs about 420
cells, so even the deepest window leaves the shard a third below the estimate.
The estimate assumed more logic per entry than the design needs, and we add
none to reach it.

RTL freeze
----------

The RTL was frozen at commit febcac6, once the testbench, the protocol models
and both levels' layouts had run on it. A later change to the RTL needs a
reason from a report, a review or a failing test.

Release 1.2 made one such change, the ``DRAIN_STALLS`` counter, as a patch on
a copy of the sources and an ECO on release 1.1's routed top, so that release
1.1's database still rebuilt. For release 2.0, a full build from the RTL, the
freeze was lifted for that change alone: the patch went into ``rtl/``, ``tb/``
and ``tests/``, and nothing else in the RTL changed. The RTL is frozen again
at the release 2.0 commit, and the next change is planned as a metal-only ECO
on the spare cells (see the floorplan document, section Spare cells).

For release 2.1 the freeze was lifted for one change alone, bit 4 of
``ERRORS``. It was made as a patch: at release 2.1's commit ``eco/rtl.patch``
and ``eco/tb.patch`` are applied to a copy of the sources by ``make
eco-src``, so there ``rtl/`` stays release 2.0's source and release 2.0 builds
too.

Release 3.0, the 1 GHz grade, is the next base built from the RTL. The patches
of release 2.1 went into the sources, ``eco/rtl.patch`` into ``rtl/`` and
``eco/tb.patch`` into ``tb/``, and nothing else: the bench is release 2.1's
with its patch applied, and it is held unchanged while the grade is closed.
The planted fault of bit 4 patches ``rtl/`` and is a fault of the top. No RTL
change was made for timing. The RTL is frozen again at the release 3.0 commit;
release 2.1 builds from its own commit, 944bdad.

Release 3.1 is the 1 GHz grade within release 2.1's power, built from the RTL
as a new base, and release 3.0 builds from its own commit, da02c97. The freeze
was lifted for one change, whose reason is the power breakdown of release 3.0
(run r31): the shard's SRAMs took 40.4 of its 44.7 mW, mostly on clock edges
that accessed nothing. Each shard SRAM clock pin now has a clock gate of its
own (``lli_clock_gate``), enabled by the macro's own enable and forced on by
``scan_en``: ``clk`` of each bank by its ``enable``, ``rclk`` and ``wclk`` of
each bloom regfile by its read and write enables. A macro sees the same clock
edges as before in every cycle that accesses it and none in the others, so
every port keeps its cycle behaviour and the held bench passes unchanged
(Line log index: design review, DR-19 to DR-21). The RTL is frozen again at
the release 3.1 commit.

Release 3.2 is built from the RTL as a new base, and release 3.1 builds from
its own commit, 0b50683. The freeze was lifted for one change: each of the
page buffer's eight SRAM clock pins has a clock gate of its own, enabled by
the macro's own enable (``ce_in``, the pair's fill or drain hit) and forced on
by ``scan_en``, as in the shard. The page buffer's clocks had run in every
cycle, about 13 mW at the workload's 40% enable duty (run r31). Every port
keeps its cycle behaviour and the held bench passes unchanged (Line log index:
design review, DR-22 to DR-24). The RTL is frozen again at the release 3.2
commit.
