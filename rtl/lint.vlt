`verilator_config

// package constants serve both levels and the benches, and each unit takes only its own
lint_off -rule UNUSEDPARAM -file "*kdpd_pkg.sv" -match "Parameter is not used: *"

// the interface ignores apb_pprot
lint_off -rule UNUSEDSIGNAL -file "*kdpd_apb_regs.sv" -match "Signal is not used: 'apb_pprot'"

// register fields cover only these write data bits, and byte 3 holds no field
lint_off -rule UNUSEDSIGNAL -file "*kdpd_apb_regs.sv" -match "Bits of signal are not used: 'apb_pwdata'[31:19,15:9]"
lint_off -rule UNUSEDSIGNAL -file "*kdpd_apb_regs.sv" -match "Bits of signal are not used: 'apb_pstrb'[3]"

// the top's own chains (32 to 36) are stitched in the layout
lint_off -rule UNUSEDSIGNAL -file "*kdpd_top.sv" -match "Bits of signal are not used: 'scan_in'[36:32]"

// the slices run in lockstep, so slice 0's merge and solve flags stand for all eight
lint_off -rule UNUSEDSIGNAL -file "*kdpd_top.sv" -match "Bits of signal are not used: 'spec_valid'[7:1]"
lint_off -rule UNUSEDSIGNAL -file "*kdpd_top.sv" -match "Bits of signal are not used: 'spec_start'[7:1]"
lint_off -rule UNUSEDSIGNAL -file "*kdpd_top.sv" -match "Bits of signal are not used: 'sts_solve_done'[7:1]"

// the core read index keeps the READ_INDEX layout, whose bits 15:9 read zero
lint_off -rule UNUSEDSIGNAL -file "*kdpd_top.sv" -match "Bits of signal are not used: 'read_index'[15:9]"

// every accumulated term is rounded by 8 bits whatever the window length, so the frozen pins go unread
lint_off -rule UNUSEDSIGNAL -file "*kdpd_slice.sv" -match "Signal is not used: 'bin_window_log2'"
