r04: rates across the window depth range
========================================

``scripts/rate_sweep.sh`` builds the testbench with the shard's default depth
changed and runs the workload (uniform appends at one line every two cycles, a
lookup every cycle, ``drain_ready`` high).

=========================== ============ ============ ============
RTL                         Depth        Lookup rate  Append rate
=========================== ============ ============ ============
commit 7c1fb14              8            1.0000       0.4977
commit 7c1fb14              24           1.0000       0.5000
commit febcac6              8            1.0000       0.4998
commit febcac6              24           1.0000       0.5000
=========================== ============ ============ ============

At depth 8 ``req_wr_ready`` was held low for 28 cycles of the 6,000-cycle
window, every time by the credit term. A credit takes at least 14 edges from a
line's acceptance to its reuse, and the engine needs at least four cycles per
insert, so a burst of lines to one shard (10 of 13 in one case) empties its
seven credits. The top used to deduct a line one cycle after its launch and so
asked for two credits per shard. It now deducts the line in the cycle it
completes and asks for one, which cut the low cycles over twelve seeds from
368 to 89 and left depth 8 one line short. Two further steps were tried and
not kept: counting ``st_credit`` directly in the ready equation (a wire of
about 380 ps across the die into ready) and chaining engine jobs without a
select cycle (in front of the shard's worst path, 19.7 ps of slack). Depth 8
stays a listed miss.
