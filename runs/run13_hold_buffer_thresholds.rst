Run 13: the top's hold buffers on faster thresholds, and ECOs on the sign-off extraction
========================================================================================

Run 12 left the top at -105.6 ps of setup at SS in func (sign-off), led by all
512 capture data inputs, with ``cap_valid``, ``cap_last``, the tap sum and the
merge behind them. This run changes only the top's layout stages after the
route; the RTL, the constraints and the slice are as in run 12.

What the capture inputs spend
-----------------------------

Layout timing of the run-12 database, on the sign-off parasitics, worst
capture input at SS (setup) and at FF (hold)::

    SS  reference register (late)  632.6   capture register (early)  543.7
        cap_data[343] 480.0 + port 2.6 + seven hold buffers (5 BUFx2, 2 BUFx4, RVT) 224.0
        uncertainty 25.0, setup time 23.1                      slack  -105.6
    FF  reference register (early) 326.7   capture register (late)   372.4
        the same seven buffers                                  91.0
        uncertainty 8.0, hold time 2.8                          slack   +24.2

The hold chain is most of the path. From FF to SS, with the 5% derates, the
RVT buffers slow by 2.2 to 2.5 times; SLVT buffers of the same function slow
by about 1.8 (the kit's tables: BUFx2 RVT 26.3 ps at SS against 14.4 at FF,
SLVT 17.3 against 10.8, at the smallest load and slew). A chain that holds
the same time at FF is about 30% shorter at SS in SLVT, and the threshold of a
cell changes neither its outline nor its pins, so no wire moves.

Extraction
----------

The layout tool's own extraction read the capture inputs' hold at FF up to
9 ps better than the sign-off parasitics on the same routing (``cap_data[343]``
+34.5 ps against +25.2 ps; setup at SS -113.7 against -105.0 ps). An OpenROAD
extraction from the routed DEF, with the cut resistances of the platform's RC
settings, gave a SPEF whose body equals the sign-off command's line for line.
The top's ECO stages now read that extraction (``flow/extract.tcl``), and the
project's one-corner timing on it came within 0.6 ps of sign-off at SS and
within 0.1 ps at FF on the run-12 database.

New stages after the route
--------------------------

==========  =====  =============================================================
stage       corner what it does
==========  =====  =============================================================
11_swap     FF     every hold buffer to SLVT; then, round by round, each end
                   under 3 ps of hold takes its last swapped buffer one step
                   back (SLVT, LVT, RVT); the scan ports' paths, timed only in
                   scan_shift, keep theirs
12_eco      FF     the hold ECO of run 11, now on the sign-off extraction and
                   after the swap: removes the input chains' buffers that still
                   leave 5 ps, and routes
13_setup    SS     sizing (scan flops may size, the capture registers and the
                   hold buffers keep theirs), then each cell of logic on a path
                   under 5 ps to SLVT; only sized cells are legalised and lose
                   their wires
14_swap     FF     the swap again on the new routing, which may also take the
                   logic cells of 13_setup back a step
==========  =====  =============================================================

Trials
------

Each row is the project's one-corner timing on the sign-off extraction of
the final database: worst setup at SS in func, then the capture data inputs,
``cap_valid`` and ``cap_last``, scan_capture, worst hold at FF, and the top's
SLVT share by the project's check.

====================================================  ========  ========  ========  ============  =========  ======
variant                                               func      capture   valid     scan_capture  hold FF    SLVT
====================================================  ========  ========  ========  ============  =========  ======
run 12 as built                                       -105.0    -105.0    -56.5     -43.3         +2.0       6.6%
run 12, every hold buffer swapped at 3 ps, no ECO     -40.5     -40.5     --        -39.2         +2.0       --
old hold ECO (20 ps, own extraction), swap, setup      -39.4     -39.4     -11.8     -7.7          +0.3       --
  ECO, swap (commit ``d92b94b``)
hold repair with SLVT buffers alone from the tree on  -54.6     --        --        --            -6.0       --
  (after 13_setup's first step)
hold ECO at 5 ps before the swap                      -52.6     --        --        --            --         --
  (after 13_setup's first step)
swap with no trimming after it                        -37.9     -37.9     -27.7     -7.7          +2.0       --
swap, then trimming at 5 ps (kept)                    -37.9     -37.9     -11.8     -7.7          +2.0       27.5%
kept, with the input chains rebuilt in SLVT at 5 ps   -32.0     -32.0     -17.0     -23.8         +3.1       --
kept, with the input chains rebuilt in SLVT at 1.5 ps -35.2     -35.2     -6.6      -17.4         +3.0       29.3%
====================================================  ========  ========  ========  ============  =========  ======

Removing an RVT hold buffer gives some 2.4 ps at SS for each ps of hold at
FF, swapping it to SLVT about 3.8, so the swap goes first and the trimming
after it. A repair that pads with SLVT buffers alone, from the tree on, took
13,520 buffers against 11,200 and left ends 6 ps short of hold that no swap
could mend. Rebuilding the input chains with SLVT buffers in the ECO gained
3 to 6 ps on the capture inputs but padded ends of the tap sum, which then
missed by up to 24 ps, and took the SLVT share over the 28% limit; it was
not kept.

The kept build
--------------

Stage summaries (layout timing; 13_setup at SS, the others at FF, all on the
sign-off extraction but the last, which is the layout's own)::

    11_swap   hold wns   2.0  swapped, FF alone (10,992 SLVT, 109 LVT, 286 RVT)
    12_eco    hold wns   2.0  cells 72379  pass 1 routed, FF alone (99 removed)
    13_setup  setup wns -37.9 tns  -9689.4  logic on late paths SLVT (439 cells)
    14_swap   hold wns   2.0  swapped, FF alone
    final     setup wns -34.6 tns  -7154.8  hold wns -1.3  extracted, with fill

On the sign-off extraction of the final database, worst setup at SS by
group of endpoints in func: the 512 capture data registers -37.9 ps,
``cap_last`` -11.8, ``cap_valid`` -11.4, the ``cap_frame`` inputs of slices 3
and 7 -7.7 and -7.1, ``cfg_solve`` of slice 0 -0.1; in scan_capture only the
three slice inputs. The tap sum and the merge stages meet. Hold at FF is
+2.0 ps in func and scan_shift.

Sign-off
--------

``signoff run signoff/kdpd_top.toml -j 6 --record`` on commit ``749e158``
(a clean tree), lines from its report::

    OPEN  slack        49 of 51 items passed, 3745 s
        fail setup/func/SS: -0.038453 ns (at least 0), cap_data[67] to
          u_capture.pin_data[67]$_DFF_P_/D; 517 of 30729 endpoints miss, by 10.8 ns in all
        fail setup/scan_capture/SS: -0.007584 ns (at least 0),
          u_block_control.cap_frame$_SDFF_PP0_/QN to u_slice_3/cap_frame; 3 of 30725 endpoints miss
    PASS  electrical   28 of 28 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      5 of 5 items passed
    FAIL  levels       0 of 1 items passed
        fail kdpd_slice: no run of its own has judged this GDS; see 'signoff help levels'
    figures: ... cell_area_um2=9138.7 power_mw=25.667 setup_slack_ns=-0.038453 hold_slack_ns=0.001987
    SIGNOFF FAIL kdpd_top (not signed off): 27 passed; failed: levels; open: slack

Setup at SS went from -105.6 to -38.5 ps in func (552 to 517 endpoints,
TNS about -40 ns to -10.8 ns) and from -43.3 to -7.6 ps in scan_capture
(38 to 3 endpoints); hold stays at +2.0 ps; every other check that ran passed.
The layout's own timing on the sign-off extraction read -37.9 ps, 0.6 ps
from sign-off.

``levels`` failed because the slice's GDS had been written again at 18:06,
after the slice's whole run of run 12 (15:15), from the same database: the
GDS merge writes the time of writing into the file, so the bytes differ.
The slice's whole run was repeated on that GDS (``signoff run
signoff/kdpd_slice.toml -j 6 --record``, same commit)::

    PASS  slack        54 of 54 items passed
    figures: ... setup_slack_ns=0.00121 hold_slack_ns=0.005958 ...
    SIGNOFF PASS kdpd_slice: 28 passed

and then the top's ``levels`` alone (``--only levels``, its own output
folder)::

    PASS  levels       1 of 1 items passed, 42 s

The top's whole run was not repeated after that, so its recorded verdict
stays SIGNOFF FAIL with ``levels`` failed, and its ``power_mw`` of 25.7
counts the top's own logic without the slices, which a passing ``levels``
adds. The GDS merge should write no time into the file, so that a rebuild
gives the same bytes; that is not done yet.

The project's own checks on this build: the routed check of the top misses
only what ``signoff/pending`` lists (its setup at SS reads -46.8 ps in func
on the layout tool's extraction), scan shift through all 37 chains of the
top, the four-state reset check of the top, the top's final netlist proved
equal to the RTL (``make equiv-top``), and the SLVT share of the top at
27.5% of 54,035 cells against the limit of 28%.

Flat timing
-----------

``make flat-timing`` on this build (both final netlists with the layout
tool's SPEF files, every mode at SS and FF)::

    check  mode          corner  inside, alone  inside, flat  top, views  top, flat  across, flat
    setup  func          SS      1.2            1.2           -46.7       -46.7      9.0
    setup  func          FF      301.2          295.0         83.0        83.0       313.7
    setup  scan_capture  SS      1.2            1.2           2.9         2.9        9.0
    hold   func          FF      7.7            7.7           0.2         0.2        22.6

Flat timing agrees with each level's own timing. Its top reads -46.7 ps at
SS and +0.2 ps of hold at FF because it reads the layout tool's extraction,
which the sign-off parasitics put at -38.5 and +2.0 ps. The clock arrival
report (``make clock-report``) was not run on this build: it was stopped to
leave memory to the sign-off runs, and the session's time ran out.

The slice's routed check
------------------------

The routed report now times SS and FF in sessions of their own, as sign-off
does. On the slice it reads the same -18.5 ps at SS as the two-corner
session did, so that session was not the cause. With the sign-off
extraction in place of the layout tool's it reads -12.7 ps. The flat timing
of run 12, which also reads the layout tool's extraction but a copy of the
kit's sequential library without the clock gate's ``when`` condition, as
sign-off reads it, read +1.2 ps. The remaining difference is most likely
that condition on the clock gates of the twiddle registers; the flow's
sessions keep the kit's library, since a change there would reach the
slice's own stages. This was reasoned from the three readings and not proven
further.
