r35: development of release 3.2
===============================

Development builds of release 3.2 from release 3.1's databases (run r33),
with eight threads per layout stage, the project's own checks and the
sign-off's IR check between them. Each paragraph gives the cause, the fix and
what it gained. The record run of the result is r36.

Page buffer clocks
------------------

Each page-buffer SRAM clock pin now sits behind a clock gate enabled by the
macro's own enable, as in the shard (commit e98240a). The clock tree stage
puts each gate in the place of the pin's buffer on the row driver. Judged at
the clock tree stage with ``make power-estimate`` on run r33's workload
activity, before any route:

.. code-block:: text

   release 3.1 (run r33 databases)   lli_top at cts: total 199.38 mW
   page buffer gated                 lli_top at cts: total 186.20 mW
   release 3.2 development build     lli_top at cts: total 185.94 mW, page buffer SRAMs 49.60 mW

The page buffer's SRAMs went from 62.9 mW to 49.6 mW at this stage. The
design review of the change is DR-22 to DR-24. The unit bench of the SRAM
wrappers (``make check-units``) counts each macro's clock edges against its
enables and fails on every gate's enable tied to 1 or to 0 (``make
check-units-mutants``), including the page RAM's.

Shard views against flat timing
-------------------------------

The abstract stage took the shard's mean clock arrival at the port model's
slew after setting the port's driving cell, whose own delay (28.4 ps at SS)
then landed in every register's arrival while the port's arrival stayed at
the edge. The Liberty views themselves agreed with the flat analysis within
3 ps. The mean is now measured at ideal slews from 0 to 160 ps before the
driving cell is set and read at its slew. On run r33's shard, the new check
``make check-view-correlation`` gave:

============================ ============ ============ ============ ============
Figure (flat less view, ps)  SS, r33      SS, fixed    FF, r33      FF, fixed
============================ ============ ============ ============ ============
Mean clock arrival           -28.4        -0.0         -11.8        +2.0
Clock tree paths             +0.2, -0.1   +0.2, -0.1   +0.4, +0.2   +0.4, +0.2
Input setup and hold         within 0.2   within 0.2   within 0.4   within 0.4
Clock to output              up to +2.7   up to +2.7   up to +5.0   up to +5.0
============================ ============ ============ ============ ============

The check failed on run r33's views (the mean at SS and FF), on a missing
view folder and on an unreadable mean file.

Trunk layers
------------

The compliance check, run on run r33's routed top before its ECO stage, whose
route stage had the same inputs as run r32's, fails as run r32 did:

.. code-block:: text

   compliance: FAIL 1 trunk wires off M6 M7, such as _03108_ 0.50 um on M4
   compliance: FAIL (lli_top)

The ECO stage's own test had reported ``clknet_0__03108_`` as bridged because
it ran after moving that net's driver, with the moved cell's outline. The rule
is now one file, ``flow/trunk_rule.tcl``, read by the layout stages and by the
compliance check. The clock tree stage places the tree's buffer on a trunk
net with one load at least 2 um from the other cell (23 in the shard and 15 at
the top in the last build, mostly gated clocks and their first buffers). The route stage lists
any trunk wire off its layers and the ECO stage stops on one. In the
development builds neither stage found any, and the compliance check passed
at both levels.

Row ends at the straps
----------------------

The shard's rows that meet a macro's halo now end 0.2 um past the nearest
strap pair inside them, and the grid stage stops on a row end without a VDD
and a VSS strap beside it. With the strap offset changed to 1.5 um in a copy
of the settings, the grid stage failed on 2,420 rails of the rows that the
floorplan had ended for the 1.08 um offset. The rows lost 5.2% of their area
(6,906.2 to 6,546.0 um2). The sign-off's IR check of a development build:

======================================= =============== ===============
Shard static drop (VDD, VSS)            run r33         development
======================================= =============== ===============
Worst point                             0.47%, 0.44%    0.16%, 0.16%
Worst cell near a row end at a macro    0.474%, 0.437%  0.071%, 0.085%
======================================= =============== ===============

In the development build the worst points are the regfiles' own pins.

Switching bound
---------------

``make check-coupling`` gained setup at SS with the coupling to the chip's M7
wires counted twice. On run r33's layout it failed at the top (-17.3 ps), in
the shard (-2.9 ps) and in the flat check (-11.4 ps). The ECO round of both
levels now repairs setup under that bound (the shard's tracks are in its
settings), with the repair margins kept. In development the ECO round's
estimate and the routed result differed, so cells are sized once more on the
routed repair where the result falls short (top -17.3 to +9.0 ps under the
bound in one build).

What else went wrong on the way
-------------------------------

- A shard tree buffer that took three SRAM clock gates stayed a BUFx4 (slew
  102 ps), and the outputs it clocked missed their budget by 17.5 ps. Tree
  parents of SRAM gates are now sized to BUFx12f (``sram_parent_buffer``).
- The ECO round's design repair rebuffered routed nets into the shards that
  broke no limit, and its setup repair then saw the new nets unrouted: the top
  ended at -132.4 and -81.2 ps in two builds (a BUFx12f on a long net to
  ``u_shard1`` replaced by a BUFx2 and a chain of five buffers). The design
  repair now runs only where a slew, capacitance or fanout limit is broken,
  and its changes are routed before the setup repair.
- The shard's clock tree is asked for 20 ps of skew instead of 30, which left
  20.7 ps inside each shard at FF in the flat check (33.5 ps in run r33).
- The global route stage's congestion report held the first route's
  overflow after a later route with none (two edges at each level in one
  build). The markers and the report are cleared before each later route, so
  the report is the last route's.
- A trial session that extracted the top without writing and reading the
  SPEF timed its nets without their wires (+265.8 ps on a path at -130.1 ps
  by the SPEF). Only figures from the written SPEF are used.

Development figures (own checks, last development build)
---------------------------------------------------------

=============================== ============ ============ ============
Setup at SS (ps)                as built     grounded     switching
=============================== ============ ============ ============
Shard                           +8.4         +4.9         +2.8
Top                             +72.0        +72.0        +15.4
Flat                            +19.7        +15.3        +4.7
=============================== ============ ============ ============

Not checked here: the full sign-off, which run r36 makes.
