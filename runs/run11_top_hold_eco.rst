Run 11: hold ECO on the routed top, and its whole sign-off
==========================================================

The top of run 09 missed setup at SS by 226.6 ps, led by the capture port's
512 data inputs. At FF the same paths held 39 ps and more of hold slack, so
the earlier repairs had put in more hold buffers than sign-off needs. Both
levels were built again from an empty build folder by make. The clock tree
stage then stopped, because the report of clock arrivals wrote into a folder
that only the placed report had made, and the report now makes it. The
slice came out as in run 08, and its whole sign-off run read the same
figures (SIGNOFF OPEN, setup -6.0 ps at SS).

Cause
-----

The port budgets are taken against one reference register, the one nearest
the mean clock arrival. In the routed top at SS that register was one of
the coefficient set store's, behind a clock gate, and the capture
registers were clocked about 53 ps before it. With the 5% derate on about
600 ps of latency and no common-path credit between a port and a
register, a capture input had 111 ps less than its budget::

    u_coef_output.g_slot[113].entry[9]$_DFF_P_/CLK   638.4   (late)
    480.0 1118.4 v input external delay
    ... 12 hold buffers, 331 ps ...
    u_capture.pin_data[389]$_DFF_P_/CLK             1266.9   (early, next edge)
    -230.3   slack (VIOLATED)

Each capture path carried 6 to 12 hold buffers, which at FF still left 39 ps
of hold slack and more. The repair had been done with SS and FF in one
session, where the reference register is chosen for both corners at once.

Fix
---

A new stage after the mending stage, ``flow/top_eco.tcl``, times the routed
top at FF alone in mission mode and reads the constraints again after each
extraction, as sign-off does. From each register that a capture or
coefficient input reaches, it walks back through the buffers that drive a
single pin and takes off hold buffers while the register keeps its margin,
then routes the touched nets again and checks the database with the
router's rule check. A first trial kept the flow's 8 ps margin, and
sign-off's slack check then read 74 hold misses of up to 6.6 ps on the
capture inputs. Sign-off had chosen a reference register 9.7 ps later at FF
than the layout's timing, so the ECO keeps 20 ps. The stage takes off 1,820
hold buffers in two passes and leaves no router marker.

=====================================  ===========  ===========
capture inputs, func                   before ECO   after ECO
=====================================  ===========  ===========
setup at SS, layout timing (ps)        -237.9       -109.4
setup at SS, sign-off (ps)             -226.6       -102.6
worst hold at FF, sign-off (ps)        met          met
cells in the top's own logic           79,579       77,759
=====================================  ===========  ===========

The "before" sign-off figure is run 09's.

Other misses
------------

With the capture inputs eased, the slice reset leads. One register,
``slice_rst_n``, drives the ``rst_n`` pins of all eight slices across the
865 um of the die through nine buffers, and the slice's timing view gives
that pin 189 ps of setup. One register per slice beside its pins would
mend it, but that is an RTL change and is not made here. The layout's own
timing of the final database at SS in func sorts the 905 failing endpoints
as follows:

=============================================  =========  ==========
paths                                          endpoints  worst (ps)
=============================================  =========  ==========
``slice_rst_n`` to the slices' ``rst_n``       8          -142.4
capture inputs to their pin registers          514        -109.4
merge third stage to the route registers       295        -74.2
tap sum and coefficient output                 16         -38.5
slices' status outputs to the top              6          -34.8
``coef_ready`` to the coefficient output       60         -31.4
top to the slices' control inputs              5          -25.2
capture port to one of its clock gates         1          -9.2
=============================================  =========  ==========

The merge's third stage adds and selects in one cycle, about 740 ps of logic
at SS from ``rotated3`` to ``late_data`` and ``out_data``.

Sign-off
--------

The whole sign-off run of the top (``-j 6``, about 86 minutes), on the DEF and
GDS of this run and the slice rebuilt as in run 08::

    OPEN  slack        47 of 51 items passed
          fail setup/func/SS: -0.15443 ns, slice_rst_n$_DFF_P_/QN to
          u_slice_4/rst_n; 862 of 30713 endpoints miss, by 45.26 ns in all
          fail min_period/func/SS: -0.008297 ns, u_slice_0/clk
          fail setup/scan_capture/SS: -0.15443 ns; 288 of 30709 endpoints miss
          fail min_period/scan_capture/SS: -0.008297 ns, u_slice_0/clk
    OPEN  levels       0 of 1 items passed
          fail kdpd_slice: build/signoff/kdpd_slice/report.json says OPEN
    figures: cell_area_um2=9611.4 power_mw=712.08 setup_slack_ns=-0.15443
      hold_slack_ns=0.001259
    SIGNOFF OPEN kdpd_top (not signed off): 27 passed; open: slack, levels

Every other check passed, among them ``structure`` (7 of 7) and
``crossings`` (11 of 11), which failed in run 09, ``constrained``, hold in
every mode and corner (worst +1.3 ps at FF), and setup at TT, which missed
by 68 ps in run 09. The figures are recorded in ``runs/signoff.csv``.

A first whole run on the same database read SIGNOFF FAIL only because two
rows of ``signoff/pending`` had nothing left under them: hold at FF and the
unconstrained endpoints. The layout's own timing still reads both, so they
now stand under ``flow/``, which only the routed check reads.

Clock arrivals
--------------

``make clock-report`` on the final build, flat at SS in func (the top with
the slices' netlists and parasitics):

====================================  ======  =======  =======  =====
clock pins                            count   mean     min      max
====================================  ======  =======  =======  =====
top's own registers                   14,603  594.5    556.2    621.6
capture inputs, capturing             514     576.7    562.5    607.6
top, launching to slice pins          864     579.9    561.4    601.4
slices, capturing from their pins     2,768   549.8    528.9    579.0
registers of ``u_slice_0``            13,075  549.3    536.9    566.7
====================================  ======  =======  =======  =====

Paths from the top into the slices see the capturing register from 34.8 ps
before to 10.0 ps after the launching one, and paths out of the slices from
8.4 ps before to 35.5 ps after. The capture registers stand 17.8 ps before
the mean of the top's registers.

Not done: a local run of CI's function checks (``ci-function``); the same checks passed in the whole runs
of both levels. The rest of CI (``ci-model``, ``ci-flow``, ``ci-early``,
``ci-floorplan``, ``ci-equiv``) passed in a fresh clone in about 50
minutes.

Flat timing
-----------

Flat timing (``make flat-timing``: both final netlists, the top's SPEF and
each slice's by ``read_spef -path``) ran on the final database in every
mode at SS and FF. At SS and in hold it agrees with each level's own timing
within 0.1 ps. Setup at FF inside the slices reads 7.3 ps less flat, with
288 ps to spare:

=============  ======  =============  ============  ==========  ============
mode           corner  inside, alone  inside, flat  top, views  across, flat
=============  ======  =============  ============  ==========  ============
func           SS      -8.2           -8.2          -109.5      -142.7
func           FF      295.6          288.3         65.1        197.6
scan_capture   SS      -8.2           -8.2          -73.9       -142.7
hold, func     FF      8.6            8.6           -7.4        31.6
=============  ======  =============  ============  ==========  ============

These sessions time the top as the layout does, so the worst path reads
-142.6 ps with the slices' views and not sign-off's -154.4 ps. The hold
figure of the top's own logic is the one scan input of the coefficient set
store that sign-off times met.
