Run 16: area recovery on the routed slice, and the top placed again over it
============================================================================

The routed slice of run 12 read 59.01% utilization, 0.01 point above the
plan's freeze window (58.5% to 59.0%), which keeps the final revision within
64%. This run adds a stage after the slice's timing ECO that takes BUFx4
buffers down to BUFx2 within their own footprint, and lays the top out again
over the new slice. The work stands on the branch ``area-recovery``
(commits ``2c0f934``, ``04454f4`` and ``47b09ea``) and is not merged, because
the top's whole sign-off has not run on it. The build of run 14 stays the
released one.

Slice
-----

The stage takes 500 of the 2,468 BUFx4 buffers outside the ports' cones that
have over 100 ps of setup at SS, over 25 ps of hold and at most three loads,
and routes their 842 nets again (no router violations). A first pass without
the hold condition took hold at FF from +7.7 to +3.0 ps, since a smaller
buffer can be the faster one at a light load; the condition was added.

::

    11_area   setup wns    0.8  hold wns    7.7  area 15443.1  before
    11_area   setup wns    0.9  hold wns    7.7  area 15428.6  extracted

    make check-utilization
      utilization      58.96%
      ok   base freeze window 58.5% to 59%

The slice's whole sign-off on commit ``2c0f934``::

    PASS  slack        54 of 54 items passed, 1202 s
    PASS  drc          3 of 3 items passed, 1832 s
    figures: synth_cells=89752 cell_area_um2=15308 power_mw=85.849
      setup_slack_ns=0.001348 hold_slack_ns=0.00595
    SIGNOFF PASS kdpd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 40 minutes at ``-j 6``.

Top
---

The slice's timing views changed with the slice, so every stage of the top
ran again (about 10 minutes). The new placement differed from run 14's, and
three of the top's stages needed changes before its routed check passed.

================================================  =========  =========  =========  ======
top build                                         setup SS   hold SS    hold FF    SLVT
================================================  =========  =========  =========  ======
run 14's scripts                                  +6.4       -5.9       -2.2       --
capture branch 80 ps before the mean              +4.3       +17.4      -14.5      --
mend of data ends with ample setup                +4.3       +17.4      +3.2       36.5%
hold swap only on the capture inputs' paths       +4.2       +17.1      +3.2       6.2%
================================================  =========  =========  =========  ======

Figures are the routed check's in func, on the sign-off extraction, in ps.

* The capture branch's delay buffers are added until the branch is no more
  than the offset before the mean on the placement's estimate. With 24 ps a
  buffer it had landed 58 ps before in run 14 and 48 ps before here (55 ps
  routed), and the capture inputs missed hold. The last buffer now takes the
  threshold or size that leaves the branch nearest a target of 80 ps, the
  plan's figure (BUFx2 SLVT, 82.5 ps on the estimate).
* The setup ECO sized a merge register to SDFHx4, and the input that it
  feeds missed hold by 14.5 ps at FF, with 460 ps of setup at SS. The mend
  after the swap now buffers data ends with over 200 ps of setup at FF as
  well as scan inputs, with one RVT buffer for each 12 ps missed.
* The swap took every hold buffer to SLVT, which the capture inputs' hold
  chains of run 13 needed. Without those chains the top's SLVT share rose
  to 36.5% (limit 28%); the swap now acts only on the hold paths into the
  capture registers.

Not run
-------

The top's whole sign-off, the flat timing, the clock report, the scan shift
simulation and the four-state simulation were not run on this build for the
session's time, and its equivalence was not checked. Until they pass, the
routed slice of the released build keeps its 59.01%.

.. image:: pictures/run16_top_routed.png
   :width: 400
