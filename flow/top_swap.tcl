# hold buffers to faster thresholds on the mended route, before the hold ECO trims the chains
set swap_stages {10_mend 11_swap 10_mend_rcx.spef}
set swap_registers {u_capture.pin_*/D}
source [file dirname [info script]]/hold_swap.tcl
