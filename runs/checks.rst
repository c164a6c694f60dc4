Project checks beside sign-off
==============================

Sign-off judges each level on its own, so a few things that the line log index
needs are checked by our own scripts in ``scripts/checks``, run from
``mk/checks.mk``. They cover flat timing of the top with all four shards, a
reset from an unknown state, a scan shift through every chain, the
manufacturability rules and the targets that sign-off does not measure. This
record gives their first results, on the placed levels and on the first routed
shard, and shows each of them failing once on a bad copy of its input.

The checks
----------

================== ========================================== ===================================
Target             What it does                               Input
================== ========================================== ===================================
check-timing       links the top netlist with the shard       netlists and SPEF of both levels,
                   netlist in ``u_shard0`` to ``u_shard3``,   top SDC per mode
                   reads each shard's SPEF with ``-path``,
                   one session per mode (func, shift) and
                   corner (SS, FF); setup and hold WNS and
                   TNS, and the spread of ``core_clk``
                   arrival over every register and SRAM
                   clock pin of both levels
check-reset        simulates ``lli_top`` RTL in four states   ``designs/lli_top.json``, the
                   from X with both resets at their 40 ns     SRAM models, the kit's ICG model
                   minimum, then a line, a lookup and a
                   register read; no control output may be
                   unknown from the end of reset on
check-scan         traces every chain from ``scan_in[k]`` to  netlists of the level (the top
                   ``scan_out[k]``, then shifts a pattern     with the shard netlist), kit cell
                   through all chains at 100 MHz with         models, SRAM models
                   ``scan_en`` = 1 and compares what comes
                   out, inversions included
check-compliance   clock trunk wire by layer, padded cells    DEF of the level
                   against listed cells, shapes on reserved
                   M7 tracks (top)
check-targets      SLVT share, shard outline and starting     DEF of the level, and the shard's
                   utilization, top aspect ratio and          scan swap DEF
                   channels between the shards
check-handoff      reads the top's delivered netlist with     ``build/handoff`` from
                   the shard's Liberty, its SPEF and each     ``make handoff``
                   mode's SDC without the DEF, one session
                   per mode and corner, and fails on a
                   loaded driver without parasitics; opens
                   both GDS and LEF files in the layout
                   reader, counts the shard copies and fails
                   if a reserved M7 track is closed in the
                   top's LEF
check-trunk-width  compares the drawn width of every M6 and   routed DEF of the top, the kit's
                   M7 segment of the four clock ways with     technology LEF, cell, SRAM and
                   their rule, and the rule with the kit's    shard LEFs for the pin shapes
                   width table and spacing table
check-trunk-slew   times the routed top with the shard's      top netlist and SPEF, shard
                   timing view at SS, TT and FF, one session  timing view per corner, top
                   a corner, and reports slew, arrival and    functional SDC
                   the way's own delay at each shard clock
                   pin; fails above 60 ps at TT
================== ========================================== ===================================

``make own-checks`` runs all of them on the final files and fails if any
fails. A missing input stops that check with make's "No rule to make target"
and counts as a failure. With ``CHECK_STAGE=placed`` the checks run on the
placed DEFs instead: netlists and parasitics estimated from placement are
written under ``build/checks/placed``, and clocks stay ideal, so skew is
reported as not measured, which fails. Every input path is a make variable
(``lli_shard_CHECK_DEF``, ``lli_top_CHECK_NETLIST``,
``lli_shard_CHECK_SPEF_SS`` and so on), so a check can be pointed at other
files from the command line. The final SPEF is one file per level
(``build/LEVEL/LEVEL.spef``), because ASAP7 has one set of extraction rules,
and it serves both corners.

How the rules are measured
~~~~~~~~~~~~~~~~~~~~~~~~~~

*Clock trunk.* We walk each clock from its port through buffers, inverters and
clock gates. A clock net whose loads are only such cells, or at the top a
shard's clock pin, is trunk. A net with a register or SRAM clock pin among its
loads is the leaf level. So the net into a clock gate is trunk, while the
gate's output to its flops is leaf. Trunk wire is summed by layer from the
routed DEF. Wire on another layer that lies within 0.5 um of a cell on the
same net is counted apart as pin access, and any other wire off the allowed
layers (M5 and M6 in the shard, M6 and M7 at the top) fails. An unrouted trunk
net, or a design with no trunk at all, fails as not measured.

*Padding.* A listed cell is a scan flop or a cell with five or more signal
pins, counted from the LEF of each master in the DEF. We measure the gap to
the next cell on each side in its row, with fillers and decaps left out, and
a listed cell counts as padded when both gaps are at least one site (54 nm).

*Reserved tracks.* We take the M7 track grid from the DEF and count every M7
shape that overlaps a track (wires, via landings, special wires and via
arrays of the grid, pins, and blocks' pins and obstructions), sorted by track
index modulo 4. One of the four quarters must hold no shape.

*Clock trunk width.* A way is a net that carries the trunk's rule
(``clock_trunk``). A segment drawn with ``TAPER`` has the layer's default
width, any other segment the rule's width on that layer. Every segment on M6
and M7 must have the rule's width unless both its ends lie within 0.5 um of a
pin shape of the net, which leaves room for pin access at the driver and at
the shard. The rule's width on each layer must be one of the kit's table
widths (``LEF58_WIDTHTABLE``, 0.032 to 0.544 um), and its spacing at least
what the spacing table asks beside that width (0.072 um beside anything wider
than 0.033 um). A way missing from the DEF, one without the rule, an unrouted
one, or a token of the DEF that the parser does not know fails.

*Clock trunk slew.* The slew is the worst rising or falling slew at
``u_shardN/core_clk`` with the shard's Liberty view as the load and the top's
SPEF on every trunk net from the port. The way's own delay runs from its
driver's input to the pin. A trunk net without parasitics, a shard pin with no
clock arrival, or a session that stops fails.

*Starting utilization.* Standard cells with a signal pin and macros, over the
core area, read from ``build/lli_shard/scan_swap.def``. That stage comes after
the scan swap and before padding, the tree and repair; its taps are left out.
We accept 52% within half a point, since the floorplan rounds the side up to
whole sites and rows.

Results on the current databases
--------------------------------

The placed levels are ``build/lli_shard/placed.def`` and
``build/lli_top/placed.def`` (nine chains). The routed shard is
``build/lli_shard/final.def`` with ``final.v``. The routed top did not exist
yet, so flat timing and the top's checks ran on the placed levels only.

Flat timing, placed netlists, ideal clocks, estimated parasitics:

======== ======= =============== =============== ============================
Mode     Corner  Setup WNS (ps)  Hold WNS (ps)   Hold TNS (ps)
======== ======= =============== =============== ============================
func     SS      63.3            -5.8            -662.4
func     FF      299.3           -6.0            -681.9
shift    SS      5520.3          -5.8            -567.0
shift    FF      5588.3          -6.0            -681.9
======== ======= =============== =============== ============================

Hold fails because the placed levels have had no hold repair, and the skew is
not measured before the tree::

  flat_timing: note: placed netlists without a clock tree, parasitics estimated from placement
  flat_timing: FAIL hold WNS -5.8 ps
  flat_timing: FAIL core_clk skew not measured, because the netlists have no clock tree

Other checks:

================================ ===================== ================================= ========
Check                            Input                 Figure                            Result
================================ ===================== ================================= ========
reset from X                     RTL                   567 cycles, no unknown output,    pass
                                                       ready 261 cycles after reset
scan shift, shard                placed and final      chain 0 1309 flops (inverting),   pass
                                 netlist               chain 1 1310 flops
scan shift, top                  placed netlists       chains 0 to 7 1539 to 1541 flops, pass
                                                       chain 8 84 flops, 12401 flops all
                                                       on chains
clock trunk, shard               final.def             M5 1314.9 um, M6 1924.7 um;       fail
                                                       34 pieces off-layer (M2 9.6 um,
                                                       M3 26.1 um, M4 24.3 um)
clock trunk, both levels         placed.def            no tree, not measured             fail
padding, shard                   final.def             3962 of 10507 listed cells padded fail
padding, shard                   placed.def            5265 of 10449                     fail
padding, top                     placed.def            1875 of 3296                      fail
reserved M7 tracks, top          placed.def            tracks 0 + 4k hold no shape       pass
                                                       (power straps and pins only)
SLVT share, shard                final.def             1.4% of 18446 cells               pass
SLVT share, top                  placed.def            3.5% of 9972 cells                pass
shard outline                    final.def             109.728 x 109.890 um              pass
starting utilization             scan_swap.def         51.88% (5773.0 over 11127.9 um2)  pass
top aspect ratio                 placed.def            405.000 / 270.108 = 1.4994        pass
channels between shards          placed.def            11.664 um between columns,        pass
                                                       11.880 um between rows, no cells
================================ ===================== ================================= ========

The padding shortfall is in the flow, not in the check. The global placement
stage has the padding (10406 of 10449 listed cells in ``place.def``), but
``flow/repair.tcl`` runs ``detailed_placement`` in a new session without
``set_placement_padding``, so legalization packs the cells again. For example
``u_lookup.bank_rows[16]`` (SDFHx1) in the routed shard abuts an INVx1 on both
sides. The trunk wires off M5 and M6 are short pieces on two kinds of net: the tree's
last nets, which feed clock gates (``clknet_leaf_*_core_clk``), and the hops
of about a micron from a clock gate to the root buffer of its gated branch
(``_03004_`` runs 1.3 um on M2). Both are trunk by the rule, because a buffer
or gate still stands between them and the flops. If the rule is meant to end
at the clock gates, the check needs the gates counted as sinks; we have kept
the rule as written.

Each check fails on a bad input
-------------------------------

Each bad copy lies under ``build/checks/bad``, and each check was run on it
with ``CHECK_STAGE=bad`` and the input variable pointed at the copy. The
release 1.0 layout was read in place with ``CHECK_STAGE=release``, for example::

  C=/var/cache/lli-clean
  make THREADS=4 check-trunk-width CHECK_STAGE=release lli_top_CHECK_DEF=$C/lli_top/final.def
  make THREADS=4 check-trunk-slew CHECK_STAGE=release lli_top_CHECK_NETLIST=$C/lli_top/final.v \
    lli_top_CHECK_SPEF_SS=$C/lli_top/lli_top.spef TRUNK_SHARD_VIEW=$C/lli_shard/lli_shard

=============== ================================================ =====================================
Check           Bad input                                        Outcome
=============== ================================================ =====================================
flat timing     shard SPEF cut after 40% of its nets             fail, 48948 loaded drivers without
                (``lli_shard.cut.spef``)                         parasitics; setup then read 77.8 ps
                                                                 instead of 63.3
flat timing     the same SPEF cut inside a net                   fail, the session stopped on a SPEF
                                                                 syntax error
flat timing     placed netlists with clocks propagated           fail, skew 19624.6 ps
                through the unbuffered clock nets
reset           RTL copy in which ``rsp_valid`` keeps its        fail, ``rsp_valid`` unknown for two
                value in reset                                   cycles
scan shift      shard netlist with one flop's SI tied to 0       fail in the trace and in the
                (``lli_shard.broken.v``)                         simulation
compliance      top DEF with a 20 um M7 wire on x = 102.416 um   fail, one shape on tracks 0 + 4k
                (``lli_top.reserved.def``)
targets         shard DEF with every RVT cell made SLVT          fail, SLVT 94.5%
                (``lli_shard.slvt.def``)
targets         ``floorplan.def`` given as the start stage       fail, 50.16% and no scan flop
every check     ``make own-checks`` before the routed top exists fail, no rule to make
                                                                 ``build/lli_top/final.v``
hand-off        top SPEF with one loaded driver's net removed    fail, 1 loaded driver without
timing          (run r08, ``build/bad_views``)                   parasitics
hand-off        top LEF with M7 closed over the whole block      fail, 1056 reserved M7 tracks
layout          (run r08, ``build/bad_views``)                   closed
trunk width     release 1.0 layout                               fail, rule 0.064 um on M6 and M7 not
                (``/var/cache/lli-clean/lli_top/final.def``)     in the table and under 0.072 um
                                                                 spacing, all four ways tapered
                                                                 (187.7 to 189.0 um each)
trunk width     routed top of run r11 with the way to            fail, 2 segments (178.4 um) off the
                ``u_shard1`` marked ``TAPER``                    rule's width
                (``lli_top.taper.def``)
trunk slew      release 1.0 netlist, SPEF and shard views        fail, 132.8 ps at ``u_shard1`` at TT
=============== ================================================ =====================================

Some of the lines printed::

  flat_timing: FAIL 48948 loaded drivers without parasitics, such as u_shard0/_19056_/Y
  flat_timing: core_clk skew 19624.6 ps (limit 100)
  reset_x: 40.032 ns: rsp_valid is unknown (X)
  ERROR: scripts/checks/reset_x_tb.sv:191: reset_x: 2 unknown control outputs in 567 cycles after the reset
  scan_trace: FAIL chain 0 reaches neither a scan input nor scan_out[0] after 353 flops
  scan_trace: FAIL 798 SDFHx1_ASAP7_75t_R flops on no chain
  scan_shift: chain 0 after 353 edges: out x, expected 0
  compliance:   tracks 0 + 4k (first at 0.016 um): 1 shapes, such as drain_data[119] at 102.416 um
  compliance: FAIL no quarter of the M7 tracks is empty; the fewest shapes on one is 1
  targets: FAIL SLVT share 94.5% over 35%
  targets: FAIL no scan flop, so the DEF is not from after scan insertion
  handoff_timing: FAIL 1 loaded drivers without parasitics
  handoff_layout: FAIL 1056 reserved M7 tracks are closed in lli_top.lef
  trunk_width: FAIL rule width 0.064 um on M6 is not in the kit's width table
  trunk_width: FAIL net clock_shard_0_out: 3 segments (187.7 um) off the rule's width away from its pins
  trunk_width: FAIL net clock_shard_1_out: 2 segments (178.4 um) off the rule's width away from its pins
  trunk_slew: FAIL slew 132.8 ps at u_shard1/core_clk over 60 ps at TT

The simulation also fails alone on the broken shard netlist when it is given
the chain table of the intact one, because the chain then fills early::

  ERROR: scripts/checks/scan_shift_tb.sv:87: scan_shift: chain 0 is shorter than 1309 flops

Notes on the simulations
------------------------

The kit's Verilog models exist for RVT only, so the gate simulation takes a
copy of each netlist with every cell on its RVT model, which has the same
function. The models' flops switch in zero time, and a flop behind a clock
gate or buffer then took its neighbour's new value in the same edge, so the
copy gives every register output 10 ps of delay. The scan testbench starts
its clock high, so that the first rising edge comes after the first input;
with the clock starting low the first edge caught the initial input, and
every chain read one flop short.

Not measured yet
----------------

- Clock skew through the hierarchy, and flat setup and hold with extracted
  parasitics, wait for the routed top (``build/lli_top/final.v`` and
  ``lli_top.spef``).
- Trunk wire by layer at the top, and the reserved tracks with signal routing
  in place, also wait for the routed top.
- Lookup latency is left to sign-off, whose goal ``bench_lookup_latency``
  already reads it from the workload bench.
