Run 10: surviving mutants of the present draw
=============================================

The sign-off command's ``bench`` and ``mutants`` checks were run again at both
levels on the base RTL and benches of commit ``e1f21c0``, at ``-j 4``, to
answer the survivors of the draw that CI now makes. Both levels pass their
bars, and every survivor was traced through the RTL to a reason why no port
can show it, so no test was added. The reasons were checked with a copy of
both benches that also counted internal events over all eleven top runs and
the four slice runs. That copy reads internal signals and is not part of the
project.

=====  ============================  ============================
level  caught (all)                  caught (control)
=====  ============================  ============================
slice  28 of 30                      15 of 20
top    27 of 30, 1 set aside         17 of 20, 1 equivalent, 1
                                     set aside
=====  ============================  ============================

::

    PASS  bench        15 of 15 items passed, 73 s
    PASS  mutants      2 of 2 items passed, 1184 s

The top's eleven bench runs took 33.0 s of simulation. Which mutant is set
aside differs between runs (27 in CI, 30 here), so both are answered below.

Top
---

==========  =====================================================  ==========================================
survivor    mutation                                               reason it cannot be seen at a port
==========  =====================================================  ==========================================
5           spectrum store macro enable of slice 1 stuck at 1      a write and a read never meet on one macro,
                                                                   and the output register loads only after a
                                                                   real read, so idle reads reach nothing
6           positive saturation of the merge's ``even3`` stuck     a slice value is at most 128 x 181.02, so an
            at 0                                                   eight-term sum stays near 185,400, below
                                                                   the 262,144 at which it saturates; the
                                                                   full-scale case peaks at 166,254
27          response store read stuck at 1 in the macro enable     reads and the solver's writes never overlap,
                                                                   and the output register loads only after a
                                                                   real read
30          accumulator macro of slice 7 clocked on the falling    its inputs come from registers and are
            edge                                                   steady at the falling edge; two reads never
                                                                   come in consecutive cycles
91          capture buffer enable of slice 3 stuck at 1            the capture port writes only a buffer that
                                                                   the block flow has released, so no write
                                                                   meets a read
102         ``received_last`` of slice 6 stuck at 0                this is the window's last-block flag, sent
                                                                   alike to all slices, and its only use loads
                                                                   the saturation count, which no window can
                                                                   make non-zero at the top (at most 2.1e6
                                                                   against the 24-bit limit)
109         reset term of a solver register's clock gate stuck     the register has no reset, and every solve
            at 0                                                   writes it before any step reads it
==========  =====================================================  ==========================================

Slice
-----

==========  =====================================================  ==========================================
survivor    mutation                                               reason it cannot be seen at a port
==========  =====================================================  ==========================================
16          response store ``clearing`` stuck at 0                 the zero fill ends 64 cycles after reset,
                                                                   and every solve writes all 64 words before
                                                                   the inverse transform reads them
20          transform register file write enable stuck at 1        the extra writes come only with no block in
                                                                   flight, and a block reads only words it
                                                                   wrote itself
92          capture buffer word register loads every cycle         the macro output changes only on a read
97          reset value of the solver's ``mac_target`` is 2       nothing reads it before the solve start,
                                                                   which loads 0
101         bit 8 of the spectrum store write position inverted    the two differ only in even cycles after a
                                                                   load, and writes and the end test come only
                                                                   in odd ones
104         the solver's ``empty`` flag loads every cycle          its input changes only on an accumulator
                                                                   read, and every use falls between steps 5
                                                                   and 137 of the same pair
108         transform ``active`` stuck at 1                        the store writes only a block's 512
                                                                   positions, which depend on that block's
                                                                   samples alone
==========  =====================================================  ==========================================

Not done: no bench change, so there is no after-change run.
