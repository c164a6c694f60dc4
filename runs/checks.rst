Project checks beside sign-off
==============================

Sign-off judges each level on its own, so a few things that the line log index
needs are checked by our own scripts in ``scripts/checks``, run from
``mk/checks.mk``. They cover flat timing of the top with all four shards, a
reset from an unknown state, a scan shift through every chain, the
manufacturability rules, the targets that sign-off does not measure and the
order of the top's pins. This record gives their first results, on the placed
levels and on the first routed shard, and shows each of them failing once on a
bad copy of its input.

The checks
----------

================== ========================================== ===================================
Target             What it does                               Input
================== ========================================== ===================================
check-timing       links the top netlist with the shard       netlists and SPEF of both levels,
                   netlist in ``u_shard0`` to ``u_shard3``,   the top's delivered SDC per mode
                   reads each shard's SPEF with ``-path``,    (``build/lli_top/lli_top.MODE.sdc``;
                   one session per mode (func, shift) and     the committed one with
                   corner (SS, FF); setup and hold WNS and    ``CHECK_STAGE=placed``)
                   TNS, and the spread of ``core_clk``
                   arrival over every register and SRAM
                   clock pin of both levels; derates every
                   SRAM and register file of both levels by
                   10%, and fails if the output delays count
                   from a register inside a shard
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
check-pin-order    compares ``flow/lli_top/west_pins.txt``    the list, ``doc/interface.rst``
                   with the port tables of the interface      and the top's DEF
                   document, then reads the top's west-edge
                   pins and fails if two neighbours along
                   the edge are out of the list's order, or
                   a pin is missing, extra or off the edge
check-handoff      reads the top's delivered netlist with     ``build/handoff`` from
                   the shard's Liberty, its SPEF and each     ``make handoff``
                   mode's SDC without the DEF, one session
                   per mode and corner, and fails on a
                   loaded driver without parasitics; opens
                   both GDS and LEF files in the layout
                   reader, counts the shard copies and fails
                   if a reserved M7 track is closed in the
                   top's LEF; checks the pin order of the
                   top's LEF as check-pin-order does
check-trunk-width  compares the drawn width of every M6 and   routed DEF of the top, the kit's
                   M7 segment of the four clock ways with     technology LEF, cell, SRAM and
                   their rule, and the rule with the kit's    shard LEFs for the pin shapes
                   width table and spacing table
check-trunk-slew   times the routed top with the shard's      top netlist and SPEF, shard
                   timing view at SS, TT and FF, one session  timing view per corner, top
                   a corner, and reports slew, arrival and    functional SDC
                   the way's own delay at each shard clock
                   pin; fails above 60 ps at TT
check-coupling     extracts each routed level as built and    final databases of both levels,
                   again with grounded minimum-width M7       the extraction rules, then the
                   wires (every reserved track of the top,    flat check's inputs with the
                   every M7 track over the shard), times      filled parasitics
                   both at SS and FF, then runs the flat
                   check on the filled parasitics; fails on
                   negative slack with the wires
check-spares       lists the spare groups of each level and   routed DEF of each level, the cell
                   whether each is complete, and the largest  LEFs, the kit's TT Liberty and the
                   distance from a logic cell to a complete   level's ``spare_reach`` in its
                   group; fails over the level's reach, on    ``settings.tcl``
                   an incomplete group or none, and on a
                   file it cannot read; counts the spares'
                   cells, area and leakage apart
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

*Reserved tracks.* The tracks are the declared ones, x = 0.016 + 0.256k um
(``compliance_tracks_lli_top`` in ``mk/checks.mk``), and each must lie on the
DEF's M7 grid. We put a minimum-width wire (0.032 um) on each over the whole
height of the block and measure its clearance to every M7 shape of the routed
DEF (signal wires and via landings, special wires and the grid's via arrays,
pins, and blocks' pins and obstructions) and to every M7 obstruction of the
top's LEF (``lli_top_CHECK_ABSTRACT``, by default ``build/lli_top/lli_top.lef``).
The clearance must be at least what the layer's spacing table asks for the
wider of the two shapes at their parallel run, which is 0.032 um next to a
shape up to 0.033 um wide and 0.072 um next to a wider one. A shape on the
track counts as a negative clearance. A LEF obstruction counts at its drawn
width, merged with any obstruction that touches it. The report gives the
worst clearance for each kind of neighbour (signal, power, pin, block, LEF)
and lists every track that falls short. A missing LEF, a LEF of another
outline, no M7 obstruction in it or tracks off the grid fail the check.

*Pin order.* Each signal pin of the DEF or LEF is taken as the bounding box
of its shapes, and it must touch the die's west edge. The pins are sorted by
the y of their centres from north to south, and every pair of neighbours must
come in the order of the list. Two pins at the same y fail, because their
order cannot be told. Supply pins are left out. A pin with a polygon or via
shape, or a file the script cannot read to the end of its pins, fails.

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
flat timing     the committed top SDC instead of the delivered   fail, output delays count from
                one (``TIMING_SDC_DIR=constraints``, run r13)    ``u_shard0/...address[20]$_DFF_P_/CLK``
flat timing     an SRAM name that the design lacks               fail, no ``fakeram_256x256`` to
                (``TIMING_SRAMS=...fakeram_256x256``, run r13)   derate
reset           RTL copy in which ``rsp_valid`` keeps its        fail, ``rsp_valid`` unknown for two
                value in reset                                   cycles
scan shift      shard netlist with one flop's SI tied to 0       fail in the trace and in the
                (``lli_shard.broken.v``)                         simulation
compliance      top DEF with a 20 um M7 wire on x = 102.416 um   fail, 1 reserved track short: the wire
                (``lli_top.reserved.def``, from the top of run    lies on it (-0.032 um)
                r13)
compliance      release 1.0 top, ``final.def`` and               fail, 309 tracks short of spacing to a
                ``lli_top.lef`` from the release build,          strap (0.032 um, 0.072 asked) and all
                ``CHECK_STAGE=r10``                              1056 LEF openings short
compliance      run r12's top with ``lli_top_CHECK_ABSTRACT``    fail, openings not measured
                empty
compliance      tracks declared at x = 0.020 + 0.256k um         fail, 1056 tracks off the DEF's grid
targets         shard DEF with every RVT cell made SLVT          fail, SLVT 94.5%
                (``lli_shard.slvt.def``)
targets         ``floorplan.def`` given as the start stage       fail, 50.16% and no scan flop
every check     ``make own-checks`` before the routed top exists fail, no rule to make
                                                                 ``build/lli_top/final.v``
hand-off        top SPEF with one loaded driver's net removed    fail, 1 loaded driver without
timing          (run r08, ``build/bad_views``)                   parasitics
hand-off        top LEF with M7 closed over the whole block      fail, 1056 reserved M7 tracks
layout          (run r08, ``build/bad_views``)                   closed
pin order       routed top DEF with the placements of            fail, ``cfg_wdata[7]`` lies north
                ``cfg_wdata[7]`` and ``cfg_wdata[8]`` exchanged  of ``cfg_wdata[8]``
                (``lli_top.swapped.def``)
pin order       the top DEF of release 1.0                       fail, 79 neighbours out of order
                (``/var/cache/lli-clean/lli_top/final.def``)
pin order       routed top DEF without ``rsp_hit``               fail, 1 listed pin missing
                (``lli_top.missing.def``)
pin order       list without ``rsp_hit``                         fail, 1 pin not in the list
                (``west_pins.short.txt``)
pin order       interface document with the rows of              fail, the list has
                ``req_rd_valid`` and ``req_rd_ready`` exchanged  ``req_rd_valid`` where the
                (``interface.swapped.rst``)                      document gives ``req_rd_ready``
pin order       top DEF cut inside its components                fail, no complete PINS section
                (``lli_top.cut.def``)
hand-off        the hand-off views of release 1.0                fail on ``lli_top.lef``, 79
pin order       (``HANDOFF_VIEWS=/var/cache/lli-clean/handoff``) neighbours out of order; timing and
                                                                 layout pass
trunk width     release 1.0 layout                               fail, rule 0.064 um on M6 and M7 not
                (``/var/cache/lli-clean/lli_top/final.def``)     in the table and under 0.072 um
                                                                 spacing, all four ways tapered
                                                                 (187.7 to 189.0 um each)
trunk width     routed top of run r14 with the way to            fail, 2 segments (178.4 um) off the
                ``u_shard1`` marked ``TAPER``                    rule's width
                (``lli_top.taper.def``)
trunk slew      release 1.0 netlist, SPEF and shard views        fail, 132.8 ps at ``u_shard1`` at TT
coupling        release 1.0 layouts of both levels, rebuilt      fail, flat setup -8.4 ps at SS with
                identically before these changes                 the wires (+0.7 ps as built); each
                                                                 level alone passed
=============== ================================================ =====================================

The pin order check ran on the bad DEFs with ``make check-pin-order
CHECK_STAGE=bad lli_top_CHECK_DEF=build/checks/bad/...``, on the two bad lists
and the cut DEF with ``scripts/checks/pin_order.py`` alone, and on the bad
document with ``flow/lli_top/west_pins.py --check --interface ...``. The
floorplan's own stop was tried on a copy of ``flow/`` whose settings point at
the two bad lists. It stopped before placing any pin, naming ``rsp_hit`` for
the short list and ``req_bogus[0]`` for a list with that name added
(``west_pins.extra.txt``).

Some of the lines printed::

  flat_timing: FAIL 48948 loaded drivers without parasitics, such as u_shard0/_19056_/Y
  flat_timing: core_clk skew 19624.6 ps (limit 100)
  reset_x: 40.032 ns: rsp_valid is unknown (X)
  ERROR: scripts/checks/reset_x_tb.sv:191: reset_x: 2 unknown control outputs in 567 cycles after the reset
  scan_trace: FAIL chain 0 reaches neither a scan input nor scan_out[0] after 353 flops
  scan_trace: FAIL 798 SDFHx1_ASAP7_75t_R flops on no chain
  scan_shift: chain 0 after 353 edges: out x, expected 0
  compliance:   signal   695 tracks within reach,    1 short; worst -0.032 um where 0.032 um is asked (x = 102.416 um, drain_data[119])
  compliance:   power    309 tracks within reach,  309 short; worst 0.032 um where 0.072 um is asked (x = 257.808 um, VSS)
  compliance:   lef     1056 tracks within reach, 1056 short; worst 0.032 um where 0.072 um is asked (x = 90.896 um, obstruction)
  compliance: FAIL 1056 of 1056 reserved M7 tracks are short of the spacing table, such as x = 257.808 um (power, lef)
  compliance: FAIL no LEF of the level given (CHECK_ABSTRACT), so its M7 openings are not measured
  compliance: FAIL 1056 reserved M7 tracks are off the DEF's track grid, such as x = 0.02 um
  targets: FAIL SLVT share 94.5% over 35%
  targets: FAIL no scan flop, so the DEF is not from after scan insertion
  handoff_timing: FAIL 1 loaded drivers without parasitics
  handoff_layout: FAIL 1056 reserved M7 tracks are closed in lli_top.lef
  pin_order: cfg_wdata[7] (y 313.164) lies north of cfg_wdata[8] (y 313.068), which the list puts first
  pin_order: reg_rst_n (y 316.620) lies north of reg_clk (y 316.496), which the list puts first
  pin_order: 79 neighbours out of order in all
  pin_order: 1 listed pins missing from the view, such as rsp_hit
  pin_list: FAIL flow/lli_top/west_pins.txt has req_rd_valid where build/checks/bad/interface.swapped.rst gives req_rd_ready; run flow/lli_top/west_pins.py
  Error: floorplan.tcl, 189 floorplan: 1 ports missing from build/checks/bad/west_pins.short.txt, such as rsp_hit

The reserved-track part of the compliance check was pointed at the release 1.0
layout by its input variables, where ``RELEASE`` is that build's folder::

  make THREADS=4 check-compliance-lli_top CHECK_STAGE=r10 \
    lli_top_CHECK_DEF=RELEASE/lli_top/final.def lli_top_CHECK_ABSTRACT=RELEASE/lli_top/lli_top.lef
  trunk_width: FAIL rule width 0.064 um on M6 is not in the kit's width table
  trunk_width: FAIL net clock_shard_0_out: 3 segments (187.7 um) off the rule's width away from its pins
  trunk_width: FAIL net clock_shard_1_out: 2 segments (178.4 um) off the rule's width away from its pins
  trunk_slew: FAIL slew 132.8 ps at u_shard1/core_clk over 60 ps at TT

The simulation also fails alone on the broken shard netlist when it is given
the chain table of the intact one, because the chain then fills early::

  ERROR: scripts/checks/scan_shift_tb.sv:87: scan_shift: chain 0 is shorter than 1309 flops

Checks added for release 2.0
----------------------------

Release 2.0 holds the flat check to every share of the skew budget, adds the
spare cell check and the listing of release 1.2's top pins, and writes the
integration tables' scan chains from the delivered netlists. Each was seen to
fail on a bad input:

=============== ================================================ =====================================
Check           Bad input                                        Outcome
=============== ================================================ =====================================
flat timing     development build of the release 2.0 sources,    fail at SS and FF, the top's
(skew shares)   limits tightened to top 25 ps and centres 12 ps  registers and SRAMs 27.5 and 37.3 ps,
                (``SKEW_SHARES_PS``)                             centres 13.9 ps apart at SS
flat timing     development build with the SRAM row driver on a  (not enforced yet) top share 46.3 ps
(skew shares)   register branch                                  at SS and 50.9 ps at FF, over 45
spares          routed shard with group ``spare_2`` taken out    fail, ``_24853_`` lies 24.67 um from
                (``tests/faults/drop_spare_group.py``)           the nearest complete group, over 22
spares          routed shard without one spare flop, with a cut  fail in each case
                tie, truncated, with a garbled component line,
                and missing
top pins        release 1.2's delivered LEF with ``cfg_ack``     fail, port moved from y 316.32 to
                moved one M4 track south                         316.272 um; the pin order check
                                                                 passed on the same LEF
top pins        LEF missing, truncated, with a POLYGON port,     fail in each case
                other size, a pin removed or added, a VDD strap
                removed, a direction changed; listing missing
                or with an unreadable line
integration     release 1.2's hand-off netlist with chain 6 cut  fail, chain 6 runs through
tables          right after ``u_shard3``'s chain                 ``u_shard3`` chain 0, the notes give
                                                                 ``u_shard3`` chain 0, then top
integration     the same with chain 6 one flop short             fail, 1 scan flop on no chain
tables
=============== ================================================ =====================================

The row with the row driver on a register branch is the build that made us
enforce the shares: the check then printed them and passed on the 100 ps
limit alone. The spare check's fault is also the shard's ``[[fault]]``
``spare_group_removed``, which sign-off plants in a copy of the build.

Checks added for release 2.1
----------------------------

Release 2.1 makes its change on spare cells, so the spare check tells used
spares from missing ones, and the ECO stage checks its own plan and route.
Each was seen to fail on a bad input:

=============== ================================================ =====================================
Check           Bad input                                        Outcome
=============== ================================================ =====================================
spares          routed top of release 2.0 with ``spare_0``'s     fail in each case, for example
(used spares)   AO221 and a scan flop rewired and not listed, a  ``spare_0`` incomplete or
                listed spare still tied, a listed spare deleted, ``spare_7_AO221_1`` listed as used
                every group's AO221 taken, a list missing or     but still spare, and pass with the
                with a bad line                                  rewiring listed
ECO plan        ``flow/eco_plan.py`` with the NOR2's B on        fail, the patched D of ERRORS bit 4
(patched logic) ``write_errors`` in place of the clearing write  differs from the change
ECO plan        the OA332's B2 on the reset in place of the      fail, the patched read data bit 4
(patched logic) negated ERRORS select                            differs from the change
ECO route       touched net list with a name not in the design   fail, the net is named, no output
ECO route       held net's wiring altered in the output DEF      fail, "held net _00001_: wiring
                                                                 differs"
ECO route       held metal laid over a touched pin               fail, 7 router violations (shorts)
ECO route       copy of the script that drops a held box, adds   fail with four errors: cells
                a cell and deletes a touched wire                changed, held wiring changed, net
                                                                 not routed, one open
ECO route       a touched net on a shard pin (M5) with the top   fail, the router finds no pin shape
                layer at M4                                      below M4; with M5 it routes
=============== ================================================ =====================================

The plan's two bad copies were run on release 2.0's routed top. The route's
bad inputs were made from a test case of fourteen nets near the register
block, cut from release 2.0's routed top.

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

Hand-off Liberty views
----------------------

``make check-handoff-liberty`` (also run by ``make check-handoff``) loads the
top's view of each corner around one ``lli_top`` instance. On the release 1.0
views it passed at SS, TT and FF with no warning in the session (SS: early
545.5 ps and late 571.0 ps from ``core_clk`` to a rising ``drain_data[0]``,
insertion 292.6 to 359.7 ps). On a copy of the SS view with every timing group
that carries an ``sdf_cond`` taken out, it failed: the early and late arrivals
were equal (571.0 ps to ``drain_data[0]``, 222.2 ps to ``cfg_ack``).

Via enclosure deck
------------------

``signoff/rules/via_enclosure.drc`` is run by both levels' sign-off on the
whole GDS, and ``make check-via-enclosure-cases`` runs it on eight drawn
cases (``tests/faults/via_enclosure.py``). On the drawn cases it flags
exactly the four that break their rule: a strap end 9 nm past its V7 cut, a
cut met on two adjacent sides only, a cut partly off its metal, and a V4 at a
wire end 5 nm past it. It passes the strap end 11 nm past its cut, a strap
that runs on, a 54 nm wire whose cut is enclosed across it, and the wire end
11 nm past. A copy of the deck that asks only 9 nm for V7 fails the cases
(``strap_end_9nm should be flagged under V7.M7.EN.1 alone, got []``, exit
1). On release 3.3's top the deck flagged 13 cuts under V7.M7.EN.1, and the
sign-off's ``drc`` failed on them (run r42). On the layouts of run r43 it
flags none at either level.
