Kindu-DPD implementation plan
=============================

Kindu-DPD is closed on ASAP7 at 1.35 GHz in two levels: eight copies of the
hardened slice ``kdpd_slice`` under the top ``kdpd_top``. This document gives
the floorplan, clocking, reset, scan and the budgets that the layout is held
to. The arithmetic and the block timing are in the specification, and the
ports and registers in the interface specification.

Levels and sizes
----------------

=====================  ===========================================================
item                   value
=====================  ===========================================================
levels                 ``kdpd_top``, ``kdpd_slice`` (``u_slice_0`` to ``u_slice_7``)
sizing parameter       ``LANES = 2`` (``kdpd_pkg``), accepted range 1 to 2;
                       ``LANES = 1`` is built and tested, its slice laid
                       out, its top not closed
planned cells          37,000 per slice, 30,000 in the top's own logic
macros per slice       7 x ``fakeram7_64x256``, 6 x ``fakeram7_128x64``,
                       1 x ``fakeregfile_64x64``
macros in the top      none
=====================  ===========================================================

The macro footprints are 33.25 x 46.8 um (64x256), 16.72 x 21.6 um (128x64)
and 8.36 x 28.0 um (register file), so a slice holds 13,294 um2 of macros.

Clocks and modes
----------------

==========  ========  ========  ==================================================
clock       port      period    domain
==========  ========  ========  ==================================================
``clk``     ``clk``   740 ps    core, every slice register and the top's datapath
``pclk``    ``pclk``  4 ns      APB registers and the interrupt, top only
==========  ========  ========  ==================================================

The two clocks are asynchronous. The modes are ``func``, ``scan_shift`` (both
clocks at 10 ns, ``scan_en`` and ``test_mode`` high) and ``scan_capture``
(functional periods, ``scan_en`` low, ``test_mode`` high). Timing is signed
off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. The SRAM views are
typical only, so their arcs carry a 10% derate and every figure through them
is an estimate.

With ``LANES = 1`` the slice and the top's core take ``clk`` through one clock
gate each, whose enable is high in every other cycle. Timing treats these
branches as ``clk`` and times every path in one period, so no multicycle path
is declared. The shared multipliers' first-cycle registers, the merge, the
coefficient output and the capture port's enable and ready registers are on
``clk`` itself.

The one-lane slice's clock tree hangs each macro's clock buffer on a leaf of
the gate's branch, since the macros sit behind the gate with their registers.
At one lane the capture pin registers take the core's edges through a clock
gate of their own, and the top's tree stage moves that gate beside the clock
pin into the capture branch, so the registers stay behind a gate and still
sample about 80 ps before the mean (run 19).

At one lane the top's registers hang below a trunk of delay buffers that all
of them share, and the slices' clock pins have a tree of their own from a
buffer beside the clock pin. The trunk sets the registers about 300 ps after
the slices' pins at SS, less than the slices' own insertion delay (about
390 ps), because the one-lane slice's inputs need 133 ps of setup at the
pin. Sharing the trunk raised the derates' reconvergence credit on the
merge's paths from 18 to 52 ps (run 20).

Per-stage budget
^^^^^^^^^^^^^^^^

============================================  ========
item                                          ps
============================================  ========
period                                        740
setup uncertainty                             25
clock-to-output of an RVT scan flop (SDFH)    84
setup of the capturing scan flop              39
5% late derate on the data path               about 30
left for logic and wire                       about 550
============================================  ========

A 16 x 16 multiplier therefore takes two or three stages, and every SRAM
output is registered before any logic (218 ps clock-to-output plus 10%).

Port budgets
^^^^^^^^^^^^

The capture port has 740 - 480 - 25 = 235 ps inside the block for a path from
a pin to the first register, and the same from the ``cap_ready`` register to
its pin. The first capture register therefore stands at the pin, and
``cap_ready`` comes straight from a register beside it. The port budgets
count from the mean clock arrival of the registers, so the capture inputs
may change from the mean up to 480 ps after it and stand still only in the
last 260 ps of the period. The capture input registers are therefore clocked
from a branch of their own, taken at the ``clk`` pin at the south centre,
with delay buffers ahead of its root so that the registers sample about 80 ps
before the mean at SS on the routed top (the flow sets the branch at 80 ps
on the placement's estimate): inside the still window at both corners, with no hold
chain on the inputs. The skew between that branch and the main tree falls
on the next register stage, which has the period less the offset for setup
and takes hold buffers for the rest. The ``cap_ready`` registers
(``ready`` and ``pin_enable``) stand a few microns from the ``clk`` pin, and
sign-off holds them within 37 ps of the mean clock arrival at every corner,
as port registers. The main tree reaches every register at the same depth
from the die centre, so it reached these two only after climbing to the
centre and back, and their arrival followed whichever of its branches came
down to the pin: 44.8 ps after the mean at SS in run 22. They are therefore
clocked from a second short branch from the ``clk`` pin, a root buffer
beside them with delay buffers ahead of it, which the flow sets 10 ps
before the mean at SS on the placement's estimate; the estimate reads the
tree's wires slower than the extraction, so the branch comes about 13 ps
after the mean at SS and 12 ps before it at FF on the routed top (run 23).
Their output hold is left to the routed stages, which judge it at FF alone
on the sign-off extraction. The coefficient port has 740 - 300 - 25 = 415 ps,
and its registers stay on the main tree, balanced with the others.

Resets
------

``rst_n`` and ``presetn`` are synchronized by three flops each. The second
stage of the core synchronizer is taken into a register beside each port, one
near the south pins for ``cap_ready`` and one near the east pins for
``coef_valid``, and each of these outputs is the AND of two flops at its pin.
The ports therefore close at the third rising edge of ``clk`` after ``rst_n``
falls, one cycle before the logic behind them enters reset, because the third
stage resets that logic synchronously at the fourth edge. The core reset
reaches the slices through a two-stage pipeline in the central channel. ASAP7
has no scan flop with an asynchronous reset, so every other register resets
synchronously or not at all. In ``test_mode`` the synchronizers are bypassed.

Scan
----

Every flop is a scan flop (``SDFHx1``, which has only ``QN``, so chains
invert). Chains never leave a clock domain and should hold at most 2,500
flops. With 13,075 flops per slice and 14,110 in the top's own logic, the
chains below hold about 3,270 (slice) and 2,820 (top) flops, so that limit
is missed until the chain count changes.

=================  ========  =================================================
level              chains    ports
=================  ========  =================================================
slice              4         ``scan_in[3:0]``, ``scan_out[3:0]``
top, core          4         ``scan_in[35:32]``, ``scan_out[35:32]``
top, APB           1         ``scan_in[36]``, ``scan_out[36]``
top, slices        32        ``scan_in[4s+c]`` to chain ``c`` of slice ``s``
=================  ========  =================================================

Flops are swapped to scan flops after the floorplan and stitched by location
after global placement. No chain ends on a synchronizer's first stage.
``scan_en`` gets a buffer tree.

Slice floorplan
---------------

The slice is 201.312 um along its pin edge by 198.312 um, with the pin edge
north in R0, and its rows end at 196.02 um. A slice of the planned 37,000
cells would fit 163 x 160 um, but the synthesized slice has 89,766 cells and
12,567 um2 of standard cells (run 01). That area grows by about a quarter to
the routed base, to about 15,400 um2, which at 59% needs 26,200 um2 beside
the 13,293 um2 of macros. The pin edge is 3 um longer than the height, so
that ``4W + 60 = 2(2H + 36)`` and the top stays exactly 2:1. The width is a
multiple of 0.432 um, so that ``W + 12`` is a whole number of the top's
0.048 um M5 pitch and every column's pins fall on the top's tracks.

The outline is fixed at base RTL freeze from the routed base of run 07:
15,431 um2 of cells over 26,169 um2 of free core, 58.97%.

The five accumulator macros stand in two columns on the west and east sides
with their pin edges facing inward, and the multiply-accumulate array between
them, so that the 1,152-bit read and write buses cross a short central
region. The response macros sit beside the solver. The capture buffers, the
transform delay and the spectrum store sit near the pin edge, beside the
transform and the merge link. Every macro pin edge faces logic across a halo
of at least 5 um, which leaves room for the hold buffers that the 50 ps hold
of the macros needs. The slice routes on M1 to M6 and offers its supply pins
on its M6 straps.

Utilization is standard-cell area (logic, buffers, clock tree, hold buffers
and taps, without fill or decap) over the core area less the macro
footprints, measured on the routed database. The sign-off tool's
``utilization_pct`` counts the macros as well and reads about 80%.

The outline is frozen only when the routed base measures between 58.5% and
59.0%. The final revision adds about 8% of logic in the same outline, so a
base at 59.0% gives 63.7%, within the 64% limit, while a base at 59.5% would
give 64.3%. Hold buffers at about 2,400 macro inputs and the clock tree add
about 3 points after placement, so the base outline is sized from the routed
figure and never from the placed one.

Top floorplan
-------------

The top is a 2:1 rectangle of ``4W + 60`` by ``2H + 36`` um, 865.248 x
432.624 um for the 201.312 x 198.312 um slice. Column ``j`` (0 to 3, west to east) holds slice
``j`` in the south row (R0, pins north) and slice ``j+4`` in the north row
(MX, pins south). Three vertical channels, the central horizontal channel and
a margin at each edge are all 12 um wide.

The slices' pin edges all face the central channel, which carries the merge,
the capture distribution, the tap summation and the core control. Its 12 um
give about 770 horizontal tracks on M2, M4 and M6, about 600 usable, against
about 400 signals at the busiest cut (four slices' 32-bit merge links each way
on each side, the partial taps and control). Over a slice only M7 is free, so
all horizontal top routing runs in the central channel and the margins.

===================================  ==========================================
interface                            placement
===================================  ==========================================
capture input registers              south margin, lanes ``j`` and ``j+4``
                                     under column ``j``
merge                                die centre; its first radix-2 stage pairs
                                     slices ``p`` and ``p+4``, which share a
                                     column
coefficient output                   east end of the central channel
APB registers and synchronizers      north margin
``clk``, ``rst_n``                   south centre; the clock climbs the middle
                                     vertical channel to a root at the centre
``pclk``, ``presetn``                north centre
scan ports                           west edge
===================================  ==========================================

The registered capture samples cross the south row on M7 or through the
vertical channels.

Power
-----

Static IR drop is limited to 3% per rail, shared as 1.5% in the slice and
1.5% in the top, with 1.2 mW per 64x256 macro and 0.6 mW per smaller macro.
A slice therefore carries 7 x 1.2 + 7 x 0.6 = 12.6 mW of macro power on top
of its logic. The slice's grid runs M1 and M2 rails with straps up to M6, and
the top joins the slices' M6 straps from M7.

Revisions
---------

The base revision is frozen at base RTL freeze. The final revision (residual
power per bin, a quality flag, monitor auto-power in the 128 spare
accumulator bits, a flagged bin keeps its previous response) is a patch in
``eco/`` that the build applies to a copy of the RTL. It is laid out again in
the base's outline with the base's pins. Its flags and residuals are read
through the indexed read registers, and its threshold is the ``THRESHOLD``
register and the slices' ``cfg_threshold`` port, both of which exist in the
base and read zero there.

The slice's pins are frozen with the base, so every value that the final
revision reads or writes must already have a pin. The base carries them all:

==============================  ===========================================
final revision                  slice pins in the base
==============================  ===========================================
residual threshold              ``cfg_threshold[15:0]``, unread in the base
residual power per pair         ``cfg_read_index[5:0]`` (pair), ``[8:6]``
                                (field 3), ``sts_read_data[31:0]``
quality flag per pair           ``cfg_read_index`` (field 4),
                                ``sts_read_data``
flagged-pair count              ``cfg_read_index`` (field 5),
                                ``sts_read_data``
monitor auto-power              none: held in accumulator bits 1279:1152,
                                inside the slice
flagged pair keeps its          none: inside the slice, in the response
previous response               store
==============================  ===========================================

The indexed read fields 3 to 7 read zero in the base, and the pair bits are
unread there, which the slice's sign-off configuration lists.
