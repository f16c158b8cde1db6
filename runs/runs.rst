Runs
====

One row per run that decided something. Slack is at SS, 0.63 V, 100 C with
5% OCV unless the record says otherwise. Area is standard-cell area without
the macros. A dash is a figure that the run did not produce.

=====  ==========  ======================  =========  ==========  =========  ========  =====  ===========
run    level       stage reached           WNS (ps)   TNS (ns)    hold (ps)  overflow  DRC    area (um2)
=====  ==========  ======================  =========  ==========  =========  ========  =====  ===========
01     slice       synthesis               -162       -93.6       --         --        --     12,567
01     top         synthesis (own logic)   --         --          --         --        --     5,862
02     slice       placement (ideal clk)   +3.0       0.0         --         --        --     14,436
02     slice       placement, trial tree   -129       -35.9       -79        --        --     14,436
03     slice       clock tree, repaired    -39.6      -12.7       +7.8       --        --     15,307
03     slice       global route            -26.7      -17.8       +4.5       0         --     15,424
03     slice       detailed route          -25.4      -10.5       +9.1       0         0      15,424
03     slice       routed, sign-off        -19.9      -5.6        +9.2       --        --     15,424
04     top         placement (ideal clk)   -550.7     -3,243      --         --        --     8,388
04     top         placement, final        -20.2      -0.06       --         --        --     8,445
06     slice       ECO on the route        -16.2      -5.31       +9.1       0         0      15,425
06     slice       ECO, sign-off slack     -12.0      -2.28       +9.2       --        --     15,425
07     slice       detailed route          -25.4       -9.39       +8.7        0         0      15,428
07     slice       ECO, leakage bound 10   -8.3        -0.62       +8.6        0         0      15,430
08     slice       ECO, sign-off slack     -6.0        -0.07       +5.8        --        0      15,309
09     top         clock tree, repaired    -255.9     -41.9       +0.8        --        --     9,255
09     top         global route            -187.4     -91.0       +0.8        0         --     10,296
09     top         routed, mended          -224.7     -96.8       -7.4        --        0      10,296
09     top         routed, sign-off        -226.6     --          met         --        --     --
11     top         hold ECO, routed        -142.4     -43.7       -7.4        --        0      10,146
11     top         hold ECO, sign-off      -154.4     --          +1.3        --        --     --
12     slice       ECO, flops sized        +0.8        0.0        +7.7        0         0      15,443
12     slice       sign-off                +1.2        0.0        +6.0        --        0      15,323
12     top         global route            -112.9     -44.5       +0.5        0         --     9,682
12     top         hold ECO, routed        -102.0     -36.7       +1.8        --        0      9,667
13     top         ECOs on sign-off RC     -37.9      -9.69       +2.0        --        0      9,674
13     top         sign-off                -38.5      -10.8       +2.0        --        0      9,139
14     top         capture branch, ECOs    +5.2       0.0         +3.3        --        0      9,741
14     top         sign-off                +5.5       0.0         +3.2        --        0      9,206
15     top         12 um, placed           -1,868.5   --          --          --        --     --
15     top         12 um, global route     --         --          --          365       --     --
16     slice       area recovery           +0.9       0.0         +7.7        0         0      15,429
16     slice       sign-off                +1.3       0.0         +6.0        --        0      15,308
16     top         routed check            +4.2       0.0         +3.2        --        0      10,341
17     top         sign-off                +4.2       0.0         +3.2        --        0      9,806
18     slice       synthesis, one lane     -173       -218.5      --          --        --     11,926
18     top         synthesis, one lane     -38.6      -2.44       --          --        --     6,202
18     slice       one lane, global route  -186.2     -339.6      -2.9        --        --     15,794
18     slice       one lane, routed        -244.3     -306.4      -3.7        --        0      15,794
19     slice       one lane, global route  -55.6      -67.3       +2.0        0         --     15,146
19     slice       one lane, routed ECO    -3.2       -0.08       +5.6        --        0      15,334
19     slice       one lane, timing group  -0.4       -0.0006     met         --        --     --
19     slice       one lane, sign-off      -0.4       -0.0006     +6.5        --        0      15,213
19     slice       one lane, delayed ECO   -4.8       -0.12       +4.3        --        0      15,368
19     top         one lane, 1st routed    -95.0      -0.89       -11.9       --        --     10,021
19     top         one lane, gated branch  -283.8     -33.1       -44.9       --        --     10,680
19     top         one lane, pin gate      -251.3     -39.2       +2.0        1         --     10,017
19     top         one lane, 4th routed    -22.0      -0.75       -4.9        1         0      9,965
19     top         hold delay cells        -9.1       -0.06       +4.9        --        --     9,927
20     slice       one lane, higher price  -1.6       -0.008      +2.9        --        --     15,385
20     slice       one lane, timing group  +2.0       0.0         +2.0        --        --     --
20     top         one lane, builder       -75.9      -19.06      -2.7        --        --     10,570
20     top         one lane, trunk 375     -108.6     -1.87       +2.2        --        --     9,914
20     top         one lane, trunk 310     -22.9      -0.20       +1.7        --        --     9,640
20     top         one lane, late leaves   -114.6     -6.90       -0.9        --        --     9,915
20     top         one lane, inputs at FF  -51.2      -0.61       -0.9        --        --     9,920
20     top         one lane, timing group  -34.8      -0.31       +1.7        --        --     --
21     slice       sign-off                +1.3       0.0         +6.0        --        0      15,308
21     top         sign-off                +4.2       0.0         +3.2        --        0      9,806
22     slice       synthesis, balanced     -188.7     -340.4      --         --        --     12,164
22     slice       synthesis, speed goal   +2 (est.)  --          --         --        --     12,392
22     slice       detailed route          -23.5      -10.0       +3.6       --        --     15,119
22     slice       sign-off                +2.8       0.0         +9.0       --        0      15,072
22     top         first top, sign-off     -22.1      -0.08       +4.8       --        --     --
22     top         routed, own check       -5.1       -0.03       -2.0       --        --     10,264
22     top         sign-off (port skew)    +6.2       0.0         +3.2       --        0      9,933
23     top         1st branch, views       -37.5      -0.04       --         --        --     --
23     top         branch, routed check    +1.5       0.0         +2.9       --        0      10,224
23     top         branch, slice views     +4.4       0.0         +2.7       --        --     --
23     slice       sign-off                +2.8       0.0         +9.0       --        0      15,072
23     top         sign-off (record)       +4.4       0.0         +2.7       --        0      9,689
23     top         make signoff            +4.4       0.0         +2.7       --        0      9,689
=====  ==========  ======================  =========  ==========  =========  ========  =====  ===========

Records: ``run01_trial_synthesis.rst``, ``run02_slice_placement.rst``,
``run03_slice_route.rst``, ``run04_top_placement.rst``, ``run05_function_checks.rst``, ``run06_slice_eco_and_signoff.rst``, ``run07_slice_freeze.rst``, ``run08_slice_signoff.rst``, ``run09_top_route.rst``, ``run10_mutant_survivors.rst``, ``run11_top_hold_eco.rst``, ``run12_reset_and_flop_sizing.rst``,
``run13_hold_buffer_thresholds.rst``, ``run14_capture_clock_branch.rst``,
``run15_twelve_um_channel.rst``, ``run16_slice_area_recovery.rst``,
``run17_joint_inputs_and_top_signoff.rst``, ``run18_one_lane.rst``,
``run19_one_lane_layout.rst``, ``run20_one_lane_trunk.rst``, ``run21_resignoff.rst``,
``run22_mends_and_resignoff.rst``,
``run23_port_register_skew.rst``.
