Run 17: the layout timer's joint inputs, and the top's sign-off over the area-recovered slice
=============================================================================================

The layout's timer reads a gate's joint inputs
----------------------------------------------

The layout's own routed check of the slice read -12.7 ps of setup at SS in
``func`` and ``scan_capture`` where sign-off reads +1.2 ps on the same
database, and runs 13 and 15 had ruled out the extraction and the clock
gate's ``when`` condition. The layout's timer times the inputs of a gate that
carry one signal as switching together, by default, and OpenSTA, on which the
sign-off command's timing stands, times each input alone.
``make joint-inputs-slice`` and ``make joint-inputs-top`` read the final
database of a level with the routed check's inputs (``func``, SS, the
sign-off extraction) both ways. On the build of run 14::

    # kdpd_slice, mode func, SS, sign-off extraction; slack in ps
    joint_inputs 1: worst -12.7 total -85.2
    joint_inputs 0: worst 1.0 total 0.0

    # kdpd_top, mode func, SS, sign-off extraction; slack in ps
    joint_inputs 1: worst 5.2 total 0.0
    joint_inputs 0: worst 5.5 total 0.0

and on the slice of run 16, -12.7 and +1.2 ps. The worst path of the slice
runs from the twiddle generator's weight register of the transform's fourth
stage through an AO33x2 into 16 loads, whose six inputs carry three register
bits, each once true and once inverted::

    joint inputs switching together
     3    1.8   26.9   16.4  399.4 v rebuffer9809/Y (INVx1_ASAP7_75t_SL)
                26.9    0.1  399.6 v _105100_/B1 (AO33x2_ASAP7_75t_SL)
    16   12.2   61.4   76.9  476.4 v _105100_/Y (AO33x2_ASAP7_75t_SL)
                             -12.7   slack (VIOLATED)

    each input alone, the same stage (-through _105100_/Y)
    16   12.2   59.4   66.2  466.6 v _105100_/Y (AO33x2_ASAP7_75t_SL)
                              11.1   slack (MET)

The 66.2 ps against 77.0 that run 13 put down to the extraction is this
stage. Sign-off times the inputs one by one, so the slice is signed off at
+1.2 ps; the layout's reading, which counts the inputs switching together, is
the stricter one and stays in the routed check, with the slice's pending row
naming the cause. The switching-together delay of such gates is not judged by
sign-off, which leaves up to 13.9 ps of the slice's margin on these paths
unaccounted for; that is listed in the README's open items.
