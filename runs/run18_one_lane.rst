Run 18: the one-lane design, its cell count and the sizing decision
===================================================================

``LANES = 1`` is now built. The slices and the top's core are clocked through
one clock gate each, whose enable is high in every other cycle, so the whole
block flow runs in core cycles of two ``clk`` cycles and a block is accepted
every 1,024 cycles. The transform's five twiddle stages, the polyphase
twiddle and the three multiply-accumulate units form the real part's
products in the first cycle and the imaginary part's in the second, on half
their multipliers. The merge and the coefficient output stay on ``clk``, so
the round trip stays at 8 cycles and a set is still sent without gaps. The
parameter is set at compile time (``KDPD_LANES``, ``make LANES=1``), and the
default stays 2.

Function
--------

The top bench runs all eleven runs at both settings (``LANES=1 tb/run.sh top
RUN``, and ``make ci-lanes1`` in CI). At one lane every filter set equals the
model's bit for bit. The workload run prints::

    FIGURE block_cycles 1023.0
    FIGURE lanes 1
    FIGURE solve_cycles 35885
    FIGURE round_trip_cycles 8

against 511.1, 2, 17923 and 8 at two lanes. The round-trip check probes the
slice ports and fails when a block's first returned bin reaches a slice's
input register more than 8 cycles after its spectrum left the output
register. It failed with ``+round_trip_max=6`` and ``7`` (528 errors in the
workload run), and passes at 8. It runs only in ``tb/run.sh``, because the
sign-off command's design check rejects a bench that reaches inside the
design, so the probes stand behind ``KDPD_SLICE_PROBES``. At first the
``malformed`` run failed at one lane on a status read that came a fixed 24
cycles after the source went idle. The half-rate capture port and status
crossing need twice that, and the bench's waits on the core now scale with
the lane count (20 sites), which leaves every two-lane log unchanged. At one
lane the bench also fails a run in which ``cap_ready`` is high in two
cycles in a row; with ``+cap_ready_gap=3`` the ``registers`` run failed at
cycle 62, and the default rule failed the two-lane workload at cycle 60.
``make ci-lanes1`` failed on a run that does not pass (``LANES1_RUNS=
"workload no_such_run"``) and passes all eleven runs in 31 s once the bench
is built.

``wait_source_idle`` can return before the source starts sending when it is
called just after the source is switched on, so its fixed wait then also
covers the item sent. The ``malformed`` run passes with 18 cycles of that
wait at two lanes (it has 24) and 34 at one lane (it has 48). This margin is
thin and stays in the bench as it is.

At ``LANES = 2`` the synthesized netlists of both levels are byte-identical
to those of run 16, so the signed-off layouts stand. The slice's function
checks (lock, design, bench, mutants, coverage) pass. The seven mutant
survivors are the ones that run 10 answered; three are renumbered (101, 104
and 108 are now 102, 105 and 109), and the draw around them changed because
the RTL text did. The top's function checks pass as well (bench 15 of 15,
mutants in 956 s), with the survivors 5, 6, 27, 91 and 108, which run 10
answered (108 is the reset term of a solver register's clock gate, 109
there).

Cell counts
-----------

Synthesis at SS, from ``synth_results.txt`` of each build:

==================  ============  ============  ==========
figure              ``LANES=2``   ``LANES=1``   plan
==================  ============  ============  ==========
slice cells         89,766        85,102        37,000
slice registers     13,075        13,846        --
slice cell area     12,567 um2    11,926 um2    --
slice worst slack   -162.5 ps     -173.3 ps     --
top cells           33,864        33,211        30,000
top registers       14,708        14,709        --
==================  ============  ============  ==========

One lane takes 5.2% off the slice's cells and 1.9% off the top's, not the
third that the sizing rule expects. A generic synthesis of the two-lane
slice with its hierarchy kept (Yosys, mapped to simple gates, 179,149 gates
in all) shows why. The lane-scaled units hold about a third of the gates
(transform 29,320, polyphase twiddle 7,141, multiply-accumulate units
3 x 7,734), and sharing halves only their multipliers, not their delay
lines, adders and registers. The inverse transform, which does not scale
with the lanes, is the largest unit (64,919). Each shared multiplier also
costs an operand multiplexer and a register for the first cycle's product,
which add 771 flops to the slice.

Layout trial
------------

The one-lane slice was taken through detailed routing with the two-lane
flow, unchanged except for the scan stitch's limit, which was raised from
3,300 to 3,500 flops a chain for this trial alone (13,846 flops need 3,462
a chain). The trial's figures, from ``reports/runs.txt``::

    7_cts     setup wns -183.5 tns -300946.2  hold wns -208.0 ...  cells 100965 area 14225.7 util 54.4%
    8_grt     setup wns -186.2 tns -339563.1  hold wns   -2.9 ...  cells 117417 area 15793.8 util 60.4%
    9_route   setup wns -244.3 tns -306389.5  hold wns   -3.7 ...  cells 117417 area 15793.8 util 60.4%  extracted

against -25.1 ps and 59.0% at the same stage of the two-lane build. The
clock tree is the cause. The flow builds the register tree and then hangs
the macros' clock pins on it, and it does not expect both behind a clock
gate::

    507.1 source latency tick$_SDFF_PP0_/CLK ^
    -79.3 target latency g_half_rate.u_core_gate.u_icg/CLK ^
    310.9 source latency u_front.u_fft.g_stage[0].delayed_r[4]$_DFF_P_/CLK ^
   -698.5 target latency u_front.u_fft.g_stage[0].g_delay.u_regfile.u_macro/wclk ^

so the gate's enable register is clocked 430 ps late, the macros some 390 ps
after the registers that feed them, and hold repair added 16,327 buffers at
global route. The trial therefore says nothing fair about a one-lane layout,
only that the flow's clock tree would have to be built anew for it. No
other stage was tried.

.. image:: pictures/run18_slice_lanes1_routed.png
   :width: 300

Decision
--------

``LANES`` stays at 2 for the base. Counted at synthesis, one lane is the
setting nearer the plan's 37,000 cells (85,102 against 89,766) and the top's
30,000 (33,211 against 33,864), so by the sizing rule ``LANES = 1`` would be
chosen. Against it stand the figures above: both settings are 2.3 to 2.4
times the plan, one lane takes 5.2% off and halves the block rate, adds 771
flops to chains that already exceed 2,500, and would need a new slice
outline (the frozen one is sized for the two-lane cells), a clock tree built
for the core gate, and both levels laid out and signed off again. The
deviation from the rule stands open in the README.

Not run
-------

The slice bench, the gate-level runs, equivalence, scan shift and the
sign-off command were not run on the one-lane design, and no one-lane
layout was closed. The sign-off command's function checks ran at two lanes
only.
