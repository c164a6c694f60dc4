r02: first placement of both levels
===================================

Both levels were placed at full size on the designed floorplans (flow of
commit 4e27d02, RTL of commit c1789e1), with scan flops, clock gates, 5% OCV
and 30 ps uncertainty in, clocks ideal.

=========== ================== ============= =============== =======
Level       Die (um)           Utilization   WNS / TNS (ps)  Hold
=========== ================== ============= =============== =======
lli_shard   109.73 x 109.89    52.0% start   +58.6 / 0       -7.5
lli_top     270.11 x 405.00    59% placed    +18.6 / 0       -19.3
=========== ================== ============= =============== =======

Three placements of the top gave -51.7, -7.2 and +18.6 ps on the same path,
``u_registers.control[1]`` to ``u_shard1/ins_kick_limit[*]``: the "0 acts as 1"
decode of the kick limit sat between the register and a 55 fF wire across the
whole spine (346 ps in one stage). The kick limit and parity injection now
leave the register block from registers of their own (commit 0f3baea), like
the other broadcast buses. The next worst paths were the shard address buses
at +96 ps. Hold was not repaired at this stage.
