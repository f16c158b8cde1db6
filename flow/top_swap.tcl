# hold buffers to faster thresholds after the hold ECO, before the setup ECO
set swap_stages {11_eco 12_swap 11_eco_rcx.spef}
source [file dirname [info script]]/hold_swap.tcl
