Run 20: the one-lane slice meets sign-off's timing, and the one-lane top gets a clock trunk
===========================================================================================

This run takes the one-lane layouts of run 19 further on a branch with
``LANES`` set to 1 by default. The one-lane slice now passes sign-off's
timing group. The one-lane top is not closed. ``LANES`` stays 2, and the
two-lane settings and layouts are unchanged.

One-lane slice
--------------

With the delayed late leaves of run 19 (commit ``ef13f97``) the sign-off
command's clock group now passes, so the clock slew miss of run 19 is
mended, but its timing group still failed on three endpoints::

    PASS  clocks       15 of 15 items passed, 1636 s
    FAIL  slack        52 of 54 items passed, 470 s
      fail setup/func/SS: -0.000502 ns (at least 0), u_inverse_transform.g_rom[0].u_twiddle.wi[7]$_DFF_P_/QN to u_inverse_transform.u_product.q[240]$_DFF_P_/D; 3 of 29966 endpoints miss, by 0.000668 ns in all

The capture clock of ``q[240]`` reached the products 61 ps before the
twiddle register that launches into them (287 against 348 ps at SS), and the
leaf of ``q[390]`` kept only 2.4 ps on the paths that it launches, so a later
leaf could not help there. The routed ECO's repair had stopped with the
message that further steps gained less than they cost in area. At one lane
it now runs at a higher price of area per period, and closes the ends within
reach where some cannot meet (a hook in ``tools/``). Setting the layout's
timer to take a gate's inputs one at a time, as sign-off does, was tried
first and left the ECO's own reading at -2.7 ps, worse than before, so it was
not kept.

===========================  ==============  ==============
figure                       delayed leaves  higher price
===========================  ==============  ==============
routed ECO, own reading      -4.8 ps         -1.6 ps
routed ECO, TNS              -124.9 ps       -7.7 ps
routed ECO, hold at FF       +4.3 ps         +2.9 ps
cells                        114,847         114,848
utilization (own check)      58.7%           58.8%
sign-off setup, SS           -0.5 ps         +2.0 ps
sign-off hold                +3.5 ps         +2.0 ps
===========================  ==============  ==============

The sign-off command's timing group on the new database::

    PASS  slack        54 of 54 items passed, 686 s
    figures: period_ns=0.74 setup_slack_ns=0.002009 hold_slack_ns=0.001965

No whole sign-off run was made on it. Its hold of 2.0 ps is small against
the 4 to 6 ps by which hold inside a block can read worse in flat timing
than alone, which flat timing of a one-lane top would have to show.

The mutant survivor of run 19 (bit 1 of the first twiddle stage's product
``ii_low_first`` stuck at 0) now fails the ``tap_hold`` run: the generator
aims slice 6's capture samples in ``slice_s6`` at the rounding of the
transform's twiddle products (commit ``0e22458``). The same bit and bit 1 of
``rr_low_first`` in stages 0 to 4, and the two-lane sites, fail too, with
57 to 2,162 wrong spectrum values each, where every run passed with the
earlier cases. This was run in the simulator on scratch copies of the RTL;
the sign-off command's mutant draw was not run again.

One-lane top
------------

The tree builder balances the top's registers against the slices' own tree
by delay chains that it puts in every branch of its H-tree below the fourth
level. The two ends of a path between registers share only the first levels,
so the 5% derates charged most of that delay to each such path. On the
merge path from ``rotated3`` to ``late_data`` the clock reconvergence credit
was 18 ps, and the routed top missed by 75.9 ps with 300 endpoints
(``late_data`` in the merge and the capture inputs).

At one lane the tree stage now disconnects the slices' clock pins, builds
the registers' tree, gives the slices' pins a tree of their own from a root
buffer beside the clock pin, and puts delay buffers between the clock port
and the registers' tree until the registers come a set lead after the
slices' pins at SS on the placement's estimate. All registers share that
trunk. On the same merge paths the credit rose to 38 to 52 ps.

With the lead at the slices' own insertion delay (375 ps aimed, 398 ps on
the routed top) the paths from the top into the slices missed by up to
108.6 ps (``cap_frame``, ``tap_hold``), because the slices' setup arcs at
their inputs are 133 ps at one lane. A lead of 300 ps aimed (320 ps reached)
left them at -19.6 ps. The slices' outputs then kept 21.6 ps of setup at SS
(``sts_read_data`` into ``read_data``) and 38.6 ps of hold at FF.

=======================  ===========  ===========  ===========  ============
figure (own check)       builder      trunk, 375   trunk, 310   trunk, 300,
                                                                late leaves
=======================  ===========  ===========  ===========  ============
global route, setup      -148.6       -188.9       -108.8       -134.2
routed, setup at SS      -75.9        -108.6       -22.9        -114.6
TNS (ns)                 -19.06       -1.87        -0.20        -6.90
routed, hold at FF       -2.7         +2.2         +1.7         -0.9
cells                    82,507       75,168       71,714       75,136
lead at SS (ps)          378.2        397.9        331.3        328.6
=======================  ===========  ===========  ===========  ============

The last column also used the new one-lane slice, whose views and abstract
differ from those of the other three, and a setup ECO that delays clock
leaves whose flops miss by a little and launch with 40 ps to spare (38
leaves). Its worst paths are not the merge's. They start at ``coef_ready``
and pass nine hold buffers that global routing's hold repair put in, yet
the final database keeps 88 ps of hold on them at FF. The flow's tree and
global route stages repair hold with both corners loaded, where the port
budgets' reference register is the one nearest the mean at both corners
together. On that top's tree stage, a session with FF alone read the hold
from ``coef_ready`` as +10.9 ps with the reference at 342.2 ps, and one with
both corners -38.1 ps with the reference at 293.2 ps at FF, so those stages
padded the port's inputs for a miss that sign-off, one corner at a time,
does not see. The third column's remaining misses are in the merge's first rotation
(-22.9 ps), ``cap_frame`` into slices 3 and 7 (-19.6 ps) and the tap sum's
last stage (-15.3 ps), 26 endpoints.

The one-lane top's result thus changed from -22.9 to -114.6 ps with a small
change of its slice, so it is not stable enough to sign off.

Two more changes followed, both at one lane only (commit ``ef592cd``). The
tree and global route stages now leave the hold of the capture and
coefficient inputs out of their repair, for the routed stages that judge it
at FF alone, and the setup ECO's late leaves keep the port registers at
their branch, since a later coefficient register had taken hold buffers on
its ``coef_ready`` paths. The layout's own check, with both corners loaded,
then read -51.2 ps (TNS -0.61 ns, 74 endpoints) and -0.9 ps of hold. The
sign-off command's timing group, which reads one corner at a time, gave::

    FAIL  slack        47 of 51 items passed, 1966 s
      fail setup/func/SS: -0.03479 ns (at least 0), coef_ready to u_coef_output.coef_data[19]$_DFFE_PP_/D; 42 of 30733 endpoints miss, by 0.3052 ns in all
      fail min_period/func/SS: -0.001571 ns (at least 0), u_slice_0/clk; 8 of 8 endpoints miss, by 0.01257 ns in all
      fail setup/scan_capture/SS: -0.028009 ns (at least 0), u_block_control.cap_frame$_SDFF_PP0_/QN to u_slice_7/cap_frame; 12 of 30729 endpoints miss, by 0.1311 ns in all
    figures: period_ns=0.74 setup_slack_ns=-0.03479 hold_slack_ns=0.001719

Hold passes. The ``coef_ready`` inputs still need about 40 ps of hold buffers
at FF on the routed top, which take their setup at SS below zero, and
``cap_frame`` into slice 7 misses by 28.0 ps in ``scan_capture``. The
slices' minimum period comes from their views, which the layout tool writes
with a gate's inputs of one signal switching together. Its 1.6 ps matches
the slice's own reading of -1.6 ps, where sign-off's timing of the slice
itself read +2.0 ps.

Not run
-------

No whole sign-off ran on a one-lane layout in this run. The one-lane slice's
timing and clock groups and the one-lane top's timing group ran on their
databases; its equivalence, scan shift and gate-level runs
were not run again. The sign-off command's mutant draw was not repeated
with the new stimulus.

.. image:: pictures/run20_slice_lanes1_routed.png
   :width: 300

.. image:: pictures/run20_top_lanes1_routed.png
   :width: 400
