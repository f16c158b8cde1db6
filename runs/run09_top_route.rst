Run 09: top clock tree, routing and GDS, and its first whole sign-off
=====================================================================

The top was taken from placement through its clock tree, global and detailed
routing, a mending stage, fill and GDS, with eight copies of the frozen slice
of run 08. The slices' abstract comes from the routed slice, and every timing
session of the top reads the slice's timing view of its corner.

Central channel
---------------

With the planned 12 um channels global routing stopped on congestion::

    [WARNING GRT-1285] 1211 nets must cross the edge of the area from
      (425.8, 222.9) to (438.9, 419.5) um, but at these settings the router
      counts 1087 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

The placed top showed why. Of the coefficient output's 9,346 cells, 2,570
stood in the central channel, 3,067 in the east margin and 2,284 in the
north half of the east vertical channels, and 529 cells of the merge and 229
of the block control had spilled into the middle vertical channel of the
north row. Trials with a layer adjustment of 0.10, with the coefficient set
store fenced into the east margin (-716 ps after the tree) and with global
routing allowed to overflow (240,825 router violations on the first pass)
did not route. A central channel of 30 um did: global routing passed, and
detailed routing ended with 14 markers, which the mending stage cleared (two
rounds of the router's own mending, then the six nets that the extraction
found shorted taken off and routed again). The top is 865.248 x 450.624 um,
1.92:1, against the specification's 2:1 with channels of at most 12 um; the
floorplan check lists this as open.

Clock tree
----------

The top's registers are balanced against the slices' registers, so they
come some 306 ps after the slices' clock pins at SS (the slice's own tree is
268 ps):

=====  =====================  ========  ========  ========  ============
scene  sinks                  mean      min       max       off the mean
=====  =====================  ========  ========  ========  ============
SS     clk registers, 14,603  625.2     612.3     646.3     21.1
SS     capture port, 516      629.7     626.7     641.8     16.6
SS     coefficient port, 69   626.0     624.4     636.0     10.8
SS     slice clock pins, 8    318.8     313.6     321.7     5.2
FF     clk registers, 14,603  383.9     372.4     409.8     25.9
FF     capture port, 516      399.5     395.8     409.8     25.9
=====  =====================  ========  ========  ========  ============

Stages
------

==================  =========  ===========  =========  =========  =====
stage               WNS (ps)   TNS (ns)     hold (ps)  overflow   DRC
==================  =========  ===========  =========  =========  =====
placed              -20.2      -0.06        --         --         --
tree, repaired      -255.9     -41.9        +0.8       --         --
global route        -187.4     -91.0        +0.8       0          --
route, mended       -224.7     -96.8        -7.4       --         0
==================  =========  ===========  =========  =========  =====

The worst paths run from the capture port's 512 data inputs to their pin
registers, which stand in the south margin beside their lanes, and into the
slices' control inputs (``rst_n``, ``cap_frame``, ``cfg_solve``). The build
by make from the committed scripts gives the same final DEF as the trial
folder that the sign-off run read, byte for byte.

Flat timing
-----------

Flat timing (``scripts/flat_timing.tcl``: both final netlists, the top's
SPEF and each slice's by ``read_spef -path``) ran in func at SS only. The
other modes and FF were not run in this pass, for want of memory beside the
sign-off run (a flat session takes about 13 GB).

=================================  ==============  ==============
paths, func at SS                  flat (ps)       level alone
=================================  ==============  ==============
all                                -236.2          -226.6 (top)
inside the slices                  -8.2            -6.0 (slice)
into the slices                    -142.7          --
out of the slices                  -34.2           --
hold, all                          +2.2            --
=================================  ==============  ==============

The worst path into the slices runs from the top's ``slice_rst_n`` register
to the enable of a slice's accumulator clock gate. Inside the slices flat
timing reads 2.2 ps worse than the slice alone.

Sign-off
--------

The whole sign-off run of the top (``-j 6``), on the DEF and GDS of this
run and the slice of run 08::

    FAIL  structure    5 of 6 items passed
          fail unread_input: 24 unread inputs not listed under [[allow]]:
          apb_pprot[0], apb_pprot[1], apb_pprot[2], apb_pstrb[3], ...
    FAIL  crossings    2 of 4 items passed
          fail unlisted/func: 221 crossings with no [[crossing]] entry
          fail unlisted/scan_capture: 2926 crossings with no [[crossing]] entry
    FAIL  slack        46 of 51 items passed
          fail setup/func/SS: -0.22664 ns, cap_data[168] to
          u_capture.pin_data[168]; 862 of 30713 endpoints miss, by 98.3 ns
          fail min_period/func/SS: -0.008297 ns, u_slice_0/clk
          fail setup/func/TT: -0.06824 ns, cap_data[441] to u_capture.pin_data[441]
          fail setup/scan_capture/SS: -0.1804 ns, apb_paddr[11] to
          u_apb_regs.rdata[4]; 355 of 30709 endpoints miss

``lock``, ``design``, ``size``, ``bench`` (15 runs), ``equiv``,
``coverage``, ``rtl``, ``gatesim`` (22 runs), ``mutants``, ``lvs``,
``placement``, ``parasitics``, ``electrical``, ``corners``, ``power``,
``grid``, ``macros``, ``exceptions``, ``clocks`` (port registers within
their limit of the mean at every corner), ``sdc``, ``constrained`` and
``ir`` (within 1.5%) passed. Hold passed in every mode and corner.

The structure and crossing failures came from a configuration without
``[[crossing]]`` or ``[[allow]]`` entries. They are listed now, with their
reasons, and are judged again only by the next whole run. The setup misses
and the slices' minimum period stand in ``signoff/pending``.

``routing`` and ``drc`` (the deck on 801 of 4,002 windows, 400,532 markers
in rules that stock blocks break too) passed, and ``goals`` held
``block_lane_cycles`` at 1,022. ``levels`` stays open because the slice's
own run reads OPEN, and ``record`` has no row for the top yet::

    figures: bench_block_cycles=511.1 synth_cells=34014 die_area_um2=3.899e+05
      core_area_um2=3.8874e+05 cell_area_um2=9761.4 power_mw=712.33
      setup_slack_ns=-0.22664 hold_slack_ns=0.001259
    SIGNOFF FAIL kdpd_top (not signed off): 25 passed; failed: structure,
      crossings, slack, record; open: levels

The run took 97 minutes at ``-j 6``.
