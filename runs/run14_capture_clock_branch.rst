Run 14: the capture input registers on a clock branch of their own
==================================================================

Run 13 left the top at -38.5 ps of setup at SS in func (sign-off), led by
all 512 capture data inputs. This run gives the capture input registers the
clock branch that the plan asks for, keeps a buffer at every port, and
mends scan links that the setup ECO leaves short of hold. The RTL, the
constraints and the slice are unchanged; the slice was rebuilt from a clean
build folder and signed off again.

Why the capture inputs missed
-----------------------------

The port budgets count from the mean clock arrival of the registers, and
the capture inputs may change from 0 to 480 ps after it, so the data stand
still only in the last 260 ps of the period. Layout timing of the run-13
database on the sign-off extraction, worst capture input::

    SS  reference register (late)   632.6   capture register (early)  543.0
        cap_data[67] 480.0 + port 3.2 + seven hold buffers 157.2
        uncertainty 25.0, setup time 22.9                      slack  -37.9
    FF  reference register (early)  335.1   capture register (late)   392.5
        the same seven buffers                                  71.5
        uncertainty 8.0, hold time 2.6                          slack   +4.8

A register at the mean samples at the very start of the next change, so FF
needs some 70 ps of hold buffers, which SS pays about twice over. The
derates take 5% of some 600 ps of latency on each side at each corner, with
no common-path credit against the reference register.

The branch
----------

``flow/top_cts.tcl`` takes the clock pins of the 514 capture input registers
(``pin_data``, ``pin_valid``, ``pin_last``) off the clock net before the main
tree is built, builds the main tree, and then a tree of their own from a
root buffer at the ``clk`` pin, with BUFx4 delay buffers ahead of it until
the branch sits no more than 65 ps before the mean of the other registers
at SS on the placement's estimate. Each delay buffer moves the branch by
about 24 ps at SS and 16 ps at FF. The registers are listed to sign-off as
clocked apart for pin timing (``[[timing.offset]]`` in
``signoff/kdpd_top.toml``); ``cap_ready`` comes from ``ready`` and
``pin_enable``, which stay on the main tree.

Trials, each the whole top flow from the tree on, read on the sign-off
extraction of the final database (worst capture input, and the top's worst
setup at SS and hold at FF in func)::

    delay buffers  offset (est.)  capture setup SS  capture hold SS  capture hold FF  top setup SS  top hold FF
     8             105.9          -7.4 (tree stage, estimate)        +29.7 (estimate)    --            --
     9              81.7          -1.8               --               +39.5             -1.8          -1.4
    10              57.6         +19.6               -3.4             +5.6              +5.1          +1.5
    10, port buffers kept, mend   +12.2              +9.3             +11.9             +5.2          +3.3

With ten delay buffers and no hold chains, global routing's setup repair
took out the input buffers of 465 capture inputs, which then drove the
register pins straight from the port: sign-off wants a buffer at each port
that switches, and hold at SS fell to -3.4 ps. The nets between the ports
and their buffers are now kept (``setDoNotTouch``) from the tree stage on,
and the hold ECO keeps the buffer at each pin whatever its name (one capture
input had only a buffer named as a hold buffer). With a buffer on each
input, the capture inputs keep about 12 ps of setup and 9 ps of hold at SS
and 12 ps of hold at FF: the derates bind hold at SS as much as setup, so
the window at SS is some 20 ps wide, and one delay buffer more or less
moves the branch by more than that.

The setup ECO sized ``u_merge.rotated3[2][0]`` up to SDFHx4, whose faster
clock-to-output left the scan link to ``u_merge.odd2_real[0][0]/SI`` at
-2.0 ps of hold at FF with no buffer on it for the swap to take back. The
last swap stage (``flow/top_swap_again.tcl``) now puts an RVT buffer ahead
of each scan input still under its margin, legalises only the new cells,
routes only the nets that changed, and reads the sign-off extraction again:
two buffers, worst hold at FF +3.3 ps. Its router report
(``14_swap_drc.rpt``) is now the one that the routed check reads.

The routed check of the top now reads the sign-off extraction, as the ECO
stages do: on this database the layout tool's own extraction read setup at
SS 8 ps worse (-3.1 ps) and the capture inputs' hold at SS 15 ps worse
(-5.7 ps) than the sign-off extraction.

The kept build
--------------

Stage summaries (layout timing; 13_setup at SS, the swap stages at FF, on
the sign-off extraction, and the last on the layout's own)::

    7_cts     setup wns -103.1 tns  -4297.8  hold wns   1.7
    8_grt     setup wns  -60.9 tns -30523.1  hold wns   1.0
    11_swap   hold wns   2.6  swapped, FF alone (11,126 SLVT, 2 LVT, 27 RVT)
    12_eco    hold wns   2.6  pass 1 routed, FF alone (500 removed)
    13_setup  setup wns   5.2  logic on late paths SLVT (26 cells resized, none to SLVT)
    14_swap   hold wns   3.3  scan links mended, FF alone (2 buffers)
    final     setup wns  -3.1 tns    -13.7  hold wns   2.9  extracted, with fill

Clock arrival at the registers (final database, layout extraction)::

    SS  clk registers     14611  mean  546.8  min  475.5  max  580.2
    SS  capture port        516  mean  481.1  min  475.5  max  556.1
    FF  clk registers     14611  mean  336.5  min  285.0  max  367.6
    FF  capture port        516  mean  289.6  min  285.0  max  343.3

The capture port group holds the 514 branch registers and the two
``cap_ready`` registers on the main tree, hence its maximum.

Routed check (``make check-routed-top``, sign-off extraction), worst slack::

    setup/func/SS  +5.2 ps   hold/func/SS  +9.3 ps   hold/func/FF  +3.3 ps
    setup/scan_capture/SS  +5.2 ps   setup/scan_shift/SS  +129.0 ps
    hold/scan_shift/SS  +19.7 ps     hold/scan_shift/FF  +3.3 ps

Own checks on this build: scan shift through all 37 chains of the top, the
four-state reset check of the top, the top's final netlist proved equal to
the RTL (``make equiv-top``), and the SLVT share of the top at 27.4% of
54,375 cells against the limit of 28%. Of the top's 10,655 hold buffers,
10,626 are SLVT: the swap stage, written for the input chains of run 13,
still takes every hold buffer to SLVT where hold allows, which now buys
little setup and costs leakage; that stays as it is in this run.

Sign-off
--------

Both levels were built from an empty build folder (``make signoff-build``
at commit ``d887ce7``). The top's stages from the tree on were then built in
a trial build folder with the changes above and copied in; ``make
finish-top`` at commits ``5de6dbf`` and ``2d4acb2``, whose tree stage differs
from the trial's only in comments, ran the tree stage again, which wrote the
same database, so the later stages stood as built. The GDS
merge writes no time into the file any more, so a GDS written again from the
same database keeps the bytes that a sign-off run has judged.

``signoff run signoff/kdpd_slice.toml -j 6 --record`` on commit ``d887ce7``::

    PASS  slack        54 of 54 items passed, 967 s
    figures: synth_cells=89752 die_area_um2=39923 core_area_um2=39461 cell_area_um2=15323
      wire_length_um=7.7189e+05 power_mw=85.853 period_ns=0.74 setup_slack_ns=0.00121
      hold_slack_ns=0.005958 timed_endpoints=85581 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS kdpd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice's figures equal those of runs 12 and 13.

The top's first whole run (``-j 6 --record``, commit ``1dd99c9``) passed
every check but one::

    FAIL  slack        51 of 52 items passed, 3535 s
        fail pending/setup/*: nothing fails under the pending row kdpd_top:slack:setup/*: remove the row
    PASS  clocks       18 of 18 items passed, 5231 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL kdpd_top (not signed off): 28 passed; failed: slack

The setup row of run 13 was taken out of ``signoff/pending`` and the whole
run repeated on the same build (commit ``2d4acb2``, which differs from
``1dd99c9`` only in that row, a comment of the tree stage, the plan and the
design review)::

    PASS  electrical   28 of 28 items passed, 3278 s
    PASS  slack        51 of 51 items passed, 3280 s
    PASS  ir           2 of 2 items passed, 3484 s
    PASS  clocks       18 of 18 items passed, 5291 s
    PASS  routing      5 of 5 items passed, 5717 s
    PASS  drc          3 of 3 items passed, 5748 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_block_cycles=511.1 bench_lanes=2 bench_solve_cycles=17923 synth_cells=33856
      die_area_um2=3.899e+05 core_area_um2=3.8874e+05 cell_area_um2=9206.3 wire_length_um=7.3793e+05
      power_mw=712.78 period_ns=0.74 setup_slack_ns=0.005514 hold_slack_ns=0.003237
      timed_endpoints=92596 exceptions=18 excepted_endpoints=7430 max_delays_ns=21.24
      block_lane_cycles=1022.2
    SIGNOFF PASS kdpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst hold by mode and corner in that run's reports: func at SS +8.9 ps
(``u_capture.pin_data[283]``), at FF +3.2 ps (a scan input of
``u_coef_output``); scan_capture and scan_shift at SS +19.7 ps. Setup at
SS is +5.5 ps, against -38.5 ps in run 13, and the project's own timing on
the sign-off extraction read +5.2 ps. ``power_mw`` now counts the slices
too, since ``levels`` passed in the same run.

The clock check passes with the capture input registers listed as clocked
apart. The project's clock report on this build (the top with the slice's
views, sign-off extraction, func) reads the 514 capture input registers at
483.0 ps mean at SS (10.4 ps of skew among them) against 565.3 ps for all
registers, and 291.8 ps against 352.5 ps at FF.

Flat timing and the clock report
--------------------------------

Both now read the top's sign-off extraction, as its routed check does. On
this build the sessions of each level alone ran (the slice with its own
parasitics, the top with the slice's views, every mode at SS and FF), and
the clock report's sessions of each level alone. Of the flat sessions of
the top with its eight slices (each slice instance by ``read_spef -path``),
those of func and scan_shift at SS and FF ran, some 12 minutes each. Those
of scan_capture and the clock report's flat sessions ran in a later session
on the same build (``make flat-timing clock-report``), with every other
session repeated, and gave the same figures. Worst slack in ps (``build/kdpd_top/reports/timing/flat-func-*.tsv``;
across the edge is the worse of into and out of the slices)::

    check  corner  inside the slices  top's own paths  across the edge  all
    setup  SS      +1.2               +5.5             +7.0             +1.2
    hold   SS      +30.1              +8.9             +57.6            +8.9
    setup  FF      +295.0             +91.6            +308.2           +91.6
    hold   FF      +7.7               +3.2             +22.9            +3.2

In scan_shift the flat sessions read setup +129.2 ps at SS and hold +19.7
ps at SS and +3.2 ps at FF in the top, +7.7 ps of hold at FF inside the
slices and +21.7 ps into them.

Flat timing agrees with each level's own sign-off: the slice's +1.2 ps of
setup at SS and the top's +5.5 ps, and hold at FF +3.2 ps in the top and
+7.7 ps inside the slices, against +6.0 ps for the slice alone.

In scan_capture the flat sessions read setup +1.2 ps at SS (inside the
slices) and +295.0 ps at FF, hold +19.7 ps at SS and +3.2 ps at FF, as in
func. The clock report's flat sessions place the slices' registers at 527.9
to 539.9 ps mean at SS (29.8 ps of skew inside each slice) against 565.3 ps
for the top's own registers, so paths from the top into the slices see
-23.3 ps of clock skew on average (capture minus launch, -57.4 ps at worst)
and paths out of the slices +22.9 ps; at FF -13.2 and +15.2 ps. The macros'
clock pins arrive at 571.3 ps mean at SS across the eight slices.
