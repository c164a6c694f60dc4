r09: clean sign-off of both levels at one commit
================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
64b2b13 into an empty build folder. It synthesized both levels, built them to
GDS with their ECO stages, wrote the shard's abstract in one session per
corner, ran the sign-off on the shard and on the top, and then ran ``make
own-checks`` on the same databases. Wall time was 2,881 s on 15 cores, with
eight threads per layout stage and ``-j 4`` per sign-off run. The figures
written to ``runs/signoff.csv`` come from this run.

.. code-block:: text

   SIGNOFF PASS lli_shard: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   SIGNOFF PASS lli_top: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record
   own-checks: PASS (final)

Two earlier clean runs stopped, and each was fixed in the Makefile before the
next clone. From commit c780376 the top's clock tree stage found no
``lli_shard_FF.lib``, because the top's stages listed only the shard's LEF and
slow view as inputs. From commit 38faa35 the shard signed off, but the top's
sign-off failed 17 checks on the missing ``lli_shard_TT.lib``, which no target
of ``make signoff`` built. The own checks of that run passed with the figures
below. ``make signoff`` now builds every shard view first.

Sign-off figures
----------------

=============================== ============================= =============================
Figure                          ``lli_shard``                 ``lli_top``
=============================== ============================= =============================
Setup WNS, func SS              +40.4 ps                      +78.9 ps (output budget of
                                                              ``drain_data[130]``)
Hold WNS, func FF               +13.5 ps                      +13.0 ps (``cfg_wdata[1]``)
Static IR drop, VDD / VSS       0.539% / 0.459%               0.978% / 1.628%
Power (TT)                      41.99 mW                      238.4 mW, shards included
DRC markers judged              0                             0
Die area (goal)                 12,064 um2 (12,200)           109,510 um2 (110,600)
Cells                           16,090 logic, 18,680 placed   5,984 logic, 17,236 placed
Coverage, lines / branches      97.8% / 97.0%                 98.8% / 98.4%
Mutants, all / control          27 of 30 / 18 of 20           27 of 30 / 18 of 20
=============================== ============================= =============================

The top's worst setup path within the core runs from
``u_distributor.lk_addr[15]`` to ``u_shard3/lk_addr[15]`` with +110.3 ps, and
its worst output path, ``drain_data[130]``, sets the level's figure. The
shard's worst setup path ends at a scanner row pointer (``kick_limit[3]`` to
``u_scanner.g_way[0].u_way.pointer[0]``), and its worst hold path is a scan
shift inside ``u_lookup``. The top's levels check passed on the shard's
signed-off GDS.

Own checks
----------

================================ =============================================
Check                            Result
================================ =============================================
Flat timing, func SS             setup +0.7 ps, hold +35.2 ps, skew 52.7 ps
Flat timing, func FF             setup +291.3 ps, hold +13.6 ps, skew 30.0 ps
Flat timing, shift SS and FF     setup +5,389.7 and +5,680.3 ps, hold +35.2
                                 and +13.6 ps
Skew shares at SS                all shards 37.1 ps, top 41.5 ps, centres
                                 13.5 ps apart
Reset from unknown state         no control output unknown in 567 cycles
Scan shift                       all 2 shard chains and 9 top chains shift,
                                 lengths 1,309 to 1,541 and 84
Trunk layers                     shard M5 2,596.0 um and M6 2,527.8 um, top M6
                                 1,731.4 um and M7 1,936.4 um, pin access aside
Padding                          shard 10,442 of 10,442, top 3,325 of 3,325
Reserved M7 tracks               no shape on tracks 0 + 4k
SLVT share                       shard 4.2%, top 8.6%
Shard starting utilization       51.92%
Top channels                     11.610 um between columns, 11.880 um between
                                 rows, no cell in them
================================ =============================================

Hand-off views
--------------

``make handoff check-handoff`` then ran in the same clone on the same
databases. The views have the same checksums as those built in run r08. The
top's netlist was read with the shard's Liberty view of each corner, the
top's SPEF and the SDC of each mode, without the DEF, one session per mode and
corner. Every loaded driver was annotated (26 open outputs, such as unread
adder carries, have no parasitics), and no name went unmatched. The only
warnings were the physical cells without a timing view (fillers and taps),
the missing LEF, which a timing session does not need, and one about an empty
object list in the check's own query.

============== ================== ================== =============================
Mode, corner   Setup WNS          Hold WNS           Sign-off
============== ================== ================== =============================
func SS        +65.3 ps           +44.5 ps           setup +78.9 ps, hold +42.7 ps
func FF        +326.0 ps          +12.8 ps           setup +349.5 ps, hold +13.0 ps
shift SS       +5,408.1 ps        +44.5 ps           setup +5,413.9 ps
shift FF       +5,679.3 ps        +12.8 ps
============== ================== ================== =============================

The hand-off session reads 13.6 ps less setup slack at SS than the sign-off.
Its SDC gives the port budgets as numbers counted from one register's clock
arrival, while the sign-off resolves them in its own session, and the worst
paths are port paths in both. Hold agrees within 0.2 ps at FF. The layout
reader opened both GDS files (the top holds four copies of ``lli_shard``) and
both LEFs, and found all 1,056 reserved M7 tracks open in the top's LEF.

Not run
-------

``signoff run --release`` is the release record (run r10). The protocol models
(``make model``) and CI were not part of this run.
