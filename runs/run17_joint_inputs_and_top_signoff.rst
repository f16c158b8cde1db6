Run 17: the layout timer's joint inputs, and the top's sign-off over the area-recovered slice
=============================================================================================

The layout's timer reads a gate's joint inputs
----------------------------------------------

The layout's own routed check of the slice read -12.7 ps of setup at SS in
``func`` and ``scan_capture`` where sign-off reads +1.2 ps on the same
database, and runs 13 and 15 had ruled out the extraction and the clock
gate's ``when`` condition. The layout's timer times the inputs of a gate that
carry one signal as switching together, by default, and OpenSTA, on which the
sign-off command's timing stands, times each input alone.
``make joint-inputs-slice`` and ``make joint-inputs-top`` read the final
database of a level with the routed check's inputs (``func``, SS, the
sign-off extraction) both ways. On the build of run 14::

    # kdpd_slice, mode func, SS, sign-off extraction; slack in ps
    joint_inputs 1: worst -12.7 total -85.2
    joint_inputs 0: worst 1.0 total 0.0

    # kdpd_top, mode func, SS, sign-off extraction; slack in ps
    joint_inputs 1: worst 5.2 total 0.0
    joint_inputs 0: worst 5.5 total 0.0

and on the slice of run 16, -12.7 and +1.2 ps. The worst path of the slice
runs from the twiddle generator's weight register of the transform's fourth
stage through an AO33x2 into 16 loads, whose six inputs carry three register
bits, each once true and once inverted::

    joint inputs switching together
     3    1.8   26.9   16.4  399.4 v rebuffer9809/Y (INVx1_ASAP7_75t_SL)
                26.9    0.1  399.6 v _105100_/B1 (AO33x2_ASAP7_75t_SL)
    16   12.2   61.4   76.9  476.4 v _105100_/Y (AO33x2_ASAP7_75t_SL)
                             -12.7   slack (VIOLATED)

    each input alone, the same stage (-through _105100_/Y)
    16   12.2   59.4   66.2  466.6 v _105100_/Y (AO33x2_ASAP7_75t_SL)
                              11.1   slack (MET)

The 66.2 ps against 77.0 that run 13 put down to the extraction is this
stage. Sign-off times the inputs one by one, so the slice is signed off at
+1.2 ps; the layout's reading, which counts the inputs switching together, is
the stricter one and stays in the routed check, with the slice's pending row
naming the cause. The switching-together delay of such gates is not judged by
sign-off, which leaves up to 13.9 ps of the slice's margin on these paths
unaccounted for; that is listed in the README's open items.

The top's whole sign-off over the area-recovered slice
------------------------------------------------------

Run 16 recovered area on the routed slice (58.96% utilization, slice
SIGNOFF PASS at commit ``2c0f934``) and laid the top out again over it, on
the branch ``area-recovery``. The top's whole sign-off ran on that build at
commit ``47b09ea``, with a clean tree, at ``-j 6`` (109 minutes)::

    PASS  bench        15 of 15 items passed, 122 s
    PASS  mutants      2 of 2 items passed, 1454 s
    PASS  lvs          7 of 7 items passed, 2313 s
    PASS  crossings    11 of 11 items passed, 2481 s
    PASS  slack        51 of 51 items passed, 2892 s
    PASS  power        4 of 4 items passed, 3139 s
    PASS  ir           2 of 2 items passed, 5700 s
    PASS  drc          3 of 3 items passed, 6507 s
    figures: cell_area_um2=9805.6 wire_length_um=7.5837e+05 power_mw=714.38
      setup_slack_ns=0.004173 hold_slack_ns=0.003183
    SIGNOFF PASS kdpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup end at SS is a capture input (``cap_data[141]``, +4.2 ps),
then the merge's output route (+4.7 ps); the worst hold at FF is in the
coefficient output's set store (+3.2 ps). Static IR drop is 1.18% on VDD and
1.20% on VSS at ``u_slice_3``. On the same database the layout's timer reads
the 516 capture input ends at +4.2 ps of setup and +17.1 ps of hold at SS,
and +14.4 ps of hold at FF, each input timed alone.

The project's own checks on this build, at the same commit:

::

    make check-utilization      58.96%, ok base freeze window 58.5% to 59%
    make checks                 lint 0 warnings; SLVT slice 26.5%, top 6.2%;
                                four-state check passes on the RTL, the
                                synthesized and the routed netlist of
                                both levels;
                                scan shift 4 of 4 and 37 of 37 chains
    make equiv-slice            proved equal, exit 0
    make equiv-top              proved equal, exit 0
    make check-routed-slice     misses only what is listed as open (2)
    make check-routed-top       misses only what is listed as open (3)
    make test-checks, test-check-routed, test-equiv    pass

Against run 14 the top holds 18,925 hold buffers and 62,153 cells, where it
held 10,659 and 54,375, and sign-off reads 9,806 um2 and 714.4 mW against
9,206 um2 and 712.8 mW. The SLVT share fell from 27.4% to 6.2%. Following each
chain of hold buffers to its first load that is not one (a probe of the
final databases, not part of the project)::

    first load             run 14    run 16
    u_coef_output           5,517     7,296
    u_merge                 1,019     2,860
    u_tap_sum               2,048     1,806
    u_capture               1,644     1,584
    other top registers        90        40
    gates, not registers       339     5,330
    total                  10,657    18,916

The rise is in the coefficient output, the merge, and chains that end on
gates rather than on registers. Why the hold repair placed them so on the
new placement was not traced.

Flat timing and the clock report
--------------------------------

Every session of ``make flat-timing`` and ``make clock-report`` ran on this
build: each level alone in every mode at SS and FF, and the top with its
eight slices' netlists and parasitics (each slice instance by
``read_spef -path``), two sessions side by side at 4 threads each, some 12
minutes a flat session. Worst slack in ps in func
(``build/kdpd_top/reports/flat_timing.txt``; across the edge is the worse of
into and out of the slices)::

    check  corner  inside the slices  top's own paths  across the edge  all
    setup  SS      +1.3               +4.2             +10.6            +1.3
    hold   SS      +30.1              +16.8            +60.7            +16.8
    setup  FF      +295.0             +94.7            +304.2           +94.7
    hold   FF      +7.7               +3.2             +24.9            +3.2

In scan_shift the flat sessions read setup +150.5 ps at SS and hold +24.9 ps
at SS and +3.2 ps at FF in the top; in scan_capture setup +1.3 ps at SS
(inside the slices) and +295.0 ps at FF, hold +24.9 ps at SS and +3.2 ps at
FF. Every session agrees with each level's own sign-off: the slice's +1.3 ps
of setup at SS and the top's +4.2 ps, hold at FF +3.2 ps in the top and +7.7
ps inside the slices.

The clock report's flat sessions place the capture input registers at
474.7 ps mean at SS (6.7 ps of skew among them) and 285.3 ps at FF, against
567.0 and 348.7 ps for the top's own registers, and the slices' registers at
515.9 to 534.8 ps mean at SS (29.8 ps of skew inside each slice). Paths from
the top into the slices see -37.8 ps of clock skew on average at SS (capture
minus launch, -66.7 ps at worst) and paths out of the slices +33.3 ps; at FF
-21.6 and +19.5 ps. In run 14 the same paths saw -23.3 ps on average at SS
and -57.4 ps at worst, with the slices' registers at 527.9 to 539.9 ps and
the top's at 565.3 ps: the slices' trees are clocked up to 12 ps earlier
here, and hold across the edge at FF stays at +24.9 ps. The macros' clock pins
arrive at 563.3 ps mean at SS across the eight slices.

The branch was merged into ``main`` after these results.

A clean build
-------------

The slice's and the top's sign-off ran on a build folder whose stages had
been rerun as their inputs' content changed. The merged commit ``189a0f1``
was then built into an empty folder (``make finish-slice finish-top``, 12
minutes 42 seconds at 8 threads a stage). Its SHA-256 sums equal those of the
signed-off build for every hand-off file compared: both levels'
``synth.v``, ``final.def``, ``final.gds`` and ``final.v``, the slice's views
at SS, TT and FF and the top's abstract of the slice, and so equal the input
sums that the top's sign-off report records (``final.def`` ``91eae1af...``,
``final.gds`` ``6363eb82...``, the slice's ``final.gds`` ``0b5ab739...``).


The routed slice of run 16, as signed off (``make picture-slice``, reduced
to 400 pixels), and the routed top is ``pictures/run16_top_routed.png``:

.. image:: pictures/run16_slice_routed.png
   :width: 400
