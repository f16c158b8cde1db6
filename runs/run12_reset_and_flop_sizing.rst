Run 12: slice reset registers, scan-flop sizing in the slice ECO, and trials
============================================================================

Run 11 left setup open at both levels: the slice at -6.0 ps at SS (sign-off),
the top at -154.4 ps, led by the one ``slice_rst_n`` register that drove all
eight slices. This run makes one RTL change in the top and one change in the
slice's ECO stage, rebuilds both levels from their changed stages by make,
and records three top trials that were not kept.

Slice: scan-flop sizing in the ECO
----------------------------------

The slice's last misses started at twiddle registers. Synthesis keeps the
scan flops out of its choice of cells (``SDF*`` is barred there, since the
flops become scan flops only in the layout), and the layout's stages took over
the same list, so the resizer could never size an ``SDFHx1`` once it was in.
In the layout's own timing of the run-08 database at SS, the worst path::

    u_front.u_fft.g_stage[3].g_twiddle.u_twiddle.wr[2]$_DFF_P_/QN (SDFHx1)   83.3
    rebuffer4505/Y (BUFx3)  ...  _105100_/Y (AO33x2, fanout 16)  71.4
    ...
    u_front.u_fft.g_stage[3].g_twiddle.ir_low[18]$_DFF_P_/D           -21.6 slack

The ECO stage now allows ``SDFHx2`` to ``SDFHx4`` (same pins as ``SDFHx1``)
for its sizing. Trials on the same routed slice, layout timing after the
ECO's extraction:

=========================================  ==========  =========  ===========
ECO variant                                WNS (ps)    area um2   utilization
=========================================  ==========  =========  ===========
before (run 08)                            -8.3        15,429.5   58.97%
scan flops sized from placement on         +2.7        15,654.7   59.82%
ECO may size to SDFHx2 and x3              -8.0        15,430.4   --
ECO may size to SDFHx2 to x4 (kept)        +0.8        15,443.1   59.01%
ECO may size to SDFHx1 to x4               +3.9        15,444.0   --
kept variant, then power recovery at 5%    +0.9        15,443.1   --
=========================================  ==========  =========  ===========

Sizing from placement on would leave the frozen base outside its window, and
without ``SDFHx4`` the ECO gains nothing, so the kept variant sizes 128 flops
to x4, 59 to x3 and 29 to x2. ``signoff run --only slack`` on the rebuilt
slice read +1.2 ps at SS (54 of 55 items passed, the last failing only because
the pending row for setup had nothing under it; the row is removed).

The cost is a miss of the project's own utilization check: the routed base
reads 59.01% (``make check-utilization``), 0.01 point above the upper end of
its freeze window (58.5% to 59.0%). The plan asks for 59% within half a
point; the window's upper end of 59.0% keeps the final revision's 64% in
reach. The check stays as it is and stands open in the README; power recovery
after the sizing (last row) took back no area.

Top: one reset register for each slice
--------------------------------------

``slice_rst_n`` became eight registers, one for each slice, and one more for
the capture port's ``slices_ready``; the reset still reaches the slices two
stages after the core reset. The top's function checks (``signoff run --only
lock,design,bench,mutants,coverage``) passed on the change: bench 15 of 15,
coverage 3 of 3, mutants 2 of 2, with survivors 5, 6, 27, 91, 102 and 109,
all answered in run 10 (survivor 30 of run 10 is now killed).

The mending stage had a fixed list of six nets that run 09's extraction found
shorted. Their names were gone from the new netlist and the stage stopped on
the first one. The list is now empty, markers left after the router's mending
stop the stage, and a trial extraction after the database is written stops it
on a short. The new routing left no marker and extracted cleanly.

The layout's own timing, committed flow:

==========================  ===========  ==========  =========  ===========
stage                       WNS (ps)     TNS (ns)    hold (ps)  cells
==========================  ===========  ==========  =========  ===========
run 11, final               -142.4       -43.7       -7.4       77,759
run 12, tree repaired       -119.0       -37.3       +0.8       65,374
run 12, global route        -112.9       -44.5       +0.5       72,478
run 12, final               -102.0       -36.7       +1.8       72,291
==========================  ===========  ==========  =========  ===========

The 562 failing endpoints of the final database at SS in func:

=============================================  =========  ==========
paths                                          endpoints  worst (ps)
=============================================  =========  ==========
capture data inputs to their pin registers     512        -114.2
``cap_valid`` and ``cap_last``                 2          -62.4
tap sum stages                                 23         -60.4
merge stages                                   25         -28.1
=============================================  =========  ==========

The slice reset, the slices' status outputs, ``coef_ready`` and the paths into
the slices' control inputs no longer miss.

Top trials not kept
-------------------

Each started from the same RTL and ran the whole top flow at four threads;
figures are the layout's timing of the final database at SS.

==================================================  ==========  ==========
trial                                               WNS (ps)    TNS (ns)
==================================================  ==========  ==========
scan flops sized from placement on                  -147.2      -71.0
and the tree builder's skew bounded at 30 ps        -157.5      -72.3
and area priced lower in repair (20% a point)       -151.9      -68.4
==================================================  ==========  ==========

In the first trial the tree came out with some 80 ps between launching and
capturing registers of one tap-sum stage (680.7 against 599.4 ps at SS), and
the capture inputs missed by 143.9 ps. The skew bound left hold misses at
global route that repair would not take setup slack for (-25.3 and -35.9 ps),
which the hold ECO then met. None of the three came near the committed flow,
whose result above is kept. The top's results move by tens of picoseconds
between netlists that differ by a few registers, so one trial each does not
rank these settings; they are recorded, not ruled out.

The capture inputs
------------------

The capture inputs miss because of the reference register. At SS the launch
counts from the register nearest the mean arrival (late, +5%) and the capture
register is early (-5%): about 60 ps of the 235 ps in the block go to the
derates on some 600 ps of latency. At FF the same derates ask for some 36 ps
of hold, which takes hold buffers that cost about 2.3 times as much at SS.
A shorter tree for the capture registers alone does not help here, since the
budget counts from the mean arrival of all registers, not from the capture
register's own.

Sign-off
--------

The slice's whole run (``-j 6``), on the rebuilt slice::

    PASS  slack        54 of 54 items passed, 1049 s
    PASS  clocks       15 of 15 items passed, 2030 s
    PASS  drc          3 of 3 items passed, 1529 s
    figures: ... cell_area_um2=15323 ... power_mw=85.853 period_ns=0.74
      setup_slack_ns=0.00121 hold_slack_ns=0.005958
    SIGNOFF PASS kdpd_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

Its mutants check left the survivors 16, 20, 92, 97, 101, 104 and 108,
answered in run 10.

The top's whole run (``-j 6``, about 98 minutes), after the slice's::

    OPEN  slack        49 of 51 items passed, 2503 s
          fail setup/func/SS: -0.10558 ns, cap_data[343] to
          u_capture.pin_data[343]$_DFF_P_/D; 552 of 30729 endpoints miss,
          by 40.22 ns in all
          fail setup/scan_capture/SS: -0.043291 ns,
          u_tap_sum.column_real[0][0]$_DFF_P_/QN to
          u_tap_sum.half_real[0][20]$_DFF_P_/D; 38 of 30725 endpoints miss
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=33856 ... cell_area_um2=9131.6 power_mw=711.95
      setup_slack_ns=-0.10558 hold_slack_ns=0.001987
    SIGNOFF OPEN kdpd_top (not signed off): 28 passed; open: slack

Every other check passed, among them ``equiv``, ``crossings``, ``clocks``,
``drc`` and hold in every mode and corner (worst +2.0 ps). The figures of
both runs are in ``runs/signoff.csv``.

The project's own checks on this build: equivalence of both final netlists
to the RTL (``make equiv-slice equiv-top``, both proved), scan shift through
all chains of both levels (37 chains at the top, 3,653 flops in the longest
core chain), the four-state reset check at both levels, SLVT share (slice
26.5%, top 6.6%) and the routed checks of both levels, which miss only what
``signoff/pending`` lists. ``make check-utilization`` fails at 59.01%, as
above.

Flat timing
-----------

``make flat-timing`` on this build (both final netlists, the top's SPEF and
each slice's by ``read_spef -path``), every mode at SS and FF:

=============  ======  =============  ============  ==========  ============
mode           corner  inside, alone  inside, flat  top, views  across, flat
=============  ======  =============  ============  ==========  ============
func setup     SS      +1.2           +1.2          -114.1      +4.8
func setup     FF      +301.2         +295.0        +70.5       +305.1
func hold      SS      +30.1          +30.1         +23.7       +49.2
=============  ======  =============  ============  ==========  ============

Flat timing agrees with each level's own timing at SS; inside the slices,
FF setup reads 6.2 ps less flat, with some 300 ps to spare. Its slice-alone
session, one corner loaded, reads +1.2 ps at SS as sign-off does, while the
routed check, which loads SS and FF in one session, reads -18.5 ps on the
same database; which setting of that session moves it was not found.

Not done on this build: the clock arrival report (``make clock-report``)
was stopped by a time limit of 40 minutes while the flat runs shared the
machine, so the report in the build folder is still that of run 11. The CI
pieces were not run locally on this build.
