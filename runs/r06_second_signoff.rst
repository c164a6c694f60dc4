r06: padding, trunk layers, a balanced H and clean DRC
======================================================

Both levels were rebuilt from RTL and run through the whole sign-off again
(flow of commit 4769152, RTL of commit febcac6). The physical misses of r03
are gone; the verdicts are still FAIL.

.. code-block:: text

   lli_shard  SIGNOFF FAIL
     fail   mutants: all: 73.333 % (at least 85), 22 of 30 caught
     error  record: runs/signoff.csv has no row for lli_shard
   lli_top    SIGNOFF FAIL
     error  mutants / fail gatesim: run test=stash ... 5 of 6 lines hit
     fail   ir: drop/VDD: 1.935 % (at most 1.9), 13.5 mV at u_shard3;
            drop/VSS: 3.4944 % (at most 1.9), 24.5 mV at u_shard1
     fail   levels: lli_shard: build/signoff/lli_shard/report.json says FAIL

============================== ============ ============
Figure                         r03          r06
============================== ============ ============
Shard setup / hold (ps)        +32.5/+12.5  +45.7/+13.6
Top setup / hold (ps)          +130.4/+13.3 +95.2/+13.6
Shard skew, own registers      44.5 ps      27.1 ps
Flat skew, SS / FF             ~106 / 81 ps 46.8 / 36.9 ps
Padded / listed, shard         3,962/10,507 10,442/10,442
Padded / listed, top           1,875/3,296  3,297/3,297
Trunk wire below its layers    ~40 um shard 0
V1.S.3 markers, shard / top    88 / 95      0 / 0
Shard IR drop                  not run      0.54% (0.6)
Top IR drop, VSS               1.84%        3.49% (1.9)
Top power                      69 mW        238 mW
============================== ============ ============

Padding is now set before every legalization, the clock nets that reach no
register are held to the trunk layers in every routing stage, the top clock
has one driver for each shard with the four ways matched at about 189 um, and
the rail vias get a wider M2 end cap from a run-time copy of the technology
LEF, which cleared V1.S.3.

The top's IR drop rose because each shard now counts with the 42 mW of its own
power run; in r03 the shard's bench did not build and its power was missing.
The VSS bump grid also stopped short of the east shards (x = 229 um, y = 368
um). Extending it to 70 bumps a rail (commit after 4769152) left VSS at 3.30%
and VDD at 1.935% (``--only power,ir``), so the drop is in the grid between
the bumps and the shard pins, not in the bump coverage alone. The stash run's
failure came from a testbench change in progress, not from the layout. The
shard's mutant draw differs from the top's; its survivors are in generation
counters, stash retry paths and the scanner, which no run of the time reached.
