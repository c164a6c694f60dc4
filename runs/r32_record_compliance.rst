r32: first record run of release 3.1, stopped on the top's trunk layers
=======================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
``22658d1`` into an empty build folder, eight threads per layout stage and
``-j 4`` per sign-off run, 3,259 s. Its layouts are those of the last
development build of the same commit, file for file.

.. code-block:: text

   SIGNOFF PASS lli_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS lli_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   compliance: FAIL 1 trunk wires off M6 M7, such as _03108_ 0.50 um on M4
   own-checks: FAIL (final)

Both levels signed off with their power goals met: the shard drew 31.94 mW
(goal 42.0, release 3.0 44.67) and the block 200.85 mW (goal 238.1, release
3.0 252.03). Every other own check passed: flat timing (setup +16.4 ps at SS,
hold +10.3 ps at FF), the skew shares, the shard port budgets (628.4 of 730 ps
before an input, 631.4 of 780 ps after an output), coupling, targets, trunk
slew and width, scan, reset and the spare groups.

The compliance check failed at the top on 0.50 um of M4 on net ``_03108_``,
from the drain's output clock gate (``u_drain.u_output_gate``) to the first
buffer of its tree, ``clkbuf_0__03108_``. The two cells stand in neighbouring
rows, their pins 0.54 um apart, and the router joined the two pin accesses on
M4 although the net is held to M6 and M7. The wire ends 7 nm beyond the
0.5 um from either cell within which the rule takes off-layer trunk wire as
pin access. Release 3.0's top had the same gate and buffer elsewhere; the top's
layout moved with the budget view.

Fix (flow, ECO stage): where a trunk net's route has wire below the trunk's
layers that is not pin access, and the net has one load, the load moves 2 um
further from its driver and is placed and routed again with the ECO's touched
cells, so that the route climbs to the trunk's layers. It acts on no other net,
so the shard's layout stays as it was. The record run of that commit is r33.
