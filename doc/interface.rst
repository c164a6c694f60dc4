Line log index: interface
=========================

This is what the host fabric, the flash back end and the register master see
of ``lli_top``. Everything here can be checked at the ports. Cycle numbers count
rising edges of ``core_clk``. A transfer on a valid/ready pair happens at an
edge where both are high, and we say it is *accepted at* that edge. The block
takes only what is offered at that edge, so on both request ports the host may
lower valid, or change what it offers, before the transfer is accepted.

Clocks and resets
-----------------

============== ===== ==========================================================
Port           Dir   Meaning
============== ===== ==========================================================
``core_clk``   in    1 GHz (1.000 ns) from release 3.0; 900 MHz (1.111 ns) in
                     releases 1.0 to 2.1. Clocks every port except ``cfg_*``.
``core_rst_n`` in    Active low, synchronous to ``core_clk``.
``reg_clk``    in    50 MHz, asynchronous to ``core_clk``. Clocks ``cfg_*``.
``reg_rst_n``  in    Active low, synchronous to ``reg_clk``.
============== ===== ==========================================================

Each reset must be held for at least 40 ns, which is two ``reg_clk`` periods
and 40 ``core_clk`` periods at 1 GHz. The derivation is in the specification.

The ready outputs are registers, so they fall at the first edge that samples
``core_rst_n`` low. A beat or lookup taken at that same edge is lost to the
reset and gets no slot, no response and no count. The response outputs,
``drain_valid``, ``drain_last`` and ``drain_seg`` fall at that same edge, and a
drain beat taken at it is the last one offered. ``drain_data`` is not cleared:
it has meaning only while ``drain_valid`` is 1. From the next edge on, no port
of the core domain accepts a transfer until initialization has finished.

Append port
-----------

====================== ===== =================================================
Port                   Dir   Meaning
====================== ===== =================================================
``req_wr_valid``       in    Beat valid.
``req_wr_ready``       out   Beat can be accepted.
``req_wr_addr[41:0]``  in    Line address (byte address bits [47:6] of the
                             host). Taken from the first beat only.
``req_wr_data[255:0]`` in    Half a 64-byte line.
``req_wr_last``        in    0 on the first beat of a line, 1 on the second.
====================== ===== =================================================

A line is two beats. The block takes the line address from the first beat and
gives the line the next log slot when the second beat is accepted. Slots are
``{position[2:0], line[7:0]}``: ``position`` is the ring position of the open
segment and ``line`` counts from 0 to 255 inside it. After the 256th line of a
segment the segment is sealed and the next one opens at the next ring position,
so slots run 0, 1, ..., 2047, 0, ...

Framing follows ``req_wr_last`` alone:

- A beat with ``req_wr_last`` = 1 where a first beat is expected is accepted,
  dropped and counted in ``MISFRAMED``. This happens, for example, when a core
  reset falls between the two beats of a line and the host keeps beat 1 valid.
- A beat with ``req_wr_last`` = 0 where a second beat is expected is taken as the
  first beat of a new line. The pending first beat is dropped and counted in
  ``MISFRAMED``.

A dropped beat gets no slot and is not indexed. ``req_wr_ready`` is low while
``core_rst_n`` is low, until initialization has finished (at most 300 cycles
after the reset ends), while the page-buffer row for the next beat has not yet
been drained, and while any shard might lack room for the line (see
Rates). It can fall between the two beats of a line.

Lookup port and response
------------------------

====================== ===== =================================================
Port                   Dir   Meaning
====================== ===== =================================================
``req_rd_valid``       in    Lookup valid.
``req_rd_ready``       out   Lookup can be accepted.
``req_rd_addr[41:0]``  in    Line address.
``req_rd_tag[7:0]``    in    Returned unchanged with the response.
``rsp_valid``          out   Response valid, one cycle.
``rsp_hit``            out   1 if the line is indexed, else 0.
``rsp_slot[10:0]``     out   Log slot of the newest indexed copy; 0 on a miss.
``rsp_tag[7:0]``       out   Tag of the lookup.
====================== ===== =================================================

A lookup accepted at edge *k* is answered with ``rsp_valid`` high between edges
*k*\ +9 and *k*\ +10, so the host samples it at edge *k*\ +10: the latency is
10 cycles, always, in the order the lookups were accepted. There is no ready on
the response. ``rsp_hit``, ``rsp_slot`` and ``rsp_tag`` are 0 while
``rsp_valid`` is 0.

``req_rd_ready`` is low during a core reset and initialization. Afterwards it is
high except for one cycle for each bank request (insert, victim, stash retry or
scan) of a shard that has waited 32 cycles for an idle bank cycle. A shard's
engine and each bank's scanner wait on their own, so several such cycles can
be adjacent. Each such cycle is counted in ``RD_STALLS``. With uniformly hashed
addresses this does not happen.

What a lookup returns
---------------------

A line is *indexed* from its slot assignment until its segment's ring position
retires. A lookup of address A returns the slot of the newest indexed append of
A, or a miss if A has no indexed append. Appends and lookups that meet on one
address resolve as follows, where the second beat of append P of A is accepted
at edge *a* and lookup L of A at edge *k*:

============================= ==================================================
Case                          Outcome
============================= ==================================================
*k* > *a*                     L returns P's slot or the slot of a later append
                              of A. It never returns an older slot and never
                              misses, unless P's position has retired.
*k* <= *a*                    L returns what it would have without P, or P's
                              slot if *a* comes before L's response. The
                              order is free.
Two appends of A              The later one wins for every lookup accepted after
                              it. Only one live copy of A is held.
Lookup of a retiring position A lookup accepted after the retirement starts
                              (see Segments) misses. One accepted up to 16
                              cycles before may hit or miss.
============================= ==================================================

A line can also stop being indexed before its segment retires, in three cases
that are all counted: an early retirement (``EARLY_RETIRE``), an entry dropped
because it could not be placed (``DROPPED``), and an entry stored with bad
parity (``PARITY_ERR``, normally only under error injection). A lookup never
returns a slot that was not assigned to an append of its own address.

Segments, retirement and the drain
----------------------------------

The ring has eight positions. After reset segment 0 opens at position 0. When
segment *n* opens at position *n* mod 8, position (*n* + 1) mod 8, which holds
segment *n* - 7, retires. A segment opens in the cycle its predecessor's 256th
line is accepted, or later if a shard is still clearing the new position's
bloom column or has fallen 12 retirements behind in its scan (neither happens
at the rated load). So at most seven positions are indexed.

Early retirement: when a shard cannot place an entry because its stash is
full, it looks at the entries that block it (those in the entry's four
candidate rows and in the stash). If one of them belongs to the oldest indexed
position that is not the open one, that position retires at once and
``EARLY_RETIRE`` counts it. Its lines then miss, and its segment still drains
in full.
Otherwise the entry that cannot be placed is dropped, and ``DROPPED`` and
``DROP_SHARD`` record it. This is the case where addresses chosen to collide
fill their rows within the open segment.

====================== ===== =================================================
Port                   Dir   Meaning
====================== ===== =================================================
``drain_valid``        out   Drain beat valid.
``drain_ready``        in    The back end takes the beat.
``drain_data[255:0]``  out   Half a line.
``drain_last``         out   1 on the last beat of a segment (beat 511).
``drain_seg[2:0]``     out   Ring position of the segment being drained.
====================== ===== =================================================

A sealed segment drains as 512 beats, line 0 beat 0, line 0 beat 1, line 1 beat
0 and so on, each beat equal to the one appended. Segments drain in the order
they were sealed. A beat stays on the port until ``drain_ready`` takes it.
``drain_valid`` does not wait for ``drain_ready``, and the output registers load
in any cycle in which ``drain_ready`` is high or ``drain_valid`` is low. An open
segment does not drain.

Register port
-------------

==================== ===== ===================================================
Port                 Dir   Meaning
==================== ===== ===================================================
``cfg_req``          in    Request, four-phase.
``cfg_ack``          out   Acknowledge.
``cfg_write``        in    1 for a write.
``cfg_addr[7:0]``    in    Register index.
``cfg_wdata[31:0]``  in    Write data.
``cfg_rdata[31:0]``  out   Read data, valid while ``cfg_ack`` is high.
==================== ===== ===================================================

The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` stable, and keeps them so until ``cfg_ack`` rises. The block
raises ``cfg_ack`` once the access is done. The master then lowers ``cfg_req``,
and the block lowers ``cfg_ack``. The next request may rise once ``cfg_ack`` is
low. An access takes about 6 ``reg_clk`` cycles.

An access that a core reset straddles is either completed with data from before
the reset or performed after the reset ends. It is never acknowledged with data
from logic in reset. A write acknowledged before the reset took effect may be
lost to the reset. A register reset alone lowers ``cfg_ack`` and abandons the
access in flight; a write that had reached the core still takes effect. While
``reg_rst_n`` is low no request is accepted. While ``core_rst_n`` is low a
request waits.

Registers
~~~~~~~~~

Counters are 32 bits, count up from 0 after a core reset and wrap. Writes to
read-only registers and to unlisted indexes are ignored, and unlisted indexes
read 0.

===== ================ ==== ==================================================
Index Name             Type Contents
===== ================ ==== ==================================================
0x00  ``ID``           RO   ``0x4C4C4931``.
0x01  ``CTRL``         RW   [3:0] kick limit, reset 4 (0 acts as 1). [4]
                            parity injection: new entries are stored with
                            inverted parity. Other bits read 0.
0x02  ``STATUS``       RO   [0] initialized. [3:1] open position. [11:4]
                            indexed positions, one bit each. [12] drain busy:
                            a sealed segment is still draining. Reads 0
                            until initialization has finished.
0x03  ``SEGMENTS``     RO   Segments opened after segment 0.
0x04  ``LINES``        RO   Lines given a slot.
0x05  ``LOOKUPS``      RO   Lookups accepted.
0x06  ``HITS``         RO   Responses with ``rsp_hit`` = 1.
0x07  ``MISFRAMED``    RO   Beats dropped by framing.
0x08  ``EARLY_RETIRE`` RO   Early retirements.
0x09  ``DROPPED``      RO   Entries dropped because they could not be placed.
                            A victim dropped because a newer insert of its
                            address waits, or because its position has
                            retired, is not counted.
0x0A  ``DROP_SHARD``   RO   [1:0] shard of the last dropped entry, 0 after a
                            core reset.
0x0B  ``PARITY_ERR``   RO   Lookups that read a valid bank entry with bad
                            parity, whatever the entry's address.
0x0C  ``RD_STALLS``    RO   Cycles that ``req_rd_ready`` was held low to free
                            a bank cycle.
0x0D  ``SCRATCH``      RW   32 bits, reset 0.
0x0E  ``ERRORS``       W1C  Sticky, a 1 written clears: [0] misframed beat,
                            [1] dropped entry, [2] parity error, [3] early
                            retirement, [4] drain stalled, set in every
                            cycle that ``DRAIN_STALLS`` counts. Bit 4 is
                            present from release 2.1 on and reads 0 before.
                            An error in the cycle of its clearing write stays
                            logged. A core reset clears every bit.
0x0F  ``DRAIN_STALLS`` RO   ``core_clk`` cycles with ``drain_valid`` 1 and
                            ``drain_ready`` 0. Present from release 1.2 on; in
                            release 1.1 the index is unlisted and reads 0.
===== ================ ==== ==================================================

The counters count events two ``core_clk`` cycles after they happen at the
ports, and a read returns the count of the ``core_clk`` cycle in which the
register block performs the access, after ``cfg_req`` has passed its
synchronizer. So a read is exact once the counted condition has been quiet
for a few cycles before ``cfg_req`` rises, and otherwise it may miss the last
cycles of it. The testbench reads a count exactly after 16 quiet cycles. ``DRAIN_STALLS`` goes the same way as the others: the drain
registers the stall beside its pins, and the register block counts it a cycle
later. With it, a slow append rate on a running system can be told apart from
a flash back end that holds ``drain_ready`` low.

Scan
----

================== ===== =====================================================
Port               Dir   Meaning
================== ===== =====================================================
``scan_en``        in    1 in scan shift. 0 in functional mode.
``scan_in[8:0]``   in    Chain inputs.
``scan_out[8:0]``  out   Chain outputs.
================== ===== =====================================================

Nine chains. Chains 0 to 7 pass first through one chain of a shard and then
through top flops of ``core_clk``. Chain 8 holds the top's ``reg_clk`` flops,
so every chain has one clock. SDFH scan flops give only QN, so a chain may
invert. In functional mode ``scan_en`` must be 0 and ``scan_out`` carries no
meaning.

Rates
-----

With uniformly hashed addresses and ``drain_ready`` high, the block accepts a
lookup in every cycle and a line every two cycles, at the same time. Appends
wait only for the drain, for a full insert window in a shard, or for a late
retirement. ``req_wr_ready`` is high only when every shard can take every line
already accepted and one more.

Pin order
---------

Every port is a pin on the west edge of the block. From north to south the
pins come in this order of groups: the register port (with ``reg_clk`` and
``reg_rst_n``), the lookup port, the spine group (``core_clk``, ``core_rst_n``
and the scan ports), the response, the append port and the drain port. Within
a group the ports follow the order of their rows in the tables above, so the
register group runs ``reg_clk``, ``reg_rst_n``, ``cfg_req``, ``cfg_ack`` and
so on from north to south. The data and ``req_wr_last`` of the append port lie
further south than its first three rows, but in the same order. Every bus runs
by bit index with bit 0 at its south end and its highest bit at its north end.
The whole list, one pin a line, is ``flow/lli_top/west_pins.txt``, which
``flow/lli_top/west_pins.py`` writes from these tables.
