r21: spare cells in both levels
===============================

Both levels were built from RTL to the final database with the spare groups
of commit ``3f72727`` (``make shard-abstract top-final``, eight threads),
after the same build at commit ``7ff0e22`` without them, in the same build
folder. The groups, their content and the reach are described in Line log
index: floorplan, Spare cells. ``make check-spares`` (commit ``d180b3e``)
passed on both routed levels:

.. code-block:: text

   spares: PASS (lli_shard: 26 groups, 390 cells, 47.38 um2, largest distance 18.00 um of 22.0)
   spares: PASS (lli_top: 25 groups, 375 cells, 44.10 um2, largest distance 56.96 um of 61.0)

Every group is complete in both routed DEFs, so repair left every spare gate
and tie as it was made. All 52 spare flops of the shard and 50 of the top
hang on ``clknet_leaf`` nets of the tree, and each has SI and QN in a chain.
The stage logs hold no error. Repair warns (RSZ-9918) that the 104 tie
outputs of the shard are left as they are, which is the dont_touch at work.

Stage results
-------------

Setup and hold are the stage reports' worst slack at SS (hold over SS and FF),
in ps. Area is standard cells and macros, in um2.

=========== ========= ========= ========= ========= ========= ========= =========
Level       Stage     Setup     Setup     Hold      Hold      Area      Area
                      without   with      without   with      without   with
=========== ========= ========= ========= ========= ========= ========= =========
lli_shard   placed    +61.8     +52.8     +20.4     +20.4     5,924     5,969
lli_shard   cts       +55.9     +33.6     +10.0     +10.0     6,001     6,041
lli_shard   final     +40.8     +24.9     +12.3     +12.3     6,056     6,118
lli_top     placed    -120.1    -130.1    +14.9     +18.3     61,300    61,230
lli_top     cts       +69.4     +92.7     +10.6     +10.0     61,458    61,324
lli_top     final     +6.7      +69.7     +13.2     +13.9     62,015    61,822
=========== ========= ========= ========= ========= ========= ========= =========

The top was synthesized again against the shard's new views, so its netlist
differs a little as well. The shard's global route left two gcell edges one
track over (none before), and the detailed route of both levels ended with no
violation. Scan chains:

=========== ===================== ===========================
Level       Without spares        With spares
=========== ===================== ===========================
lli_shard   1,309 and 1,310       1,335 and 1,336
lli_top     234 or 235 (0 to 7)   240 or 241 (0 to 7)
            84 (8, reg_clk)       84 (8, reg_clk)
=========== ===================== ===========================

The shard's final setup lost 15.9 ps. To see how much of that is the spares
and how much the flow's own spread, we built the shard at four placement
densities around its 0.62, with and without the spares (local changes to the
density and to ``flow/place.tcl``, not committed). Final worst slack at SS:

=================== ======== ======== ======== ======== ========
Density             0.615    0.62     0.625    0.63     Mean
=================== ======== ======== ======== ======== ========
Without spares      +27.4    +40.8    +1.8     +2.1     +18.0
With spares         +4.0     +24.9    +8.2     +21.5    +14.7
=================== ======== ======== ======== ======== ========

A change of 0.005 in density moves the unchanged shard by up to 39 ps, and
the spares move the mean by 3.3 ps. At 0.62 the worst path of both builds
ends at a pointer register of the bank scanner, whose capture clock comes 40
to 45 ps before the launch. Hold stays within 1 ps. The top gained, by the
same kind of chance.

Sign-off groups
---------------

On the shard with spares, ``signoff run signoff/lli_shard.toml --only
structure,equiv,placement,crossings`` passed (4 of 4, the equivalence with
``scan_en`` at 0), and so did ``--only slack,electrical,clocks``, with setup
at +39.2 ps and hold at +11.7 ps in sign-off's own extraction. Sign-off notes
that neither Liberty nor the SDC limits fanout. On the top, ``--only
structure,placement,equiv`` passed (3 of 3), and so did ``--only
slack,electrical,clocks``, with setup at +126.4 ps and hold at +14.9 ps.
Release 1.2's sign-off, without spares, gave the shard +54.9 ps and +11.7 ps
(run r18), so the shard's setup is 15.7 ps lower here, as in the stage
reports above. The die areas are those of release 1.2 (12,064 and
109,510 um2).

The scan shift of ``make check-scan`` passed on both levels, through the
spare flops:

.. code-block:: text

   scan_shift: chain 0, 1335 flops, inverting: 65 bits out as pushed
   scan_shift: chain 1, 1336 flops: 64 bits out as pushed
   scan_shift: PASS (lli_shard)
   scan_trace: 12694 flops, 12694 on chains
   scan_shift: PASS (lli_top)

The check fails
---------------

With group ``spare_2`` taken out of a copy of the routed shard by
``tests/faults/drop_spare_group.py``:

.. code-block:: text

   $ make check-spares CHECK_LEVELS=lli_shard lli_shard_CHECK_DEF=/tmp/h_spares_fault/final.def
   spares: FAIL (lli_shard): _24853_ lies 24.67 um from the nearest complete group, over the reach of 22.0 um

It also failed on a copy with one spare flop removed ("group spare_3 is
incomplete (missing SDFH x1)"), with one inverter input cut from its tie, on a
DEF cut in half ("NETS section not ended"), on a garbled component line and
on a missing file. The same fault stands as ``spare_group_removed`` in the
shard's sign-off configuration. Its run under ``signoff run --only faults``
was stopped, because sign-off copies the whole build folder (2.3 GB, under
its 3 GB bound) and had copied 940 MB in the first five seconds.

Not checked
-----------

The whole sign-off of either level and the own checks other than
``check-spares``, ``check-scan`` and the shard's ``check-compliance`` (padded
cells 10,619 of 10,619) were not run on these layouts. The ECO's top
(``lli_top_eco``) was not built from the new top, and no metal-only change
was tried on a spare.
