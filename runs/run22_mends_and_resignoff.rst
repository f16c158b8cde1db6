Run 22: the accumulation and reset-read mends, laid out and signed off again
============================================================================

Two faults of the base revision were mended in one RTL change (commit
``57c12c8``), and both levels were laid out once more from the changed RTL.

* A longer window estimated the transmitter worse than a short one. Every
  block added ``rnd(P, 8 + WINDOW_LOG2)`` of each product, so at ordinary
  broadband levels the terms were a few LSB of ``2**(8 + L)`` or less, and
  the rounding error grew with the window. Every term is now ``rnd(P, 8)``,
  in the same 24-bit fields. The slice no longer reads ``bin_window_log2``.
* A ``READ_DATA`` read in the first pclk cycles after a core reset returned
  the core's reset index, and one after an APB reset the index from before
  it. The core side now answers a read with ``apb_pslverr`` and zero data
  until the config word resent after its reset has been loaded, and the APB
  side's view of the core reset is no longer cleared by ``presetn``.

Tests
-----

The top bench's ``window_length`` run measures the worst tap error against
the true response over one made stationary signal through a known four-tap
response, for a window of 8 blocks and one of 64, at two levels. Its
``read_after_reset`` run reads ``READ_DATA`` 0 to 5 pclk edges after a
minimum core reset and 0 to 9 after an APB reset, for slices 1 to 7. Both
fail on the RTL before the mend and pass after it, at both settings of
``LANES``:

=============================  ==================  ==================
worst tap error                before the mend     after the mend
=============================  ==================  ==================
uniform -60..60, 8 blocks      0.002915            0.000796
uniform -60..60, 64 blocks     0.017012            0.000317
uniform -34..34, 8 blocks      0.010337            0.001626
uniform -34..34, 64 blocks     0.051655            0.000420
``read_after_reset`` errors    29 (one lane: 32)   0
=============================  ==================  ==================

The model test ``test_longer_window_not_worse`` runs WINDOW_LOG2 = 3 to 7 at
the same two levels; before the mend the worst tap error at the lower level
rose from 0.0107 to 0.0978, after it fell from 0.0014 to 0.0003. The
``cases`` run gained a case whose window of 32 blocks saturates sums in
slices 2 and 6 (12 and 34 saturations); it reads each slice's count, which
no run read before, and fails with slice 6's window-end flag stuck at 0.
The slice bench's own accumulation reference follows the new rounding.
``window_length`` runs in CI at both lane settings; at two lanes it is left
out of the sign-off bench, which allows twelve runs and about 40 s for them.

Slice
-----

With the default goal, synthesis of the mended slice was aimed short of the
clock: the estimate missed 740 ps by 109 ps on solver products that had not
changed, with 5.3% SLVT against 14.4% before, and the routed slice read
-53.0 ps (TNS -52.9 ns) before its ECO. The same text with only the
rounding made constant gave the same netlist; a second seed and high effort
missed by 121 and 82 ps. Synthesis now also builds for the speed goal and
keeps the faster build (``tools/synth.tcl``), which met the estimate with
2 ps to spare at 12.8% SLVT.

=================================  ============  ============
slice                              run 21        run 22
=================================  ============  ============
synthesized cells                  89,766        88,402
registers                          13,075        13,060
detailed route, setup (ps)         -25.4         -23.5
after the routed ECO, own check    +0.9          -3.2
sign-off setup, SS (ps)            +1.3          +2.8
sign-off hold, FF (ps)             +6.0          +9.0
cell area, sign-off (um2)          15,308        15,072
utilization (own script)           58.96%        58.06%
SLVT share, routed                 26.5%         24.1%
static IR drop                     0.72%         0.72%
scan chain length                  3,269         3,265
=================================  ============  ============

The slice's whole sign-off run, at commit ``34f8cd6`` (8 jobs, 29 minutes,
``--record``)::

    PASS  slack        54 of 54 items passed, 1133 s
    PASS  mutants      2 of 2 items passed, 1560 s
    figures: synth_cells=88388 ... cell_area_um2=15072 ... power_mw=85.496 period_ns=0.74 setup_slack_ns=0.002815 hold_slack_ns=0.009008
    SIGNOFF PASS kdpd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant survivors are the seven mutations that run 10 answered. The
layout's own routed check reads -6.1 ps at SS in ``func`` and
``scan_capture``; timed one input at a time it reads +2.7 ps
(``make joint-inputs-slice``), and the open rows give the new figure. The
utilization script fails: at 58.06% the routed slice is below the base
freeze window of 58.5% to 59%, since the mended slice has fewer cells and
the outline stays frozen. That miss stands in ``signoff/pending``.

Slice views
-----------

The first top of this run was timed by the sign-off command against slice
views written from the router's own extraction, which gave a minimum period
of 743.2 ps: sign-off failed every slice clock pin by 3.2 ps, while the
slice's own sign-off, on its own extraction, reads +2.8 ps. The views are
now written from the sign-off extraction, with each input of a gate timed
alone as sign-off does, and give 737.3 ps.

Top
---

The first top (views from the router's extraction) failed sign-off's slack
check::

    FAIL  slack        47 of 51 items passed, 1899 s
          fail setup/func/SS: -0.022138 ns (at least 0), u_tap_sum.tap_hold$_SDFF_PP1_/QN to u_slice_3/tap_hold; 8 of 30707 endpoints miss
          fail min_period/func/SS: -0.003176 ns (at least 0), u_slice_0/clk; 8 of 8 endpoints miss

The registers that broadcast ``tap_hold`` and ``cap_frame`` to the eight
slices launch from leaves some 330 ps later than the slices' clock pins, and
the new slice's views ask for 100 to 135 ps of setup on those pins, against
108 ps on ``tap_hold`` before. With the new views the second top missed by
up to 29 ps on both in the layout's own check, on paths whose buffers repair
had already taken to the largest size. The setup ECO now clocks those two
registers earlier where their own inputs keep over 100 ps of slack. A trial
that moved every register whose launch missed (450) broke timing by tens of
nanoseconds and was stopped.

===========================================  ============  ============  ============
top, setup at SS (ps)                        first         two buffers   three buffers
===========================================  ============  ============  ============
setup ECO, after repair (own check)          -22.8         -11.4         -7.9
routed, own check                            -8.9          -5.1          -1.6
top with slice views, sign-off's timer       --            -5.3          +6.2
sign-off slack check                         -22.1         -5.25         see below
hold at FF, sign-off's timer                 +4.8          +3.2          +3.2
===========================================  ============  ============  ============

The layout's own check read +10.0 ps on ``tap_hold`` with two buffers where
sign-off read -5.25 ps, so the top was judged by the project's own
flat-timing sessions of the top with the slice views, which run the
sign-off command's timer and gave the same -5.3 ps. The top with three
buffers is the one laid out for this run (commit ``5d3f942``).

The top's whole run, at commit ``5d3f942`` (8 jobs, 137 minutes,
``--record``), fails on one item of the clock group::

    PASS  slack        51 of 51 items passed, 4544 s
    PASS  drc          3 of 3 items passed, 6486 s
    FAIL  clocks       17 of 18 items passed, 7819 s
          fail port_skew/func/SS/clk: 0.044791 ns (at most 0.037), u_capture.ready$_SDFF_PP0_/CLK at 0.5814, mean 0.5366; 2 of 71 port registers over
    figures: ... synth_cells=34036 ... cell_area_um2=9932.6 ... power_mw=711.21 period_ns=0.74 setup_slack_ns=0.00618 hold_slack_ns=0.003241
    SIGNOFF FAIL kdpd_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The port registers' skew was not judged on the earlier tops of this run, and
its cause was not traced; it stands in ``signoff/pending`` with its figure.
The top's five mutant survivors are mutations that run 10 answered. Static IR
drop is 1.20%. The top's own routed check reads -6.9 ps on ``cap_ready``
against its own reading of the port budget's reference register, listed as
open. The project's own scripts passed on this build: equivalence of both
final netlists, the four-state checks, scan shift through all chains, SLVT
share (slice 24.1%, top 7.4%) and flat timing in every mode at SS and FF
(setup +2.8 ps inside the slices, hold +3.2 ps).

Not run
-------

``make signoff`` itself was not run; its steps were run one by one on the
build above, except the clock report. No ECO script or patch of an earlier
layout fell out of use with this one. CI's model, one-lane, long, floorplan
and early steps passed on this build; ``make ci`` as a whole was not run.

.. image:: pictures/run22_slice_routed.png
   :width: 400
