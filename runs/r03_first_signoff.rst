r03: first routed layouts and whole sign-off of both levels
===========================================================

Both levels were routed, merged to GDS and run through the whole sign-off in
both modes (flow of commit 3747876, RTL of commit 7c1fb14). Neither signed
off. The verdict lines:

.. code-block:: text

   lli_shard  SIGNOFF FAIL
     error  bench: the bench does not build: ... 'fakeram_256x128' (a macro needs its model)
     fail   drc: rule/V1.S.3: 88 of 'Min. corner-to-corner spacing between two V1
            instances, both without a 5 nm M2 end-cap : 30nm'; rule/V0.M1.AUX.3: 1
   lli_top    SIGNOFF FAIL
     fail   gatesim: synth/test=core_reset: ready not 0 in edge 2 of a core reset
     fail   structure: drivers: scan_out[2], scan_out[3], scan_out[6], scan_out[7]
     fail   crossings: unlisted/func: 422 crossings with no [[crossing]] entry
     fail   drc: rule/V1.S.3: 95
     fail   electrical: slew/func/SS: worst remap6628/A1 0.418 ns (at most 0.32)
     fail   sdc: core_rst_n, reg_rst_n and scan ports in func, every port in shift:
            no [[timing.port]] entry

============== ========== =========== ========= ========= =============
Level          Setup (ps) Hold (ps)   Skew (ps) IR drop   Cells
============== ========== =========== ========= ========= =============
lli_shard      +32.5      +12.5       44.5      not run   18,610
lli_top        +130.4     +13.3       39.3      1.84%     17,568
============== ========== =========== ========= ========= =============

The shard's bench, coverage, mutants, power and IR could not run because the
shard's configuration lacked the page-buffer SRAM model that the top's bench
needs; that entry was added. The crossing and port entries were added to the
top's configuration. The scan output nets were renamed in the stitch script
and the slew repaired in the ECO stage; both wait for the next build. Skew
through the hierarchy, measured flat by our own script, was about 106 ps at SS
and 81 ps at FF, because the router turned the hand-drawn H to the shard clock
pins into a comb (west pins 78 to 84 ps, east pins 110 to 117 ps). The
compliance script found only 3,962 of 10,507 listed cells padded in the
routed shard, since legalization after global placement ran without the
padding, and about 40 um of shard trunk below M5.
