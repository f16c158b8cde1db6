Run 08: whole sign-off of the frozen slice
==========================================

The slice of run 07, with the ECO under the leakage bound of 10, was taken
through a whole sign-off run with ``--record``, which wrote the figures in
``runs/signoff.csv``. Every check passes but ``slack``, which stays open
on the pending row::

    OPEN  slack        52 of 54 items passed
          fail setup/func/SS: -0.005978 ns (at least 0),
          u_inverse_transform.g_rom[0].u_twiddle.wi[2] to
          u_inverse_transform.u_product.q[309]; 40 of 28414 endpoints miss,
          by 0.06793 ns in all
    PASS  goals        4 of 4 items passed
    figures: synth_cells=89752 die_area_um2=39923 core_area_um2=39461
      cell_area_um2=15309 power_mw=85.768 setup_slack_ns=-0.005978
      hold_slack_ns=0.005773
    SIGNOFF OPEN kdpd_slice (not signed off): 27 passed; open: slack

=========================  ====================================
figure                     value
=========================  ====================================
die                        201.312 x 198.312 um, 39,923 um2
core                       201.312 x 196.02 um, 39,461 um2
setup, SS                  -6.0 ps (40 endpoints)
hold, FF                   +5.8 ps
clock skew, port skew      29 ps, 15 ps
IR drop                    0.72%
power (workload, TT)       85.8 mW, 69.0 mW of it the macros'
DRC                        0 (60,900 markers in rules that stock
                           blocks break too)
coverage                   100% lines, 99.8% branches
mutants                    93% and 75%
=========================  ====================================

The run took 41 minutes at ``-j 4``. ``levels``, ``faults`` and
``frozen`` have nothing to judge at this level, and the kit has no antenna
rules.
