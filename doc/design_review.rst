Kindu-DPD design review
=======================

The plan was reviewed against the requirements before design work, in two
rounds. Each row gives the failing case that was shown, its severity, the fix
or the reason for none, and the test or run that covers it. The runs are the
top testbench's runs (``+test=NAME`` of ``tb/kdpd_top_tb.sv``), the slice
testbench's runs, the project's own scripts and the sign-off command's checks.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At step 64 the pair (64, 960) leaves the merge as outputs 0 and 7 in
       the same cycle. Delaying one member a step collides with the owner's
       bin 1, so steps 0 and 64 in either order fail four slices, and a
       delayed member takes 12 cycles against 8.
     - high
     - Steps 64 and 0 interleaved by channel at the start of each block.
       Owners of step-0 pairs run one cycle behind and spill into the next
       block's free first cycle. Merge pipeline of 7 cycles plus a one-cycle
       hold.
     - ``scripts/check_delivery.py`` over the delivery table (with its fault
       options seen to fail); top run ``cases`` (case ``special_pairs``), compared with the
       model.
   * - 2
     - A solve of S cycles per window stalls the block rate to
       512 + S/2**WINDOW_LOG2 cycles per block, and a figure measured inside
       one window hides it.
     - medium
     - Guard blocks after each window are accepted, transformed and merged
       but not accumulated. The capture port is never held for the solve or
       for coefficient backpressure.
     - Top run ``workload`` at ``WINDOW_LOG2 = 0`` over at least two window
       ends, printing ``block_cycles``; top run ``coef_stall``
       asserting that ``cap_ready`` keeps one block per 512 cycles.
   * - 3
     - A core reset at block 5 of a 16-block window leaves 5 blocks of sums,
       so the next solve uses 21. At power-up the words are unknown, and a
       flagged bin of the final revision would keep an unknown response.
     - medium
     - The first block of each window writes without adding. The response
       store is written to zero after each core reset.
     - Top run ``core_reset`` in mid-window, first filter set compared with
       the model; four-state simulation with macros that start unknown.
   * - 4
     - With ``LANES = 1`` the -j and (1-j)/sqrt(2) rotations need the
       imaginary half a cycle later, giving a 9-cycle round trip.
     - medium
     - The merge links stay 32 bits wide at both settings and carry a complex
       value every other cycle at ``LANES = 1``.
     - Top bench at ``LANES = 1`` (``make ci-lanes1``, every run): the
       round-trip check at the slice ports holds at 8 cycles and the
       ``workload`` run prints ``block_cycles 1023.0`` (run 18). The
       slice bench runs at ``LANES = 1`` too (``make ci-lanes1``). The
       one-lane slice is laid out and its top is not closed (run 19).
   * - 5
     - ``cap_ready`` still reads 1 in the cycle the synchronized reset
       asserts, so a beat enters logic in reset; a clock-gated ``coef_valid``
       whose gate is off during reset is never reset.
     - medium
     - ``cap_ready`` and ``coef_valid`` forced low from a synchronizer stage
       ahead of the logic's reset; ``cap_ready`` rises after the last slice
       leaves reset; the clock-gate wrapper forces its enable during reset.
     - Top runs ``core_reset`` and ``both_resets`` with port assertions; the
       four-state simulation with ``coef_ready`` low and ``cap_valid`` high
       through a minimum-length ``rst_n``.
   * - 6
     - Read as 160 wide by 163 tall, the slice gives a 700 x 362 um top
       (1.93:1), and 2:1 would need 16.8 um channels.
     - low
     - Slice 163 um along its pin edge by 160 um, top 712 x 356 um.
     - Floorplan check script: top is 4W + 60 by 2H + 36 um, exactly 2:1,
       every channel 12 um.
   * - 7
     - The sign-off tool's utilization counts the macros and reads about 80%,
       not 59%.
     - medium
     - Definition kept and stated (standard cells over the core less the
       macros), measured by the project's own script.
     - Utilization script on each routed revision, seen to fail once on a bad
       input.
   * - 8
     - Hold buffers and the clock tree add about 3 points after placement, so
       a base placed at 59% routes as a final at about 65.6%.
     - medium
     - Both revisions measured routed; the base outline sized from the
       routed figure.
     - Utilization script (``make check-utilization``) on the routed slice,
       run by ``make signoff``. CI does not run it.
   * - 9
     - 600 ps of logic per stage holds only between SLVT flops; between RVT
       scan flops a full stage misses by about 45 ps.
     - low
     - Budget 550 ps per stage.
     - Per-stage slack at the first placement at SS; SLVT share script.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 10
     - A core reset alone after beat 49 leaves the source presenting beat 50.
       A top that counts 128 beats from the first one accepted is then
       shifted by 50 samples in every later block, with no error shown.
     - high
     - After a core reset the top accepts and discards beats up to and
       including the first ``cap_last``, and a missing ``cap_last`` on beat
       127 makes it discard up to the next one. The lost block is stated at
       the port.
     - Top run ``core_reset`` with the source continuing from mid-block;
       top run ``malformed``.
   * - 11
     - The first reset synchronizer stage can go metastable and drove
       ``cap_ready`` and ``coef_valid`` directly, so the source could see a
       late or intermediate handshake.
     - medium
     - Three synchronizer stages: the ports close from the second, the logic
       resets from the third, keeping the one-cycle lead.
     - Sign-off crossings check on ``rst_n``; top run ``core_reset``
       checking that the ports close before the logic resets.
   * - 12
     - After a late filter set, slices that run one cycle behind could start
       the next window one block later than the others, and the top would
       sum taps of different windows. A ``WINDOW_LOG2`` change could split
       them the same way.
     - high
     - The top decides for every block whether it is accumulated and sends
       the decision and ``WINDOW_LOG2`` with the block; ``FIRST_BLOCK``
       reports the first block of the window.
     - Top runs ``coef_stall`` and ``window_change``, every set
       compared with the model from the reported first block.
   * - 13
     - ``cap_ready`` has 235 ps after the clock edge at the pin, which does
       not cover a clock that climbs to the die centre and back plus the
       slices' balance.
     - medium
     - The capture input registers are clocked from a branch of their own,
       taken at the ``clk`` pin, that reaches them about 80 ps before the
       mean clock arrival at SS, so that they sample inside the inputs'
       still window with no hold chain; they are listed to sign-off as
       registers clocked apart for pin timing. ``cap_ready`` comes from
       two registers on a second short branch from the ``clk`` pin, set
       near the mean clock arrival, since on the main tree their arrival
       followed whichever branch came down to the pin.
     - Sign-off slack of the routed top in every mode at SS and FF and the
       top's latency report (run 14); before the branch, on the common
       tree, the capture inputs missed setup at SS by 38.5 ps (run 13).
       Sign-off's port skew check at every corner (run 23); on the main
       tree the ``cap_ready`` registers sat 44.8 ps after the mean at SS
       against the limit of 37 ps (run 22).
   * - 14
     - A routed base accepted at 59.5% reaches 64.3% in the final, above the
       64% limit, and the miss shows only when the outline can no longer
       change.
     - medium
     - The outline is frozen only when the routed base reads 58.5% to 59.0%.
     - ``make check-utilization`` on the routed base: 58.97% at the frozen
       outline (run 07) and 58.96% after the area recovery stage (run 16);
       the script fails outside the window, as it did on 59.01% (run 12).
