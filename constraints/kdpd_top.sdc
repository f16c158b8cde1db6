set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }

# clk
set clk_period 740
if {$mode eq "scan_shift"} { set clk_period 10000 }
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
set pclk_period 4000
if {$mode eq "scan_shift"} { set pclk_period 10000 }
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 100 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# test controls
set test_values {func {0 0} scan_shift {1 1} scan_capture {0 1}}
if {[dict exists $test_values $mode]} {
  lassign [dict get $test_values $mode] scan_en_value test_mode_value
  # scan_en fixes the mode: chains shift in scan_shift and capture functional data otherwise
  set_case_analysis $scan_en_value [get_ports scan_en]
  # test_mode is high in both scan modes and low in mission mode
  set_case_analysis $test_mode_value [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_fanout 32 [current_design]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64} {
  set views [get_lib_cells -quiet */$macro]
  if {[llength $views]} {
    set_timing_derate -early 0.90 -cell_delay $views
    set_timing_derate -late 1.10 -cell_delay $views
  }
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# functional ports
set cap_in [get_ports {cap_valid cap_data* cap_last}]
set cap_out [get_ports cap_ready]
set coef_in [get_ports coef_ready]
set coef_out [get_ports {coef_valid coef_data* coef_last}]
set apb_in [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr irq}]

# their budgets hold in func alone, which the flow implements
if {$mode in {func flow}} {
  # capture stream
  set_input_delay {*}$core -max 480 $cap_in
  set_input_delay {*}$core -min 0 $cap_in
  set_output_delay {*}$core -max 480 $cap_out
  set_output_delay {*}$core -min 0 $cap_out

  # coefficient stream
  set_input_delay {*}$core -max 300 $coef_in
  set_input_delay {*}$core -min 0 $coef_in
  set_output_delay {*}$core -max 300 $coef_out
  set_output_delay {*}$core -min 0 $coef_out

  # apb and interrupt
  set_input_delay {*}$apb -max 1800 $apb_in
  set_input_delay {*}$apb -min 0 $apb_in
  set_output_delay {*}$apb -max 1800 $apb_out
  set_output_delay {*}$apb -min 0 $apb_out
}

# resets
# rst_n and presetn are asynchronous at the pins and reach only their synchronizers in mission
# mode; the bound keeps the first stage at the pin. In test modes the synchronizers are
# bypassed and the reset pin is a tester input that changes only with the 10 ns shift clock,
# so it gets the shift period less the scan ports' 4 ns budget, as the scan inputs do.
set reset_bound 500
if {$mode in {scan_shift scan_capture flow}} { set reset_bound 6000 }
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_n presetn}]
if {$mode eq "flow"} {
  # the flow leaves test_mode free, so it times the bypass at the capture bound and the
  # first synchronizer stages at the mission bound
  set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_n presetn}] \
    -to [get_pins {u_core_reset.stage1*/D u_apb_regs.u_apb_reset.stage1*/D}]
}
# the asynchronous resets have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings
# clk and pclk meet only through synchronizers and handshakes, whose data are held stable;
# one clk period bounds the spread of each transfer
set_max_delay -ignore_clock_latency 740 -from [get_clocks clk] -to [get_clocks pclk]
# the handshake data have no hold relation to the other clock
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# the same bound the other way
set_max_delay -ignore_clock_latency 740 -from [get_clocks pclk] -to [get_clocks clk]
# nor the other way
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# scan: chains 32 to 35 and the slices' chains shift on clk, chain 36 on pclk
set core_scan_in [get_ports {scan_in[*]}]
set core_scan_out [get_ports {scan_out[*]}]
set apb_scan_in [get_ports {scan_in[36]}]
set apb_scan_out [get_ports {scan_out[36]}]
set core_scan_in [lsearch -all -inline -not -exact $core_scan_in [lindex $apb_scan_in 0]]
set core_scan_out [lsearch -all -inline -not -exact $core_scan_out [lindex $apb_scan_out 0]]
if {$mode eq "scan_shift"} {
  set_input_delay {*}$core -max 4000 $core_scan_in
  set_input_delay {*}$core -min 0 $core_scan_in
  set_output_delay {*}$core -max 4000 $core_scan_out
  set_output_delay {*}$core -min 0 $core_scan_out
  set_input_delay {*}$apb -max 4000 $apb_scan_in
  set_input_delay {*}$apb -min 0 $apb_scan_in
  set_output_delay {*}$apb -max 4000 $apb_scan_out
  set_output_delay {*}$apb -min 0 $apb_scan_out
}

# ports without a budget in a mode
set shift_bound 6000
if {$mode in {scan_shift scan_capture}} {
  set idle_in [concat $cap_in $coef_in]
  set idle_out [concat $cap_out $coef_out]
  # the tester holds the functional inputs for a whole period of the clock of their registers
  # in test modes, so the stream ports keep a bound of one clk period like the resets
  set_max_delay -ignore_clock_latency $clk_period -from $idle_in
  # and the APB ports, whose registers pclk clocks, one pclk period
  set_max_delay -ignore_clock_latency $pclk_period -from $apb_in
  # and have no hold relation to either clock
  set_false_path -hold -from [concat $idle_in $apb_in]
  # the tester reads the functional outputs no faster than it drives the inputs
  set_max_delay -ignore_clock_latency $clk_period -to $idle_out
  set_max_delay -ignore_clock_latency $pclk_period -to $apb_out
  # with no hold relation
  set_false_path -hold -to [concat $idle_out $apb_out]
}
if {$mode in {func scan_capture}} {
  set idle_in [concat $core_scan_in $apb_scan_in]
  set idle_out [concat $core_scan_out $apb_scan_out]
  # the scan ports carry only shift data, at the 10 ns shift period less the 4 ns that the
  # tester takes, so outside shift they keep that bound and not one clk cycle
  set_max_delay -ignore_clock_latency $shift_bound -from $idle_in
  # no hold relation outside shift
  set_false_path -hold -from $idle_in
  # the same bound to the chain outputs
  set_max_delay -ignore_clock_latency $shift_bound -to $idle_out
  # no hold relation outside shift
  set_false_path -hold -to $idle_out
}

if {$mode eq "flow"} {
  # shift runs at 10 ns, far from the flow's periods, so the flow repairs only the hold of
  # the chain ends
  set_input_delay {*}$core -min 0 $core_scan_in
  set_output_delay {*}$core -min 0 $core_scan_out
  set_input_delay {*}$apb -min 0 $apb_scan_in
  set_output_delay {*}$apb -min 0 $apb_scan_out

  # scan_en and test_mode are held by case analysis at sign-off. The flow leaves the static
  # test_mode free and untimed, so that it times both the bypass and the synchronizers.
  # scan_en changes only between shift and capture, and the tester leaves it a shift period
  # less the scan input budget (10 - 4 ns) to settle, so it is bounded there and not within
  # one clk cycle.
  set_max_delay -ignore_clock_latency $shift_bound -from [get_ports scan_en]
}
