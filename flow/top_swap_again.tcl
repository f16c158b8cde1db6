# The setup ECO sizes launching registers and logic, which takes hold slack at FF. The swap
# runs again on its routing: the buffers that it took back where hold gave out return a step.
set swap_stages {13_setup 14_swap 13_setup_rcx.spef 13_setup_swaps.txt}
source [file dirname [info script]]/hold_swap.tcl
