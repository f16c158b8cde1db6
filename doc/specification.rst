Kindu-DPD specification
=======================

Kindu-DPD estimates the transmitter's I/Q skew, I/Q imbalance, polarization
crosstalk and linear response for the predistorter of a coherent optical DSP.
It receives blocks of 1,024 transmitted DAC samples and loopback ADC samples,
estimates a widely linear 4x4 response per bin pair over a window of blocks,
and returns 32-tap real 4x4 filter sets. It is built as eight copies of one
hardened slice, ``kdpd_slice``, under the top, ``kdpd_top``. The DSP carries
two instances, one per optical carrier.

This document is the reference for the arithmetic and the timing inside the
block. What is seen at the top ports and registers is given in the interface
specification, and the floorplan and clocking in the implementation plan.

Conventions
-----------

All values are two's complement integers. A complex value holds its real part
in the low half of a word and its imaginary part in the high half.

========================  =====================================================
name                      meaning
========================  =====================================================
``rnd(x, n)``             ``(x + 2**(n-1)) >> n`` with an arithmetic shift
                          (round half up); ``rnd(x, 0) = x``
``satN(x)``               ``x`` limited to ``[-2**(N-1), 2**(N-1)-1]``
``conj(z)``               ``(re, -im)``. On 16-bit values ``-(-2**15)``
                          saturates to ``2**15-1``, and on wider values it is
                          exact.
``br7(i)``                the seven bits of ``i`` in reverse order
``W(N, e)``               twiddle ``e**(-j*2*pi*e/N)`` quantized as
                          ``wr = floor(16384*cos(t) + 0.5)``,
                          ``wi = floor(-16384*sin(t) + 0.5)``, ``t = 2*pi*e/N``
``cmul14(x, w)``          ``re = rnd(xr*wr - xi*wi, 14)``,
                          ``im = rnd(xr*wi + xi*wr, 14)``
========================  =====================================================

Rounding and saturation are applied to the real and imaginary parts
separately. Every product and sum is exact before the stated rounding.

Samples and blocks
------------------

A block is 1,024 contiguous samples. The capture port carries 8 samples per
beat, so a block is 128 beats. Lane ``n`` of beat ``m`` (bits ``64n+63:64n``)
is sample ``t = 8m + n`` and goes to slice ``n``. A 64-bit sample holds eight
signed 8-bit values:

=====  ==========  =======  ===========================
byte   bits        channel  value
=====  ==========  =======  ===========================
0      7:0         0        DAC X, I
1      15:8        0        DAC X, Q
2      23:16       1        DAC Y, I
3      31:24       1        DAC Y, Q
4      39:32       2        ADC X (monitor), I
5      47:40       2        ADC X (monitor), Q
6      55:48       3        ADC Y (monitor), I
7      63:56       3        ADC Y (monitor), Q
=====  ==========  =======  ===========================

Slice ``p`` therefore holds ``x_c[m] = x_c(8m + p)`` for ``m = 0..127`` of
each channel ``c``.

Transform
---------

Each slice transforms each channel with a 128-point radix-2 decimation in
frequency. The input is sign-extended to 16 bits. Stage ``s = 0..6`` has span
``h = 64 >> s``. For every group start ``g`` (a multiple of ``2h``) and
``i = 0..h-1``, with ``a = x[g+i]`` and ``b = x[g+i+h]``::

    x[g+i]   = sat16(a + b)
    x[g+i+h] = sat16(cmul14(sat16(a - b), W(128, i << s)))

The stage output ``x[i]`` holds bin ``br7(i)``. Slice ``p`` then applies its
polyphase twiddle to bin ``k``::

    Y_p[k] = sat16(cmul14(X_p[k], W(1024, (p*k) mod 1024)))

With 8-bit inputs no stage saturates, since no value exceeds
``128*128*sqrt(2) = 23,170`` plus rounding. ``Y_p[k]`` is 16 bits and is
written into the spectrum store.

Merge
-----

The top computes, for every index ``k = 0..127`` and channel ``c``, the
8-point DFT over the slices, ``X[k + 128q] = sum_p W8**(p*q) * Y_p[k]``,
which is the 1,024-point DFT of the block. The DFT is a radix-2 decimation in
frequency with one rounding, at ``W8``::

    a_p = Y_p + Y_(p+4)                 p = 0..3, 17 bits
    b_0 = Y_0 - Y_4
    b_1 = w8(Y_1 - Y_5)                 w8(x): re = rnd((xr + xi)*23170, 15)
                                               im = rnd((xi - xr)*23170, 15)
    b_2 = -j(Y_2 - Y_6)                 re = xi, im = -xr
    b_3 = w83(Y_3 - Y_7)                w83(x): re = rnd((xi - xr)*23170, 15)
                                                im = rnd(-(xr + xi)*23170, 15)
    e_0 = a_0 + a_2    e_1 = a_1 + a_3    g_0 = a_0 - a_2    g_1 = -j(a_1 - a_3)
    f_0 = b_0 + b_2    f_1 = b_1 + b_3    h_0 = b_0 - b_2    h_1 = -j(b_1 - b_3)
    S_0 = e_0 + e_1    S_4 = e_0 - e_1    S_2 = g_0 + g_1    S_6 = g_0 - g_1
    S_1 = f_0 + f_1    S_5 = f_0 - f_1    S_3 = h_0 + h_1    S_7 = h_0 - h_1
    V_q = sat16(rnd(S_q, 3))

``V_q`` is bin ``f = k + 128q`` of the block, scaled by 1/8. The sums are
exact. For 16-bit inputs ``S_q`` needs 20 bits, since the ``W8`` products
reach 1.41 times their inputs; the transform's own outputs stay within 19.

Bin pairs and owners
--------------------

A bin pair is ``(f, 1024 - f)`` for ``f = 1..511``, plus DC alone. The Nyquist
bin 512 is not estimated. Each slice owns 64 pairs, numbered ``k = 0..63`` by
the accumulator address:

=========  =============  ========================  =========================
slice      pair ``k``     own bin                   mirror bin
=========  =============  ========================  =========================
``s``      1..63          ``k + 128s``              ``1024 - k - 128s``
0          0              0 (DC)                    none (taken as zero)
1, 2, 3    0              ``128s``                  ``1024 - 128s``
4..7       0              ``64 + 128s``             ``1024 - 64 - 128s``
=========  =============  ========================  =========================

Pair 0 of each slice is its special pair. Step 0 of the merge gives the
special pairs of slices 0 to 3 and step 64 those of slices 4 to 7.

Merge schedule and delivery
---------------------------

Each slice reads its spectrum store in one fixed order of 512 positions
``j``, one value per cycle:

* ``j = 0..7``: channel ``c = j >> 1``, step 64 when ``j`` is even and step 0
  when ``j`` is odd.
* ``j = 8..511``: ``t = (j - 8) >> 2``, channel ``c = (j - 8) & 3``, step
  ``t/2 + 1`` when ``t`` is even and ``127 - (t - 1)/2`` when ``t`` is odd, so
  the steps run 1, 127, 2, 126, ..., 63, 65.

The merge of position ``j`` gives the eight outputs ``V_0..V_7`` of one step
and channel. The top returns each output to exactly one slice, or to none
(output 4 of step 0, the Nyquist bin). Let ``B`` be the cycle in which
``bin_start`` is high at the slices' ``bin_`` ports. The value reaches slice
``d`` on its ``bin_data`` port in cycle ``B + j + delay``:

============ ===========================  =========  ======  =================
position     output ``q``                 slice      delay   role
============ ===========================  =========  ======  =================
step 64      ``q = 4..7``                 ``q``      0       own, pair 0
step 64      ``q = 0..3``                 ``7 - q``  1       mirror, pair 0
step 0       ``q = 0..3``                 ``q``      0       own, pair 0
step 0       ``q = 5..7``                 ``8 - q``  1       mirror, pair 0
step 0       ``q = 4``                    none
step 1..63   all ``q``                    ``q``      ``D``   own, pair ``k``
step 65..127 all ``q``                    ``7 - q``  ``D``   mirror, pair
                                                             ``128 - step``
============ ===========================  =========  ======  =================

``D`` is 0 for slices 4 to 7 and 1 for slices 0 to 3, which run one cycle
behind because their special pair's mirror takes the cycle after its own bin.
So a slice receives at most one value per cycle, slices 0 to 3 receive in
cycles ``B+1`` to ``B+512`` and slices 4 to 7 in ``B`` to ``B+511``, and the
last value of slices 0 to 3 takes the first cycle of the next block, which is
free for them. For every slice, the eight values of pair ``k`` arrive in the
eight cycles ``B + 8k + D`` to ``B + 8k + D + 7``. In pair 0 own and mirror
alternate by channel (own ``c`` at offset ``2c``, mirror ``c`` at ``2c+1``);
in pairs 1 to 63 the own values of channels 0 to 3 come first and then the
mirror values. ``bin_valid`` is high exactly in the cycles that carry a value.

The merge pipeline is fixed. The value that a slice drives on ``spec_data`` in
cycle ``T`` (position ``j``) comes back on ``bin_data`` in cycle
``T + 7 + delay``, so the round trip from a slice's output register to the
returning bin's input register is at most 8 cycles.

The script ``scripts/check_delivery.py`` rebuilds this table from the rules of
this section and checks it: at most one value per slice per cycle, both halves
of every pair in 8 consecutive cycles, a round trip of at most 8 cycles, and
every bin except 512 delivered exactly once.

Accumulation
------------

For pair ``k`` the slice forms, from the own values ``V_c(f)`` and the mirror
values ``V_c(-f)``::

    z = [V_0(f), V_1(f), conj(V_0(-f)), conj(V_1(-f))]      DAC
    w = [V_2(f), V_3(f), conj(V_2(-f)), conj(V_3(-f))]      monitor ADC

A missing mirror (DC) is zero. With ``P(a, b) = a * conj(b)`` (``re = ar*br +
ai*bi``, ``im = ai*br - ar*bi``), each block adds, whatever the window's
length, the 48 terms ``rnd(P, 8)`` of::

    R_zz[i][i]    i = 0..3             real part only             4 sums
    R_zz[i][j]    i < j                real and imaginary         12 sums
    R_wz[i][j]    i, j = 0..3          real and imaginary         32 sums

Each sum is ``sat24``. A complex sine tone of amplitude ``A`` codes gives
``|V| = 128A`` in its bin and adds ``64 * A**2`` a block to its diagonal sums.
In a window of ``2**L`` blocks these saturate once ``2**(6 + L) * A**2``
exceeds ``2**23 - 1``: from 32 codes at ``L = 7``, from 64 at ``L = 5``, and
never at ``L <= 3``. A block adds less than ``2**22`` to a sum, so windows of
one or two blocks never saturate; a full-scale constant input saturates at
``L = 2``, and a full-scale square tone at ``L = 3``. A broadband signal at
full scale adds about ``2**11`` a block, or ``2**18`` over 128 blocks. Saturated sums are counted in indexed
read field 2 (at most 65,535 a window). The first block of a window writes
its terms without adding, so no word is ever cleared. A block that is not
accumulated leaves the words alone.

The accumulator word of pair ``k`` is 1,280 bits at address ``k`` of five
64x256 macros (macro ``m`` holds bits ``256m+255:256m``). Field ``n`` is bits
``24n+23:24n``:

========  ===================================================================
``n``     sum
========  ===================================================================
0..3      ``R_zz[n][n]``
4..15     ``R_zz[i][j]`` for ``(i,j)`` = (0,1), (0,2), (0,3), (1,2), (1,3),
          (2,3), real then imaginary: field ``4 + 2u`` real, ``5 + 2u``
          imaginary for the ``u``-th entry
16..47    ``R_wz[i][j]`` in row-major order, real at ``16 + 2(4i+j)``,
          imaginary at ``17 + 2(4i+j)``
========  ===================================================================

Bits 1279:1152 are spare. The base revision writes them as zero.

Solve
-----

After the last block of a window the slice computes ``H = R_wz R_zz**-1``
for each pair, in the order ``k = 0..63``, reading each accumulator word once.
``a_ij`` are the ``R_zz`` sums (``a_ji = conj(a_ij)``) and ``b_ij`` the
``R_wz`` sums.

Normalization. ``m = max(a_00, a_11, a_22, a_33)``. If ``m <= 0`` the bin is
empty, ``H = 0``, and the bin adds no singular pivots. Otherwise
``n = 22 - floor(log2(m))`` (``0..22``), and::

    A_ij = sat25(a_ij << n)        B_ij = sat28(b_ij << n)

Factorization (LDL^H), with ``T = 1024``. For ``j = 0..3``::

    C_ij = A_ij - sum_(k<j) rnd(G_ik * conj(L_jk), 14)       i = j..3, sat25
    d_j  = re(C_jj)
    inv_j = 0                      if d_j < T       (pivot j singular)
    inv_j = floor(2**40 / d_j)     otherwise
    G_ij = C_ij                                              i > j
    L_ij = sat18(rnd(C_ij * inv_j, 26))                      i > j, Q2.14

The products ``G * conj(L)`` are complex; ``C * inv`` multiplies both parts by
the real ``inv``. The sum is taken exactly, then rounded term by term as
written, then saturated.

Solution. For each row ``r = 0..3`` with ``b_j = B_rj``::

    y_j = sat28(b_j - sum_(k<j) rnd(y_k * conj(L_jk), 14))    j = 0..3
    u_j = sat20(rnd(y_j * inv_j, 28))                         Q8.12
    x_j = sat20(u_j - sum_(i>j) rnd(x_i * L_ij, 14))          j = 3..0
    H_rj = sat16(x_j)                                         Q4.12

A singular pivot gives ``u_j = 0``, so that direction is left out of the
solution instead of being amplified. The DC pair of slice 0, whose mirror is
zero, always has singular pivots 2 and 3, so its ``B`` and ``conj(A)`` parts
are zero.

The response word of pair ``k`` is 512 bits at address ``k`` of the two
response macros: ``H_rj`` at bits ``32(4r+j)+31:32(4r+j)`` of the 512-bit
word (real low), rows 0 and 1 in macro 0 and rows 2 and 3 in macro 1. After a
core reset the slice writes zero to all 64 response words before any solve.

The solver takes exactly ``SOLVE_PAIR_CYCLES`` = 192 cycles per pair. It reads
pair ``k``'s word at cycle ``S + 192k + 2``, where ``S`` is the cycle in which
``cfg_solve`` is high at the slice port, and writes pair 63's response before
cycle ``S + SOLVE_CYCLES`` with ``SOLVE_CYCLES = 64 * 192 + 64 = 12,352``.
``sts_solve_done`` is high for one cycle after that write.

Inverse transform and taps
--------------------------

From the responses, with ``H_f`` the 4x4 matrix of pair ``k`` and own bin
``f``, the slice forms for bins ``f`` and ``f' = 1024 - f``::

    A(f)  = H_f[0:2][0:2]           B(f)  = H_f[0:2][2:4]
    A(f') = conj(H_f[2:4][2:4])     B(f') = conj(H_f[2:4][0:2])

The eight entries ``e`` (``A00 A01 A10 A11 B00 B01 B10 B11``, row-major) of
``A`` and ``B`` are each inverse-transformed over the slice's 128 bins (DC
contributes ``f`` only, and its ``f'`` terms are left out)::

    P_e[n] = sat20(rnd(sum_f cmul(E_e(f), conj(W(1024, (f*n) mod 1024))), 21))

for taps ``n = 0..31``, where ``cmul`` is the exact complex product of the
Q4.12 entry and the Q14 twiddle, summed exactly over the slice's bins before
the one rounding. ``P_e[n]`` leaves the slice on ``tap_data`` in the order
``n = 0..31``, ``e = 0..7`` (256 values). The inverse transform starts
when the solver has written the last response, before ``S + SOLVE_CYCLES``,
and runs while the next window accumulates.

The top adds the eight slices' values and forms the real taps::

    a_e[n] = sat16(rnd(sum_p P_e[n], 3))            Q4.12, 1/1024 in all

For output polarization ``r`` and input polarization ``c`` (0 = X, 1 = Y),
with ``a = a_(2r+c)`` (entry ``A_rc``) and ``b = a_(4+2r+c)`` (entry
``B_rc``), the real 4x4 matrix ``M[n]`` that maps ``(zI_X, zQ_X, zI_Y, zQ_Y)``
to ``(wI_X, wQ_X, wI_Y, wQ_Y)`` is::

    M[2r][2c]     = sat16(re(a) + re(b))
    M[2r][2c+1]   = sat16(im(b) - im(a))
    M[2r+1][2c]   = sat16(im(a) + im(b))
    M[2r+1][2c+1] = sat16(re(a) - re(b))

A filter set is 128 beats of ``coef_data``: beat ``4n + r`` holds
``M[n][r][i]`` in bits ``16i+15:16i``, ``i = 0..3``, and ``coef_last`` marks
beat 127.

Windows and guard blocks
------------------------

A window is ``2**WINDOW_LOG2`` accumulated blocks, ``WINDOW_LOG2 = 0..7``
(register ``CTRL``). Windows of fewer than four blocks leave ``R_zz``
singular, so their filter sets do not estimate the response. The top decides
once for every block whether it is accumulated, and sends that decision to
all slices with the block (``bin_acc``, ``bin_first``, ``bin_last`` at
``bin_start``), so all slices always use the same blocks. It also drives the
window's ``WINDOW_LOG2`` on ``bin_window_log2``, which the slice does not
read. The rules, for a block whose ``bin_start`` falls in cycle ``B``:

* The first window after a core reset starts with the first block.
* A window that has started takes the next ``2**WINDOW_LOG2`` blocks. The
  first is flagged ``bin_first`` and the last ``bin_last``. ``WINDOW_LOG2`` is
  sampled when the window's first block is flagged, so a change in mid-window
  takes effect at the next window.
* The top raises ``cfg_solve`` for one cycle at the first cycle
  ``S >= B_last + ACC_DONE`` (``ACC_DONE = 528``) at which every tap value of
  the previous window has been taken from the slices.
* The next window starts with the first block whose ``B >= S +
  SOLVE_READ_CYCLES`` (``SOLVE_READ_CYCLES = 64 * 192 = 12,288``). Blocks in
  between are guard blocks: accepted, transformed and merged, never
  accumulated.

With ``tap_hold`` low, the last tap value of a window leaves the slices
``TAPS_DONE = 16,345`` cycles after its ``cfg_solve`` at the slice ports. In a
sustained stream with ``coef_ready`` high, the solver's reads alone give a
guard of ``G = 25`` blocks (``ACC_DONE + SOLVE_READ_CYCLES = 12,816`` cycles).
That is the guard after the first window following a core reset, and after
every window of ``WINDOW_LOG2 >= 3``. For shorter windows the next solve waits
for the previous window's taps, so solves start ``TAPS_DONE + 8 = 16,353``
cycles apart, since the top's tap pipeline adds 8 cycles, and windows start
every 31.9 blocks on average. Each later guard is ``31 - 2**WINDOW_LOG2`` or
``32 - 2**WINDOW_LOG2`` blocks (30 or 31 at ``WINDOW_LOG2 = 0``). Holding
``coef_ready`` low only lengthens the guard. The capture port is never held
for the solve or the coefficient port.

Register ``FIRST_BLOCK`` gives the number of the first block of the last
window that started, counting well-formed blocks from 0 after a core reset.

Frames and latencies
--------------------

The top's frame timer runs from the end of core reset with a period of 512
cycles. Its first frame start is the cycle that begins at the second rising
edge of ``clk`` after the first one that samples ``rst_n`` high, at both
settings of ``LANES``. A block is transformed from the first frame start that
begins two or more cycles after the edge that accepts its last beat, if no
earlier block is waiting. At each frame start the top pulses ``cap_frame`` to
all slices, which see it three cycles later, with ``cap_go`` high when a
complete block waits in a capture buffer (``cap_go_buf`` names it). A slice
that sees ``cap_go`` in cycle ``F``:

* reads capture word ``m`` of channel ``c`` in cycles ``F + 1 + 128c + m``;
* writes the block's 512 twiddled values into the spectrum store's write
  buffer, which it swaps at every ``cap_frame``;
* drives position ``j`` of the merge order on ``spec_data`` in cycle
  ``F + 512 + SPEC_OFFSET + j`` with ``spec_valid`` high, and ``spec_start``
  with ``j = 0``; ``SPEC_OFFSET = 192``.

A frame without ``cap_go`` produces no ``spec_valid`` in the next frame. The
top raises ``bin_start`` 7 cycles after ``spec_start`` (see Sizing parameter
for one lane). The capture buffer
named by ``cap_go_buf`` is free again from ``F + 512``.

Slice interface
---------------

All slice ports are synchronous to ``clk`` and lie on the slice's north edge.

=====================  ===  =====  ============================================
port                   dir  bits   meaning
=====================  ===  =====  ============================================
``clk``                in   1      core clock
``rst_n``              in   1      synchronous reset, active low
``slice_id``           in   3      slice number, tied at the top
``cap_valid``          in   1      write ``cap_data`` to the capture buffer
``cap_buf``            in   1      capture buffer written
``cap_addr``           in   7      sample index ``m``
``cap_data``           in   64     sample (byte table above)
``cap_frame``          in   1      frame start, every 512 cycles
``cap_go``             in   1      with ``cap_frame``: transform a block
``cap_go_buf``         in   1      with ``cap_go``: which capture buffer
``spec_valid``         out  1      merge value on ``spec_data``
``spec_start``         out  1      position 0 of a block
``spec_data``          out  32     ``Y_p[k]`` of channel ``c``, I in 15:0
``bin_valid``          in   1      returned value on ``bin_data``
``bin_start``          in   1      cycle ``B`` of a block's delivery
``bin_acc``            in   1      with ``bin_start``: accumulate the block
``bin_first``          in   1      with ``bin_start``: first of a window
``bin_last``           in   1      with ``bin_start``: last of a window
``bin_window_log2``    in   3      kept in the frozen port list, not read
``bin_data``           in   32     returned bin value, I in 15:0
``tap_valid``          out  1      ``tap_data`` holds the next tap value
``tap_hold``           in   1      the top cannot take a tap value this cycle
``tap_data``           out  40     ``P_e[n]``, real in 19:0, imaginary in 39:20
``cfg_solve``          in   1      start the solve (one cycle)
``cfg_threshold``      in   16     residual threshold, final revision only
``cfg_read_index``     in   9      indexed read: pair in 5:0, field in 8:6
``sts_read_data``      out  32     indexed read data
``sts_solve_done``     out  1      one cycle when the last response is written
``sts_busy``           out  1      solve or inverse transform in progress
``scan_en``            in   1      scan shift enable
``test_mode``          in   1      test mode
``scan_in``            in   4      scan chain inputs
``scan_out``           out  4      scan chain outputs
=====================  ===  =====  ============================================

A tap value moves in a cycle with ``tap_valid`` high and ``tap_hold`` low. All
slices see the same ``tap_hold`` and run in lockstep, so their values are
aligned.

Indexed read fields (``cfg_read_index[8:6]``), base revision:

=====  ===================================================================
field  value
=====  ===================================================================
0      ``{16'h4B44, 8'(LANES), 5'd0, slice_id}``
1      singular pivots over all pairs (count), cleared when a solve starts
       and counted during it, so it holds the last solve's total once
       ``WINDOW_COUNT`` has counted that solve
2      saturations in the last window: accumulator sums (count)
3..7   zero in the base revision
=====  ===================================================================

Sizing parameter
----------------

``LANES`` in ``kdpd_pkg`` is the number of real arithmetic lanes per slice,
1 or 2. It is set at compile time by the macro ``KDPD_LANES`` and is 2 unless
that is given. With ``LANES = 2`` the transform, the multiply-accumulate array
and the merge link move one complex value per cycle and a block is accepted
every 512 cycles.

With ``LANES = 1`` the slices and the top's core are clocked on every other
rising edge of ``clk``. Two cycles of ``clk`` then make one core cycle, and
every figure of the block flow in this specification that is given in cycles
holds in core cycles, so a block is accepted every 1,024 cycles of ``clk``.
The transform's twiddle products, the polyphase twiddle and the
multiply-accumulate units form the products of the real part in the first
cycle of a core cycle and those of the imaginary part in the second, on half
the multipliers, and the results are the same bit for bit at both settings.
Three parts keep every edge of ``clk``:

* the merge, so that the round trip stays at 8 cycles of ``clk``. It takes
  the slices' outputs in the first cycle of each core cycle, and a value that
  waits for a later slot (steps 0 and 64) waits one core cycle;
* the coefficient output, so that a set is still sent without gaps;
* the register that closes the capture port in reset, so that the port
  closes in the same cycle at both settings, and the register that drives
  ``cap_ready`` at one lane, which takes next cycle's value of ``ready``,
  that enable and ``tick``.

The top's core counts its core cycles from the release of its own reset and
each slice from the release of its reset two cycles later, so all of them
share one phase. Windows, guard blocks and the solver's schedule are the same
in blocks and core cycles at both settings.

The merge's latency is the exception to counting in core cycles. The top
still raises ``bin_start`` 8 cycles of ``clk`` after the slice's output
register launched ``spec_start``, which is 3 core cycles after the core cycle
that carries ``spec_start`` and not 7. A slice's outputs come from registers
on core edges and hold through both cycles of a core cycle, and it samples
its inputs on core edges only.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are asynchronous at the top pins. Each
is synchronized into its own domain by three flops (bypassed in
``test_mode``). The second flop's output is taken into a register beside each
port, which forces ``cap_ready`` and ``coef_valid`` low, the third flop starts
the top's core reset, and a two-stage pipeline takes it to the slices.
``cap_ready`` rises only after the slices have left reset. A core reset clears
every control register of the core domain, the capture alignment and the
window state. It leaves the SRAM contents, which no result depends on. The
response store is written to zero after it, and the first block of every
window overwrites the accumulator words.

The minimum lengths are 8 cycles of ``clk`` for ``rst_n`` and 4 cycles of
``pclk`` for ``presetn``. Either reset may come alone, at any time, and each
domain then recovers without the other.
