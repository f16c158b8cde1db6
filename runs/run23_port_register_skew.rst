Run 23: the cap_ready registers on a branch of their own
========================================================

The top of run 22 failed one item of the sign-off command's clock group:
the two registers that launch ``cap_ready`` (``u_capture.ready`` and
``u_capture.pin_enable``) were clocked 44.8 ps after the mean clock arrival
of the registers at SS, against the port skew limit of 37 ps. This run
traces that to the clock tree stage, mends it there, and lays the top out
once more from the tree on. The RTL, the slice and its views are those of
run 22.

Cause
-----

The builder's tree starts at the die's centre and gives every register the
same depth. The two registers stand three microns from the ``clk`` pin on the
south edge, so their clock climbed to the centre and came back down to the
pin. Which branch came down, and how, follows the placement:

==============================================  ==========================  ==============
tree stage of the same netlist                  levels of single BUFx4      pair vs mean
                                                at the pin                  (SS, estimate)
==============================================  ==========================  ==============
slice views from the router's extraction        4                           +19.5 ps
slice views from the sign-off extraction        10                          +49.4 ps
(run 22)
==============================================  ==========================  ==============

The views of run 22 are written from the sign-off extraction with each input
timed alone (commit ``4d2f0a3``). The top's placement reads them, so it
changed, and the branch that the builder brought down to the pin changed
with it: ten levels of the smallest clock buffer, each about 25 ps at SS
over a few microns, left the pair 49.4 ps after the mean on the tree
stage's estimate and 44.8 ps after it in sign-off. The first row is a trial
tree stage in a scratch build with the views written the earlier way; it was
not laid out further. The setup ECO's earlier clocking of ``tap_hold`` and
``cap_frame`` does not touch the pair; the offset was already there before
it. Nothing held the pair to the mean: on the main tree its arrival is
whatever the branch to the pin happens to be.

Fix
---

The tree stage (``flow/top_cts.tcl``) now takes the registers that launch
``cap_ready`` off the main tree after it is built, removes the three
buffers that this leaves driving nothing, and clocks them from a branch of
their own: a root buffer beside the pin and delay buffers ahead of it on
the clock port's net, added until the pair sits within half a buffer of
the target at SS on the placement's estimate, the last one sized for the
nearest offset. The tree and global route stages leave ``cap_ready``'s hold
to the routed stages, which judge it at FF alone on the sign-off
extraction.

The first layout aimed the branch 12 ps after the mean on the estimate. Its
buffers are timed there as they are, but the tree's wires some 26 ps slower
than the extraction, so once routed the pair sat 33.9 ps after the mean at
SS and 0.7 ps before it at FF. The same estimate read ``cap_ready``'s hold
38 ps short at global route; its repair put three hold buffers on the port,
and the sign-off timer's session of the top with the slice views read
-37.5 ps of setup on ``cap_ready`` at SS. The second layout, recorded here,
aims 10 ps before the mean (21 delay buffers, -11.4 ps on the estimate) and
leaves the port's hold to the routed stages, which put no buffer on it.

==============================================  ===========  ===========  ===========
top, ``func``                                   run 22       first        run 23
==============================================  ===========  ===========  ===========
pair vs mean, SS (clock report)                 +44.8        +33.9        +12.6
pair vs mean, FF (clock report)                 +27.6        -0.7         -12.4
setup at SS, top with slice views               +6.2         -37.5        +4.4
hold at FF, top with slice views                +3.2         --           +2.7
setup at SS, layout's own routed check          -6.9         --           +1.5
hold at FF, layout's own routed check           +3.2         --           +2.9
==============================================  ===========  ===========  ===========

The clock report's figures are the arrivals midway between early and late,
as sign-off reads them (run 22's 581.4 ps against a mean of 536.6 ps equal
the sign-off item's). The layout's own check now meets setup at SS in every
mode, so its open row on ``cap_ready`` is removed.

Sign-off
--------

The sign-off command's clock group on this top (``--only clocks``, commit
``705e8e2``)::

    pass port_skew/func/SS/clk: 0.012547 ns (at most 0.037), u_capture.ready$_SDFF_PP0_/CLK at 0.547, mean 0.5344; 0 of 71 port registers over
    pass port_skew/func/TT/clk: 0.005817 ns (at most 0.037), u_coef_output.set_done$_SDFF_PP0_/CLK at 0.4091, mean 0.4033; 0 of 71 port registers over
    pass port_skew/func/FF/clk: 0.012381 ns (at most 0.037), u_capture.pin_enable$_DFF_P_/CLK at 0.3171, mean 0.3295; 0 of 71 port registers over
    fail pending/port_skew/func/SS/clk: nothing fails under the pending row kdpd_top:clocks:port_skew/func/SS/clk: remove the row

Its other 14 items passed; the one failure is the open row of run 22, which
was removed at commit ``4b8e7d3``, together with the routed check's row on
``cap_ready``. The same run's timing sessions read +4.4 ps of setup at SS
and +2.7 ps of hold at FF in mission mode.

``make signoff SIGNOFF_JOBS=8`` ran as one command in a fresh clone at
commit ``4b8e7d3`` with an empty build folder. It built both levels; their
final DEF files equal those of the layouts above and of ``make ci``'s build,
byte for byte. Its verdicts (``build/make_signoff/summary.txt``)::

    signoff-kdpd_slice pass: SIGNOFF PASS kdpd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-kdpd_top FAIL: SIGNOFF FAIL kdpd_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    checks pass: shifted 3685 bits through 37 chains: 37 passed, 0 failed
    test-checks FAIL
    check-routed-slice pass: check_routed: kdpd_slice misses only what is listed as open (2)
    check-routed-top pass: check_routed: kdpd_top misses only what is listed as open (3)
    test-check-routed pass
    equiv-slice pass: equiv kdpd_slice: proved equal
    equiv-top pass: equiv kdpd_top: proved equal
    test-equiv pass
    flat-timing pass: timing_table: setup and hold slack are not negative in any of 18 sessions

The clock report and the utilization check were still running when this
record was written; the utilization script fails on the slice's 58.06%,
which stands in ``signoff/pending``.

The top's only failure is its recorded figure::

    FAIL  record       18 of 19 items passed, 0 s
          fail cell_area_um2: 9688.6, recorded as 9932.6 (within 199)
    figures: ... cell_area_um2=9688.6 ... power_mw=710.12 period_ns=0.74 setup_slack_ns=0.004444 hold_slack_ns=0.00271 ...

Every group that passed in run 22 passes again: slack (51 items, setup
+4.4 ps at SS, hold +2.7 ps at FF), clocks (18 items, port skew 12.5 ps at
SS, 5.8 ps at TT, 12.4 ps at FF), drc, lvs, static IR drop (1.20%),
mutants (the five survivors of run 22, which run 10 answered) and the rest.
The cell area fell by 244 um2, 2.5%, since the ready branch left
``cap_ready`` and its neighbours without the hold buffers of run 22; the
figure was recorded again (``--only placement --record``, commit
``7dc9185``). The test step failed on one case of the flat-timing test,
whose fixture still cut the router's SPEF after the sessions moved to the
sign-off extraction (commit ``f31d69f``); the case was mended (commit
``f1d7fc5``), and the test passes on this build.

A second whole run of the top (``signoff run``, commit ``7dc9185``, 8
jobs, 97 minutes) read the build above from a folder that held no verdict
of the slice's own run. It failed on two items that this decided::

    FAIL  levels       0 of 1 items passed, 0 s
          fail kdpd_slice: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       18 of 19 items passed, 0 s
          fail power_mw: 26.159, recorded as 711.21 (within 14.2)

The power figure left out the slices' own power, which the top's run takes
from the slice's verdict. The recorded cell area and the other 28 checks
passed.

``make ci`` ran as a whole at commit ``4b8e7d3`` in a fresh clone (61
minutes, exit 0).

Whole sign-off at commit ``1e0f97e``
------------------------------------

``make -j 2 signoff SIGNOFF_JOBS=8`` ran as one command in a fresh clone at
commit ``1e0f97e``, which holds the new record and the mended test, with an
empty build folder: the build took 14 minutes, the slice's whole run 30,
the top's 121 (``drc`` ended at 7,228 s), and the project's own checks
followed. The top's figures equal those of the runs above (cell area
9,688.6 um2, 710.12 mW, setup +4.444 ps, hold +2.71 ps). Its verdicts (``build/make_signoff/summary.txt``)::

    signoff-kdpd_slice pass: SIGNOFF PASS kdpd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-kdpd_top pass: SIGNOFF PASS kdpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks pass: shifted 3685 bits through 37 chains: 37 passed, 0 failed (log build/checks/scan/kdpd_top_final_def/sim.log)
    test-checks pass: pass clock_report_netlist_missing: exit 1, Error: build/checks/test_flat_timing/no_netlist/final.v is missing
    check-routed-slice pass: check_routed: kdpd_slice misses only what is listed as open (2)
    check-routed-top pass: check_routed: kdpd_top misses only what is listed as open (3)
    test-check-routed pass: pass built_drc: exit 1
    equiv-slice pass: equiv kdpd_slice: proved equal, exit 0, EQUIVALENT (exit 0): ...
    equiv-top pass: equiv kdpd_top: proved equal, exit 0, EQUIVALENT (exit 0): ...
    test-equiv pass: pass swapped_macro_pins: equiv kdpd_slice: differs

The top's whole run, with the slice's verdict in the same folder::

    PASS  slack        51 of 51 items passed, 3000 s
    PASS  clocks       18 of 18 items passed, 6281 s
    PASS  drc          3 of 3 items passed, 7228 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=9688.6 ... power_mw=710.12 period_ns=0.74 setup_slack_ns=0.004444 hold_slack_ns=0.00271 ...
    SIGNOFF PASS kdpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and its port skew items in mission mode::

    pass port_skew/func/SS/clk: 0.012547 ns (at most 0.037), u_capture.ready$_SDFF_PP0_/CLK at 0.547, mean 0.5344; 0 of 71 port registers over
    pass port_skew/func/TT/clk: 0.005817 ns (at most 0.037), u_coef_output.set_done$_SDFF_PP0_/CLK at 0.4091, mean 0.4033; 0 of 71 port registers over
    pass port_skew/func/FF/clk: 0.012381 ns (at most 0.037), u_capture.pin_enable$_DFF_P_/CLK at 0.3171, mean 0.3295; 0 of 71 port registers over

The slice's run reads setup +2.8 ps at SS and hold +9.0 ps at FF, as in
run 22.

The own checks' last three steps::

    flat-timing pass: timing_table: setup and hold slack are not negative in any of 18 sessions
    clock-report pass:
    check-utilization FAIL: make[1]: *** [scripts/checks.mk:170: check-utilization] Error 1

Flat timing reads setup +2.8 ps inside the slices and +4.4 ps in the top at
SS, +7.4 ps across the slices' pins, and hold +2.7 ps at FF, as each level's
own sign-off does. The clock report prints arrivals and gives no verdict.
The utilization script fails on the slice's 58.06% against the base window
of 58.5% to 59%, the miss that stands in ``signoff/pending``; the command
therefore ends with an error, on that step alone.

No ECO script or patch fell out of use with this layout.

.. image:: pictures/run23_top_routed.png
   :width: 400
