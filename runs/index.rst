Runs
====

One row per run that decided something. Timing is at SS with 5% OCV and 30 ps
setup uncertainty, hold is the worst over SS and FF, in ps. Overflow is the
router's count of global-route edges over their adjusted capacity. DRC counts
the markers of the kit's deck in sign-off.

======= ============ ================= ======= ===== ===== ========== ===== ============ ====================
Run     Level        Stage reached     WNS     TNS   Hold  Overflow   DRC   Area (um2)   Record
======= ============ ================= ======= ===== ===== ========== ===== ============ ====================
r01     lli_shard    synthesis         +1      0     n/a   n/a        n/a   4,851        ``r01_window_depth``
r02     lli_shard    placement         +58.6   0     -7.5  n/a        n/a   5,773        ``r02_first_placement``
r02     lli_top      placement         +18.6   0     -19.3 n/a        n/a   61,126       ``r02_first_placement``
r03     lli_shard    sign-off          +32.5   0     +12.5 3          89    6,080        ``r03_first_signoff``
r03     lli_top      sign-off          +130    0     +13.3 449        95    61,900       ``r03_first_signoff``
r04     lli_top      testbench         n/a     n/a   n/a   n/a        n/a   n/a          ``r04_rates``
r05     lli_top      mutants           n/a     n/a   n/a   n/a        n/a   n/a          ``r05_mutant_baseline``
r06     lli_shard    sign-off          +45.7   0     +13.6 3          0     6,074        ``r06_second_signoff``
r06     lli_top      sign-off          +95.2   0     +13.6 33         0     61,770       ``r06_second_signoff``
r07     lli_shard    sign-off, PASS    +45.7   0     +13.6 3          0     6,074        ``r07_final_signoff``
r07     lli_top      sign-off, PASS    +107.8  0     +12.0 33         0     61,770       ``r07_final_signoff``
r08     lli_top      testbench         n/a     n/a   n/a   n/a        n/a   n/a          ``r08_rates``
r08     lli_shard    sign-off, PASS    +40.4   0     +13.5 0          0     6,027        ``r08_closure``
r08     lli_top      routed            +65.3   0     +12.8 281        0     61,668       ``r08_closure``
r09     lli_shard    clean, PASS       +40.4   0     +13.5 0          0     6,027        ``r09_clean_signoff``
r09     lli_top      clean, PASS       +78.9   0     +13.0 281        0     61,668       ``r09_clean_signoff``
r10     lli_shard    release, PASS     +40.4   0     +13.5 0          0     6,027        ``r10_release``
r10     lli_top      release, PASS     +78.9   0     +13.0 281        0     61,668       ``r10_release``
r11     lli_top      routed            +122.5  0     +13.8 493        0     61,651       ``r11_pin_order``
r12     lli_top      routed            +91.1   0     +12.8 903        0     n/a          ``r12_m7_grid``
r13     lli_top      timing sign-off,  +72.9   0     +13.0 0          n/a   61,861       ``r13_south``
                     FAIL (slew)
r14     lli_shard    routed            +36.2   0     +12.7 0          n/a   n/a          ``r14_trunk``
r14     lli_top      routed            +51.0   0     +12.5 663        n/a   n/a          ``r14_trunk``
r15     lli_shard    sign-off, FAIL    n/a     n/a   n/a   0          0     n/a          ``r15_integration``
                     (ir)
r15     lli_top      sign-off, FAIL    +91.8   0     +11.1 0          0     n/a          ``r15_integration``
                     (levels)
r16     lli_shard    clean, PASS       +54.9   0     +11.7 0          0     6,007        ``r16_clean_signoff``
r16     lli_top      clean, PASS       +100.6  0     +11.1 0          0     61,516       ``r16_clean_signoff``
r17     lli_shard    release, PASS     +54.9   0     +11.7 0          0     6,007        ``r17_release``
r17     lli_top      release, PASS     +100.6  0     +11.1 0          0     61,516       ``r17_release``
r18     lli_shard    clean, PASS       +54.9   0     +11.7 0          0     6,007        ``r18_release_1_2``
r18     lli_top_eco  clean, PASS       +84.1   0     +10.0 0          0     61,542       ``r18_release_1_2``
r19     lli_shard    release, PASS     +54.9   0     +11.7 0          0     6,007        ``r19_release``
r19     lli_top_eco  release, PASS     +84.1   0     +10.0 0          0     61,542       ``r19_release``
r20     lli_top      global route      +37.5   0     +10.6 0          n/a   61,757       ``r20_m7_columns``
r21     lli_shard    routed            +24.9   0     +12.3 2          n/a   6,118        ``r21_spares``
r21     lli_top      routed            +69.7   0     +13.9 0          n/a   61,822       ``r21_spares``
r22     lli_shard    clean, PASS       +23.7   0     +11.5 3          0     6,058        ``r22_release_2_0``
r22     lli_top      clean, PASS       +123.8  0     +10.4 8          0     61,574       ``r22_release_2_0``
r23     lli_shard    release, PASS     +23.7   0     +11.5 3          0     6,058        ``r23_release``
r23     lli_top      release, PASS     +123.8  0     +10.4 8          0     61,574       ``r23_release``
r24     lli_shard    clean, PASS       +23.7   0     +11.5 3          0     6,058        ``r24_release_2_1``
r24     lli_top_eco  clean, PASS       +123.5  0     +10.7 8 (base)   0     61,574       ``r24_release_2_1``
r25     lli_shard    release, PASS     +23.7   0     +11.5 3          0     6,058        ``r25_release``
r25     lli_top_eco  release, PASS     +123.5  0     +10.7 8 (base)   0     61,574       ``r25_release``
r25     lli_top      clean, PASS       +123.8  0     +10.4 8          0     61,574       ``r25_release``
r26     lli_shard    sign-off, FAIL    +32.9   0     +12.4 7          0     6,056        ``r26_grade_1ghz``
                     (faults), trial
r26     lli_top      sign-off, FAIL    +55.3   0     +12.4 15         0     61,593       ``r26_grade_1ghz``
                     (levels), trial
r27     lli_shard    clean, FAIL (ir)  +21.2   0     +13.4 1          0     6,086        ``r27_record_ir``
r28     lli_shard    clean, PASS       +21.4   0     +13.6 5          0     6,080        ``r28_record_compliance``
r28     lli_top      clean, PASS,      +64.7   0     +13.0 0          0     61,585       ``r28_record_compliance``
                     own check FAIL
r29     lli_shard    clean, PASS       +21.4   0     +13.6 5          0     6,080        ``r29_release_3_0``
r29     lli_top      clean, PASS       +64.8   0     +13.0 0          0     61,585       ``r29_release_3_0``
r30     lli_shard    release, PASS     +21.4   0     +13.6 5          0     6,080        ``r30_release``
r30     lli_top      release, PASS     +64.8   0     +13.0 0          0     61,585       ``r30_release``
r31     lli_shard    clock tree        -1.8    -1.8  +10.1 n/a        n/a   6,093        ``r31_power``
                     (power), trial
r32     lli_shard    clean, PASS       +14.8   0     +12.6 0          0     6,118        ``r32_record_compliance``
r32     lli_top      clean, PASS,      +101.4  0     +10.3 0          0     61,494       ``r32_record_compliance``
                     own check FAIL
r33     lli_shard    clean, PASS       +14.8   0     +12.6 0          0     6,118        ``r33_release_3_1``
r33     lli_top      clean, PASS       +107.9  0     +9.9  0          0     61,493       ``r33_release_3_1``
r34     lli_shard    release, PASS     +14.8   0     +12.6 0          0     6,118        ``r34_release``
r34     lli_top      release, PASS     +107.9  0     +9.9  0          0     61,493       ``r34_release``
r35     lli_shard    final, own        +8.4    0     n/a   0          0     6,165        ``r35_release_3_2_development``
                     checks, trial
r35     lli_top      final, own        +72.0   0     n/a   0          0     61,526       ``r35_release_3_2_development``
                     checks, trial
r36     lli_shard    clean, PASS       +11.7   0     +12.5 0          0     6,165        ``r36_release_3_2``
r36     lli_top      clean, PASS       +81.8   0     +10.2 0          0     61,526       ``r36_release_3_2``
r37     lli_shard    release, PASS     +11.7   0     +12.5 0          0     6,165        ``r37_release``
r37     lli_top      release, PASS     +81.8   0     +10.2 0          0     61,526       ``r37_release``
r38     lli_shard    final, own        +10.5   0     +11.2 0          n/a   6,159        ``r38_release_3_3_development``
                     checks, trial
r38     lli_top      final, own        +101.3  0     +12.7 0          n/a   61,561       ``r38_release_3_3_development``
                     checks, trial
r39     lli_shard    clean, PASS,      +10.5   0     +11.2 0          0     6,159        ``r39_record_glitch_constraints``
                     own check FAIL
r39     lli_top      clean, PASS,      +101.3  0     +12.7 0          0     61,561       ``r39_record_glitch_constraints``
                     own check FAIL
r40     lli_shard    clean, PASS       +10.5   0     +11.2 0          0     6,159        ``r40_release_3_3``
r40     lli_top      clean, PASS       +101.3  0     +12.7 0          0     61,561       ``r40_release_3_3``
r41     lli_shard    release, PASS     +10.5   0     +11.2 0          0     6,159        ``r41_release``
r41     lli_top      release, PASS     +101.3  0     +12.7 0          0     61,561       ``r41_release``
r42     lli_top      drc, FAIL (own    n/a     n/a   n/a   n/a        0     n/a          ``r42_via_enclosure``
                     deck: 13 cuts)
r42     lli_top      drc, PASS         n/a     n/a   n/a   n/a        0     n/a          ``r42_via_enclosure``
r43     lli_shard    clean, PASS       +10.5   0     +11.2 0          0     6,159        ``r43_record``
r43     lli_top      clean, PASS       +101.3  0     +12.7 0          0     61,561       ``r43_record``
======= ============ ================= ======= ===== ===== ========== ===== ============ ====================

Areas are standard cells and macros. The top's area counts the four shards as
macros. Each record names the commit it ran on. For ``lli_top_eco`` of run r24 the
overflow is that of release 2.0's global route, which the metal-only change
starts from; its own route of the touched nets left no violation.
