Run 15: a 12 um central channel, and the routed checks on the sign-off extraction
=================================================================================

The top was laid out again with the specification's 12 um central channel,
which makes it 865.248 x 432.624 um, exactly 2:1, with the slice of run 12
and the RTL, constraints and settings of run 14. Run 09 had failed global
routing at 12 um because merge cells spilled into the middle channel
between the north slices. This trial kept logic out of the channels between
slices with soft placement blockages over the three inner channels and the
west margin beside both slice rows, where only buffers may go. It stopped
at global routing and was not kept.

Placement
---------

Cell area by region of the placed top (``6_placed.def``), in um2::

    region                          12 um channel   run 14 (30 um)
    central channel                 2,864           6,780
    north margin, x under 300 um      953               1
    east margin beside the rows     2,112              16
    north margin, x over 565 um     1,657               0.5
    channels between slices and       420             781
      the west margin beside the rows

The routability-driven placement found the channel's horizontal demand at
155% of its capacity in its busiest 5% and pushed the west half of the merge
(902 cells after global placement) into the north margin and the coefficient set store into the
east and north-east margins. Placement repair ended with the merge's
rotations 1,868 ps short, on paths from the north margin back to the
channel::

    [INFO LPN-0116] The worst path runs from u_merge.rotated3\[0\]\[14\]$_DFF_P_/CLK
      to u_merge.u_route.late_data\[153\]$_DFF_P_/D, with slack -1868.548.

Global routing
--------------

::

    [WARNING GRT-1285] 1426 nets must cross the edge of the area from (212.6, 222.9)
      to (225.7, 419.5) um, but at these settings the router counts 1061 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

The merge cells in the north margin reach the channel through the channel
between slices 4 and 5, which has 365 tracks too few for them.

Demand against capacity
-----------------------

``scripts/channel_crossings.py`` counts, on a placed top, the nets with a
pin in the central channel that cross a vertical line through it (a slice
pin taken where it stands on the slice's edge). On the placed top of run 14,
at 20 um steps::

    x (um)          100   240   340   440   540   660   740   840
    nets             94   466   747   650   392   881   716   225

The peaks are the merge (x 340) and the coefficient set store (x 660). A
12 um channel holds 770 horizontal tracks on M2, M4 and M6 (pitches 36, 48
and 64 nm) before the router's 25% adjustment and the power straps, and the
slices leave only M7, which is vertical, above them. The top's own logic as
written therefore needs more horizontal tracks than a 12 um channel has at
both peaks, however it is placed. A 2:1 top with 12 um channels needs less
wiring across the channel from the merge and the coefficient set store, which
is an RTL change and was not made. The top keeps its 30 um channel, and the
floorplan rows in ``signoff/pending`` cite this run.

Routed checks on the sign-off extraction
----------------------------------------

The slice's routed check now reads the sign-off extraction of the routed
slice, as the top's does since run 14 (``final_rcx.spef``, made by
``flow/extract.tcl``). Worst setup at SS in func on the build of run 14::

    slice, layout's own extraction    -18.5 ps
    slice, sign-off extraction        -12.7 ps
    sign-off                           +1.2 ps

A copy of the sequential library without the clock gate's ``when``
condition, read in place of the kit's, left every figure of both levels'
routed checks as it was (slice -12.7 ps; top +5.2 ps, and 63, 520 and 557
endpoints that ``check_setup`` calls unconstrained in func, scan_shift and
scan_capture), so that condition does not explain the gap, and the copy was
not kept. On the slice's worst endpoint OpenSTA, on the layout's own
extraction, reads +6.5 ps, and the stages differ where one cell drives many
loads (an AO33x2 into 16 loads: 66.2 ps in OpenSTA, 77.0 ps in the layout's
timer on the sign-off extraction). The rest of the gap was not traced
further. The row in ``signoff/pending`` gives the new figure.

Not run
-------

The 12 um top was not detailed-routed or signed off. No sign-off run was
made for this record. The build of run 14 is unchanged.
