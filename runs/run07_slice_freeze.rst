Run 07: slice outline at base RTL freeze and the first whole sign-off
=====================================================================

The routed slice of run 06 read 58.42% utilization by the plan's
definition, below the freeze window of 58.5% to 59.0%, and its width of
201.96 um put the odd columns of the top 24 nm off the top's M5 tracks. The
outline was taken down to 201.312 x 198.312 um, a width of 466 times
0.432 um, with the flow settings of run 06. Trials at 201.744 um and with
larger repair margins (20 ps at the tree, 15 ps at global route) were
worse: the area spread by about 1.3% between runs of the same netlist, and
the larger margins left the tree stage at -47 ps against -27 ps.

The own utilization check reads the routed base::

    standard cells   113,257 (4,136 taps), 15,431.3 um2
    core             (0 0) to (201.312 196.02) um, 39,461.2 um2
    macros           14, 13,292.5 um2 inside the core
    utilization      58.97%
    ok   base freeze window 58.5% to 59%

The first whole sign-off run of the slice, on the database with the ECO of
run 06 (leakage bound 4), passed every check but ``slack`` and ``record``::

    OPEN  slack        52 of 54 items passed
          fail setup/func/SS: -0.013379 ns, u_solver.operand_b_re[10] to
          u_solver.u_product.im_re_high[28]; 663 of 28414 endpoints miss,
          by 2.859 ns in all
    ERROR record       runs/signoff.csv has no row for kdpd_slice
    figures: die_area_um2=39923 core_area_um2=39461 cell_area_um2=15311
      power_mw=85.734 setup_slack_ns=-0.013379 hold_slack_ns=0.00588
    SIGNOFF FAIL kdpd_slice (not signed off): 26 passed; failed: record;
      open: slack

DRC (0 violations, 60,900 markers in rules that stock blocks break too),
LVS, equivalence, the RTL proof, gate-level simulation, coverage (100% of
lines, 99.8% of branches), mutants (93% and 75%), IR drop (0.72%), clocks
(skew 29 ps, port skew 15 ps) and the rest passed.

The launch registers of the failing paths come 40 to 60 ps after their
capture registers, and the scan flops are kept from sizing, so the repair
reached only a few picoseconds by sizing logic under the placed flow's
leakage bound of 4. The ECO stage now swaps thresholds under a bound of 10.
A trial that raised the launch flops to double strength instead lost
10 ps, and the router's own repair rounds on the routed database gained
2 ps, so neither was kept.

====================================  ==========  =========  ========  ======
database                              WNS (ps)    TNS (ns)   SLVT      util
====================================  ==========  =========  ========  ======
route, flow                           -25.4       -9.39      25.1%     58.97%
ECO, bound 4, flow                    -19.6       -6.92      25.1%     58.97%
ECO, bound 4, sign-off                -13.4       -2.86
ECO, bound 10, flow                   -8.3        -0.62      26.1%     58.97%
ECO, bound 10, sign-off               -6.0        -0.07
====================================  ==========  =========  ========  ======

Sign-off's ``slack`` on the database with the new ECO (``--only
slack,clocks,electrical,goals``)::

    fail setup/func/SS: -0.005978 ns (at least 0),
      u_inverse_transform.g_rom[0].u_twiddle.wi[2] to
      u_inverse_transform.u_product.q[309]; 40 of 28414 endpoints miss,
      by 0.06793 ns in all

The remaining misses are all in the inverse transform's product stage,
whose next stage has no slack to give either. They stand in
``signoff/pending``. The outline is held by two goals in the slice's
sign-off configuration.

.. image:: pictures/run07_slice_routed.png
   :width: 320
