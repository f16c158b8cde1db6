Run 19: the one-lane slice laid out, the one-lane top tried, and delay cells for the top's hold
===============================================================================================

Run 18 left the one-lane slice 244 ps short because the flow's clock tree
hung the macros on the ungated part of the tree. This run corrects that,
takes the one-lane slice through the routed ECO to within 0.4 ps of
sign-off's setup bar, tries the one-lane top twice, and tries the kit's hold
delay cells on the two-lane top. ``LANES`` stays 2, and the two-lane layouts
are unchanged: a build of the merged commit gave the SHA-256 sums of run 17
for both levels' ``synth.v``, ``final.def``, ``final.gds`` and ``final.v``
and the slice's views.

One-lane slice
--------------

The clock tree stage takes the macros' clock pins off their nets before the
tree is built and hangs each on a buffer beside a leaf afterwards. It chose
among the leaves that lead back to the clock port through buffers alone,
which at one lane is a single leaf outside the core gate, so the macros were
clocked some 390 ps after their registers and outside the gate. Each pin now
remembers the clock it came from, and its buffer hangs on a leaf below that
clock: the port at two lanes, the core gate's output at one (79 leaves)::

    ungated leaf nets: 1
    leaf nets below g_half_rate.u_core_gate.u_icg/GCLK: 79
    macro clock buffers: 14

At one lane the inverse transform's product registers sit on a clock gate of
their own whose branch reaches them about 55 ps before the twiddle registers
that launch into them (292 against 348 ps at SS). The routed ECO first
lowered each leaf buffer whose flops all miss setup by less than 5 ps and
launch with more than 40 ps to BUFx2 (169 leaves), ahead of its sizing and
repair. The whole sign-off run below found that this broke the clock slew
limit, so the ECO now puts a BUFx2 ahead of each such leaf buffer instead
(commit ``ef13f97``). Area recovery is left out at one lane, because the
slice already sits in its utilization window. These settings apply at one
lane only.

=========================  ========  ========  ========  =========  ==========
stage (layout's reading)   run 18    lowered   delayed   two lanes  note
=========================  ========  ========  ========  =========  ==========
global route, setup        -186.2    -55.6     -55.6     -25.1      ps, SS
routed, setup              -244.3    -59.4     -59.4     -25.4      extracted
routed ECO, setup          --        -3.2      -4.8      +0.9       extracted
one input at a time        --        -0.3      -0.6      +1.2       ps, SS
routed ECO, hold           --        +5.6      +4.3      +7.7       ps, FF
cells                      117,417   114,653   114,847   113,259
hold buffers               16,327    14,448    14,473    8,202
utilization                60.4%     58.57%    58.73%    58.96%     own check
=========================  ========  ========  ========  =========  ==========

The columns are the trial of run 18, the ECO that lowered the late leaves,
the ECO that delays them with a buffer ahead, and the signed-off two-lane
slice of run 16.

With the lowered leaves the layout's own check read -3.2 ps with the inputs
of a gate that carry one signal timed together, and -0.3 ps timed one at a
time on the sign-off extraction (``make LANES=1 joint-inputs-slice``). The
sign-off command's timing group, run on that database with the RTL still at
two lanes, passed every item but two endpoints::

    FAIL  slack        52 of 54 items passed, 747 s
      fail setup/func/SS: -0.000415 ns (at least 0), u_inverse_transform.g_rom[0].u_twiddle.wi[3]$_DFF_P_/QN
        to u_inverse_transform.u_product.q[184]$_DFF_P_/D; 2 of 29966 endpoints miss, by 0.000552 ns in all
    PASS  corners      14 of 14 items passed, 747 s

A trial with a 10 ps setup margin in the ECO and a 10 ps capture bar for
the late leaves read -3.4 ps and -1.0 ps one input at a time, worse, and was
not kept. Neither was a second buffer ahead of the six lowered leaves that
still missed after the repair (one of them held the two failing flops, with
59 ps to launch and 90 ps of hold): the reading one input at a time stayed
at -0.4 ps, now on other endpoints, the worst from ``tick`` to the transform's
twiddle products. The remaining causes are the product gate's early branch,
which only the tree itself can correct, and the fanout of ``tick`` to every
shared multiplier's operand multiplexers. The one-lane slice also holds 76%
more hold buffers than the two-lane slice, a cause that was not traced.

Sign-off of the one-lane slice
------------------------------

With ``LANES`` set to 1 by default on a branch of its own (commit
``bfdf9df``, RTL package, make, bench script and slice settings), the whole
sign-off run took the slice with the lowered leaves (38 minutes at 6 jobs)::

    SIGNOFF FAIL kdpd_slice (not signed off): 26 passed; failed: slack, clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  clocks       12 of 15 items passed, 2268 s
      fail slew/func/TT: 83.678 ps (at most 60), u_accumulator.g_group[0].field[76]$_DFF_P_/CLK; 1532 of 13846 pins over
    FAIL  record       10 of 14 items passed, 0 s
      fail power_mw: 54.506, recorded as 85.849 (within 1.72)
    figures: synth_cells=85088 ... cell_area_um2=15213 ... power_mw=54.506 period_ns=0.74 setup_slack_ns=-0.000415 hold_slack_ns=0.006516

The slack miss is the one above. The clock slew miss comes from the lowered
leaf buffers, which drive up to 24 flops with BUFx2, and led to the buffer
ahead of the leaf. The record's figures are the two-lane slice's, so they
differ as they must. Bench, coverage, mutants, gate-level simulation,
equivalence, the RTL match, structure, crossings, DRC, LVS, routing, power
and IR drop passed. The mutant run kept a survivor that the two-lane runs do
not have: bit 1 of ``ii_low_first``, the first-cycle product of the
transform's first twiddle stage, stuck at 0 (survivor 1). It needed a better
test before one lane can be signed off, which run 20 adds; the other six
survivors are the ones that run 10 answered.

The slice bench now runs at both settings (``make ci-lanes1`` runs its four
runs at one lane). It counts its schedule in core cycles, drives each input
for a whole core cycle, checks the outputs in the first cycle of each core
cycle, and fails when an output changes inside a core cycle. With the bench's
core phase shifted by one ``clk`` cycle, ``slice_s0`` failed 6 times on that
check, and only on it. The specification now says that at one lane the
merge's latency stays 8 cycles of ``clk`` (3 core cycles, not 7). The bench
does not check that the slice ignores its inputs in the first cycle of a
core cycle, because it holds them for both.

One-lane top
------------

The first trial took the top through the flow with the one-lane slice of
this run before its late leaves. The routed check read -95.0 ps of setup at
SS and -11.9 ps of hold at FF (300 capture inputs). Its misses:

================================================  ========  =====================================
path                                              ps, SS    cause
================================================  ========  =====================================
``u_slice_2/spec_data`` to ``u_merge.link_data``  -95.0     16 hold buffers (651 ps) on the path
``coef_ready`` to ``u_coef_output.set_done``      -61.6     register clocked 91 ps before the port
``u_slice_7/sts_busy`` to ``solving``             -55.9     slice clock-to-output 609 ps
``tick`` to ``cap_ready``                         -50.7     a gate between registers and the port
``u_slice_7`` to ``read_data``                    -36.5     slice clock-to-output
``u_block_control.cap_frame`` to slices 0 and 4   -36.2     long wire
``u_tap_sum`` columns                             -32.0     top logic
================================================  ========  =====================================

The hold chains on the slices' output paths grow after the tree. On the
placed top of the second trial, the path from ``u_slice_2/spec_data[11]`` to
``u_merge.link_data[75]`` keeps 30.7 ps of hold at FF after the tree and
-0.7 ps after global routing, because the merge register's clock moves from
437.5 to 465.0 ps. That register hangs 15 buffers below the clock port,
where the slice's clock pin hangs 7 below it, so every change in the clock
wires moves the two apart. After global routing 97 hold misses end on the
capture lanes, 97 on the coefficient set store's ``fetch_entry``, 87 on its
slots and 35 on ``link_data``. In the first trial the chain on that path
had grown to 16 buffers (651 ps at SS) by the end of the flow.

The slice's views grow with the core gate: ``spec_data`` leaves 450 ps after
the clock pin at SS against 394 ps at two lanes, and 250 against 212 ps at
FF. ``cap_ready`` now leaves from a register at one lane that takes the
value that ``ready && pin_enable && tick`` will have in the next cycle
(commit ``6e5275e``), and all eleven top runs pass at both settings. With
``!tick`` inverted in that register the ``workload`` run failed (312
errors). Without its ``rst_n`` term the ``core_reset`` run passed, as it
must, because ``ready`` is already low throughout a core reset, so the term
is redundant.

The trial also showed that the top's capture branch took the capture pin
registers off the core gate, so they took every edge of ``clk``, which
changes the function. The branch now starts where their clock came from.
At one lane that is the gate's output, placed near the tree's root, and the
branch then arrives 191 ps after the other registers on the placement's
estimate (897.6 against 706.5 ps at SS), so the second trial read -283.8 ps
after the setup ECO. For the third, the capture pin registers take the core's
edges through a clock gate of their own at one lane, and the tree stage moves
that gate beside the clock pin into the capture branch. The branch then sat
81.6 ps before the mean of the other registers on the placement's estimate,
as at two lanes, but global routing read -185.8 ps before repair and -251.3
ps after it. The worst path now runs from a capture lane register, clocked
106 ps after the mean, over a wire into ``u_slice_3/cap_data[59]`` with a
761.8 ps slew; ``cap_frame`` into the slices missed by 143 ps, the capture
port's alignment logic by 141 ps and ``tap_hold`` by 104 ps. The one-lane top
needs work on these paths; the third trial went no further than global
routing, where one gcell edge of the central channel held more wires than
tracks.

In the third trial ``pin_ready``, which copies the ``cap_ready`` register
and is no pin register, hung on the capture pin gate and was clocked at
342.5 ps, some 320 ps before the core registers, so hold repair padded its
whole cone (a path into ``beat_index[0]`` carried 17 hold buffers). It now
stays on the core's gate (commit ``bf6db57``). The fourth trial then ran the
whole flow:

=====================  ==========  ==========  ========  ========  ========
stage                  setup (ps)  TNS (ns)    hold      cells     hold
                                               (ps)                buffers
=====================  ==========  ==========  ========  ========  ========
global route           -134.6      -36.2       +1.6      75,450    --
routed check, final    -22.0       -0.75       -4.9      75,473    14,177
two lanes, final       -4.1        -0.04       +2.5      80,497    18,925
=====================  ==========  ==========  ========  ========  ========

The routed top has no router violation. Its setup misses are ``cap_frame``
into slices 0, 4, 3 and 7 (-22.0 ps), the merge's late and output registers
(-21.9 ps) and the tap sum (-17.4 ps), 104 endpoints in all, and its hold
misses are 298 capture inputs at FF by up to 4.9 ps. The slices' clock pins
lead the top's registers by 336.0 ps at SS on the final database. The slice's
``cap_frame`` setup arc is 133 ps at SS against 117 ps at two lanes, and the
capture branch now holds a clock gate, whose delay scales differently from
SS to FF than the buffers'. Sign-off was not run on this top.

Hold delay cells at the top
---------------------------

The routed top of run 16 holds 18,925 hold buffers. A trace on its final
database found 8,826 chains, 3,681 of them ending on the scan inputs of the
coefficient set store and about 2,500 on the inputs of its read multiplexer;
at global route 12,841 buffers went to 1,139 endpoints led by the set store's
``fetch_entry`` registers, which missed hold by 40.9 ps before repair. A
trial let the hold repair after the tree and at global route use the kit's
delay cells (HB1xp67 to HB4xp67), which the platform's cell list bars with
the other fractional drives. It was not kept:

============================  ============  ============
figure                        run 16        delay cells
============================  ============  ============
cells after global route      80,488        78,491
area after global route       10,336.7      9,924.7
hold cells in the final DEF   18,925        16,694
routed setup, own reading     -4.1 ps       -9.1 ps
one input at a time           --            -1.6 ps
routed hold at FF             +2.5 ps       +4.9 ps
============================  ============  ============

It saves 4% of the area but loses about 5 ps of setup on the routed top,
which sign-off would read as a miss.

Not run
-------

No whole sign-off ran in this run. The sign-off command's timing group ran
once, on the one-lane slice. The one-lane slice's equivalence, scan shift and
gate-level runs were not run, and the one-lane top was not routed clean.

.. image:: pictures/run19_slice_lanes1_routed.png
   :width: 300
