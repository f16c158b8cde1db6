Run 21: the two-lane release signed off again after the new slice stimulus
==========================================================================

The slice bench's ``slice_s6`` case changed in run 20, and the flow scripts
took on one-lane settings, so both levels went through a whole sign-off run
again. ``LANES`` is 2.

A clean rebuild (``make finish-slice finish-top``, 8 threads) of commit
``8855037`` gave the same synthesized netlists, final DEF, GDS and final
netlists of both levels as the signed-off builds of runs 16 and 17, byte for
byte, and so did the top's stages again after commit ``ef592cd``. The
one-lane settings leave the two-lane layouts as they were.

The slice's whole run, at commit ``2b39849`` (8 jobs, 36 minutes)::

    PASS  bench        7 of 7 items passed, 142 s
    PASS  mutants      2 of 2 items passed, 1894 s
    PASS  slack        54 of 54 items passed, 1396 s
    figures: ... cell_area_um2=15308 ... power_mw=85.849 period_ns=0.74 setup_slack_ns=0.001348 hold_slack_ns=0.00595
    SIGNOFF PASS kdpd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's whole run, at commit ``ef592cd`` (8 jobs, 107 minutes)::

    PASS  bench        15 of 15 items passed, 110 s
    PASS  mutants      2 of 2 items passed, 1383 s
    PASS  slack        51 of 51 items passed, 3240 s
    PASS  drc          3 of 3 items passed, 4995 s
    figures: bench_block_cycles=511.1 bench_lanes=2 ... cell_area_um2=9805.6 ... power_mw=714.38 period_ns=0.74 setup_slack_ns=0.004173 hold_slack_ns=0.003183
    SIGNOFF PASS kdpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The mutant survivors are the mutations that run 10 answered. In the slice
three of them carry numbers one higher than there (102, 105 and 109: the
spectrum store's write position bit 8, the solver's ``empty`` flag and the
transform's ``active``). In the top, survivor 108 is a reset term of a
solver register's clock gate stuck at 0, as survivor 109 of run 10 was.

``make -j 2 ci`` passed on the final code (exit 0). The project's own
scan shift, four-state and flat timing scripts of ``make signoff`` were not
run again in this run; CI ran the routed checks, the floorplan check and
equivalence.

===========  ==============  ==============  ==========  ===========
level        setup (ps)      hold (ps)       cells       commit
===========  ==============  ==============  ==========  ===========
slice        +1.3            +6.0            89,752      ``2b39849``
top          +4.2            +3.2            33,856      ``ef592cd``
===========  ==============  ==============  ==========  ===========

.. image:: pictures/run16_top_routed.png
   :width: 400
