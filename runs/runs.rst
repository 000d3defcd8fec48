=====================
Dandenong-CORR runs
=====================

1. Run table
============

Every run of the flow that was kept is listed below, newest last. Timing is
at the slow corner (1.08 V, 125 C) with 5% derate early and late, 0.2 ns
setup and 0.05 ns hold uncertainty, and ideal clocks until a clock tree
exists, so the hold column before the tree only shows the SRAM inputs that
the clock lead will cover. A dash marks a figure that the stage does not
give. DRC is the router's count and is blank until routing. From r18 on,
the hold column of a global-route row is the fast corner's after hold
repair, and that of a sign-off row is sign-off's worst over every mode and
corner, as are its setup columns.

====== =========== ============== ======== ======== ========= ======== ======= =============== ===============================
Run    Level       Stage reached  WNS (ns) TNS (ns) Hold (ns) Overflow DRC     Cell area (um2) Record
====== =========== ============== ======== ======== ========= ======== ======= =============== ===============================
r01    corr_sector synthesis      --       --       --        --       --      --              `r01 <r01_lanes.rst>`_
r02    corr_sector placement      +0.310   0.000    -0.695    0        --      343,934         `r02 <r02_sector_place.rst>`_
r03    corr_top    placement      -3.546   -47.181  -0.689    --       --      559,866         `r03 <r03_top_place.rst>`_
r04    corr_top    placement      -0.820   -31.534  -0.565    47,853   --      562,665         `r03 <r03_top_place.rst>`_
r05    corr_top    RTL testbench  --       --       --        --       --      --              `r05 <r05_throughput.rst>`_
r06    corr_top    mutants        --       --       --        --       --      --              `r06 <r06_mutants.rst>`_
r07    corr_sector placement      +0.465   0.000    -0.666    0        --      346,442         `r07 <r07_sector_place.rst>`_
r08    corr_top    placement      -0.106   -0.277   -0.716    27,888   --      585,217         `r08 <r08_top_place.rst>`_
r09    both        verification   --       --       --        --       --      --              `r09 <r09_verification.rst>`_
r10    corr_sector clock tree     +0.970   0.000    +0.157    --       --      355,778         `r10 <r10_sector_cts.rst>`_
r11    corr_top    placement      +0.196   0.000    -0.714    27,647   --      583,894         `r11 <r11_top_cts.rst>`_
r11    corr_top    clock tree     +0.017   0.000    +0.139    --       --      --              `r11 <r11_top_cts.rst>`_
r12    corr_sector detailed route +0.994   0.000    +0.159    0        1       --              `r12 <r12_sector_route.rst>`_
r13    corr_sector detailed route +0.916   0.000    +0.097    0        0       --              `r13 <r13_tie_padding.rst>`_
r13    corr_top    clock tree     +0.252   0.000    +0.131    28,296   --      --              `r13 <r13_tie_padding.rst>`_
r14    corr_sector sign-off, GDS  +0.970   0.000    +0.013    0        0       348,956         `r14 <r14_sector_signoff.rst>`_
r15    corr_top    clock tree     +0.289   0.000    +0.051    --       --      589,283         `r15 <r15_top_route.rst>`_
r15    corr_top    sign-off, GDS  -2.404   -236.5   -0.043    80,638   122,586 600,350         `r15 <r15_top_route.rst>`_
r16    corr_sector sign-off, GDS  +1.067   0.000    +0.024    0        0       354,055         `r16 <r16_sector_tracks.rst>`_
r17    corr_top    sign-off, GDS  -1.473   -285.1   +0.028    76,407   106,079 600,310         `r17 <r17_top_rebuilt.rst>`_
r18a   corr_top    global route   -0.606   -0.836   -0.140    5,432    --      --              `r18 <r18_echo_column.rst>`_
r18b   corr_top    global route   +0.531   0.000    +0.024    631      --      --              `r18 <r18_echo_column.rst>`_
r18c   corr_top    global route   -2.185   -25.067  -0.033    860      --      --              `r18 <r18_echo_column.rst>`_
r18d   corr_top    global route   +0.408   0.000    +0.066    449      --      --              `r18 <r18_echo_column.rst>`_
r18e   corr_top    sign-off, GDS  +0.273   0.000    +0.049    497      2       459,800         `r18 <r18_echo_column.rst>`_
r19    corr_top    global route   +0.514   0.000    +0.041    378      --      --              `r21 <r21_top_clean.rst>`_
r20    corr_top    detailed route +0.059   0.000    +0.025    493      0       --              `r21 <r21_top_clean.rst>`_
r21    corr_top    sign-off, GDS  +0.269   0.000    +0.018    81       0       459,847         `r21 <r21_top_clean.rst>`_
r22    corr_sector sign-off, GDS  +1.067   0.000    +0.024    0        0       354,050         `r21 <r21_top_clean.rst>`_
r22    corr_top    sign-off, GDS  +0.344   0.000    +0.035    217      0       459,140         `r21 <r21_top_clean.rst>`_
r23    corr_sector sign-off, GDS  +1.067   0.000    +0.024    0        0       354,055         `r21 <r21_top_clean.rst>`_
r23    corr_top    sign-off, GDS  +0.442   0.000    -0.048    350      0       462,110         `r21 <r21_top_clean.rst>`_
r24    corr_sector detailed route +0.923   0.000    +0.018    0        0       --              `r24 <r24_outline.rst>`_
r24    corr_top    detailed route +0.247   0.000    +0.030    1,295    0       --              `r24 <r24_outline.rst>`_
r25    corr_top    detailed route +0.264   0.000    +0.058    914      0       --              `r24 <r24_outline.rst>`_
r27    corr_sector detailed route +1.023   0.000    -0.000    0        0       --              `r24 <r24_outline.rst>`_
r28    corr_sector sign-off, GDS  +0.976   0.000    +0.042    0        0       352,910         `r24 <r24_outline.rst>`_
r28    corr_top    sign-off, GDS  +0.355   0.000    +0.006    1,084    0       459,670         `r24 <r24_outline.rst>`_
r29    corr_top    slack only     +0.251   0.000    -0.132    --       0       --              `r24 <r24_outline.rst>`_
r30    corr_sector slack only     +0.958   0.000    +0.039    0        0       --              `r24 <r24_outline.rst>`_
r30    corr_top    slack only     +0.260   0.000    +0.048    --       0       --              `r24 <r24_outline.rst>`_
r31    corr_sector sign-off, GDS  +0.958   0.000    +0.039    0        0       352,914         `r24 <r24_outline.rst>`_
r31    corr_top    sign-off, GDS  +0.260   0.000    +0.048    1,075    0       460,705         `r24 <r24_outline.rst>`_
r32    corr_sector sign-off, GDS  +0.958   0.000    +0.039    0        0       352,914         `r24 <r24_outline.rst>`_
r32    corr_top    sign-off, GDS  +0.260   0.000    +0.048    1,075    0       460,705         `r24 <r24_outline.rst>`_
r33    corr_sector release        +0.958   0.000    +0.039    0        0       352,914         `r33 <r33_release.rst>`_
r33    corr_top    release        +0.260   0.000    +0.048    1,075    0       460,705         `r33 <r33_release.rst>`_
r34    corr_sector sign-off, GDS  +0.958   0.000    +0.039    0        0       352,914         `r33 <r33_release.rst>`_
r34    corr_top    sign-off, GDS  +0.260   0.000    +0.048    1,075    0       460,705         `r33 <r33_release.rst>`_
r35    corr_sector release        +0.958   0.000    +0.039    0        0       352,914         `r35 <r35_release.rst>`_
r35    corr_top    release        +0.240   0.000    +0.024    477      0       472,002         `r35 <r35_release.rst>`_
r36a   corr_top    slack only     +0.346   0.000    +0.012    --       --      460,590         `r37 <r37_release.rst>`_
r36b   corr_sector slack only     +0.857   0.000    +0.007    --       --      354,877         `r37 <r37_release.rst>`_
r36b   corr_top    slack only     +0.083   0.000    +0.042    --       --      455,880         `r37 <r37_release.rst>`_
r36c   corr_top    slack only     +0.421   0.000    +0.050    --       --      459,510         `r37 <r37_release.rst>`_
r36    corr_sector sign-off, GDS  +0.857   0.000    +0.007    0        0       354,877         `r37 <r37_release.rst>`_
r36    corr_top    sign-off, GDS  +0.421   0.000    +0.050    249      0       459,513         `r37 <r37_release.rst>`_
r37a   corr_top    slack only     -0.014   -0.014   +0.059    --       --      469,570         `r37 <r37_release.rst>`_
r37b   corr_top    slack only     +0.073   0.000    +0.008    --       --      476,990         `r37 <r37_release.rst>`_
r37c   corr_top    slack only     +0.159   0.000    -0.040    --       --      473,140         `r37 <r37_release.rst>`_
r37d   corr_top    slack only     +0.268   0.000    -0.001    --       --      460,470         `r37 <r37_release.rst>`_
r37e   corr_top    slack only     +0.396   0.000    +0.013    --       --      460,370         `r37 <r37_release.rst>`_
r37    corr_sector release        +0.958   0.000    +0.039    0        0       352,914         `r37 <r37_release.rst>`_
r37    corr_top    release        +0.346   0.000    +0.012    393      0       460,589         `r37 <r37_release.rst>`_
r38a   corr_top    slack only     +0.207   0.000    +0.047    --       --      460,614         `r38 <r38_release.rst>`_
r38    corr_sector release        +0.958   0.000    +0.039    0        0       352,914         `r38 <r38_release.rst>`_
r38    corr_top    release        +0.207   0.000    +0.047    431      0       460,614         `r38 <r38_release.rst>`_
r39    corr_sector sign-off, GDS  +0.971   0.000    +0.032    0        0       355,123         `r38 <r38_release.rst>`_
r39    corr_top    sign-off, GDS  -0.175   -0.266   +0.003    716      0       464,448         `r38 <r38_release.rst>`_
r40a   corr_top    slack only     +0.249   0.000    -0.008    --       --      464,410         `r38 <r38_release.rst>`_
r40b   corr_top    slack only     +0.019   0.000    +0.008    --       --      460,920         `r38 <r38_release.rst>`_
r40c   corr_top    slack only     +0.514   0.000    +0.015    --       --      459,680         `r38 <r38_release.rst>`_
r40d   corr_top    slack only     +0.518   0.000    +0.039    --       --      464,380         `r38 <r38_release.rst>`_
r40e   corr_top    slack only     +0.295   0.000    +0.048    --       --      464,530         `r38 <r38_release.rst>`_
r40f   corr_top    slack only     +0.249   0.000    +0.015    --       --      468,800         `r38 <r38_release.rst>`_
r41    corr_sector sign-off, GDS  +0.971   0.000    +0.032    0        0       355,123         `r38 <r38_release.rst>`_
r41    corr_top    sign-off, GDS  +0.295   0.000    +0.048    378      0       464,526         `r38 <r38_release.rst>`_
r42a   corr_sector slack only     +0.874   0.000    +0.024    --       --      355,570         `r38 <r38_release.rst>`_
r42a   corr_top    slack only     +0.546   0.000    +0.064    --       --      473,040         `r38 <r38_release.rst>`_
r42b   corr_top    slack only     +0.542   0.000    +0.016    --       --      472,930         `r38 <r38_release.rst>`_
r43c   corr_sector ECO slack only -11.069  -163.700 -0.997    --       --      --              `r43 <r43_eco1.rst>`_
r43c   corr_sector ECO slack only +0.688   0.000    +0.039    --       0       355,597         `r43 <r43_eco1.rst>`_
r43d   corr_top    ECO slack only +0.190   0.000    -0.644    --       0       461,746         `r43 <r43_eco1.rst>`_
r43d   corr_sector ECO slack only +0.529   0.000    +0.041    --       0       355,597         `r43 <r43_eco1.rst>`_
r43d   corr_top    ECO slack only +0.191   0.000    +0.048    --       0       461,746         `r43 <r43_eco1.rst>`_
r43e   corr_sector ECO sign-off   +0.529   0.000    +0.041    --       0       355,597         `r43 <r43_eco1.rst>`_
r43f   corr_sector ECO slack only +0.439   0.000    +0.041    --       0       354,883         `r43 <r43_eco1.rst>`_
r43f   corr_top    ECO slack only +0.189   0.000    +0.048    --       0       461,781         `r43 <r43_eco1.rst>`_
r43    corr_sector sign-off, GDS  +0.958   0.000    +0.039    0        0       352,914         `r43 <r43_eco1.rst>`_
r43    corr_top    sign-off, GDS  +0.207   0.000    +0.047    431      0       460,614         `r43 <r43_eco1.rst>`_
r43    corr_sector ECO release    +0.439   0.000    +0.041    --       0       354,880         `r43 <r43_eco1.rst>`_
r43    corr_top    ECO release    +0.189   0.000    +0.048    --       0       461,780         `r43 <r43_eco1.rst>`_
r44e   corr_sector ECO sign-off   +0.439   0.000    +0.041    --       0       354,880         `r44 <r44_eco1_resets.rst>`_
r44e   corr_top    ECO sign-off   +0.185   0.000    +0.048    --       0       461,910         `r44 <r44_eco1_resets.rst>`_
r44    corr_sector sign-off, GDS  +0.958   0.000    +0.039    0        0       352,914         `r44 <r44_eco1_resets.rst>`_
r44    corr_top    sign-off, GDS  +0.207   0.000    +0.047    431      0       460,614         `r44 <r44_eco1_resets.rst>`_
r44    corr_sector ECO release    +0.439   0.000    +0.041    --       0       354,880         `r44 <r44_eco1_resets.rst>`_
r44    corr_top    ECO release    +0.185   0.000    +0.048    --       0       461,910         `r44 <r44_eco1_resets.rst>`_
r45c   corr_top    ECO route      --       --       --        --       2       --              `r45 <r45_topmetal2.rst>`_
r45d   corr_sector ECO sign-off   +0.439   0.000    +0.041    --       0       354,882         `r45 <r45_topmetal2.rst>`_
r45d   corr_top    ECO sign-off   +0.185   0.000    +0.048    --       0       461,908         `r45 <r45_topmetal2.rst>`_
r45    corr_sector sign-off, GDS  +0.958   0.000    +0.039    0        0       352,914         `r45 <r45_topmetal2.rst>`_
r45    corr_top    sign-off, GDS  +0.207   0.000    +0.047    431      0       460,614         `r45 <r45_topmetal2.rst>`_
r45    corr_sector ECO release    +0.439   0.000    +0.041    --       0       354,882         `r45 <r45_topmetal2.rst>`_
r45    corr_top    ECO release    +0.185   0.000    +0.048    --       0       461,908         `r45 <r45_topmetal2.rst>`_
====== =========== ============== ======== ======== ========= ======== ======= =============== ===============================

2. Sign-off record
==================

``signoff.csv`` holds the main figures of each level's last whole sign-off
run. It is written by ``signoff run signoff/LEVEL.toml --record`` and read
by the next run, which fails its record check when a figure moves by more
than 2%. ``excerpts/`` keeps the lines of each whole run's report that the
records quote.
