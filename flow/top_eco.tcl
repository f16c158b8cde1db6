set corners {FF}
source [file dirname [info script]]/setup.tcl
source $flow_dir/summary.tcl
source $::env(FLOW_HOOKS)
source $flow_dir/top_extract.tcl
set ::clock_tree_built 1

# Hold on the capture and coefficient inputs is judged here as sign-off judges it, at FF alone
# and in mission mode. With SS and FF in one session the port budgets' reference register is chosen for both
# corners at once, and the earlier repairs left the capture inputs 39 ps and more of hold slack
# at FF, which cost them up to 240 ps of setup at SS.
set ::env(SIGNOFF_MODE) func
open_stage 11_swap
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Each extraction is the sign-off one (flow/top_extract.tcl): on the same routing the layout
# tool's own read the capture inputs' hold up to 9 ps better (run 13).
proc read_extraction {name} {
  read_signoff_extraction $name
}

# the buffer that alone drives a pin, or NULL
proc driver_buffer {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} { return NULL }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} { return NULL }
      return $inst
    }
  }
  return NULL
}

# From each register that a capture or coefficient input reaches, back towards the pin, a hold
# buffer goes while the worst hold slack of that register at FF keeps the ECO's margin. Only
# buffers that drive a single pin go, and the buffer at the pin stays. The delay of a buffer is taken
# as its own arc, which leaves out its wire, so a second pass finds what the first left.
proc surplus_hold_buffers {block} {
  set surplus {}
  set ports [get_ports {cap_data* cap_valid cap_last coef_ready}]
  set ends [sta::find_timing_paths -from $ports -path_delay min -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    set worst [sta::find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
    set slack [expr {[$worst slack] * 1e12 - $::eco_hold_margin}]
    set iterm [[$block findInst [get_full_name [$pin instance]]] findITerm [get_name [$pin port]]]
    while {$slack > 0} {
      set buffer [driver_buffer $iterm]
      if {$buffer eq "NULL"} break
      set name [$buffer getName]
      set iterm [$buffer findITerm A]
      # the buffer at the pin stays, whatever its name: sign-off wants one at each port
      if {[llength [[$iterm getNet] getBTerms]]} break
      if {![string match hold* $name]} continue
      set delay [expr {[get_property [get_pins $name/Y] arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
      if {$delay > $slack} break
      set slack [expr {$slack - $delay}]
      lappend surplus $name
    }
  }
  return [lsort -unique $surplus]
}

read_extraction 12_eco_before
write_summary 12_eco "before the edits, FF alone"

foreach pass {1 2} {
  global_route -start_incremental
  set surplus [surplus_hold_buffers $block]
  puts "eco pass $pass: [llength $surplus] surplus hold buffers on the capture and coefficient inputs"
  if {[llength $surplus] == 0} {
    global_route -end_incremental
    break
  }
  remove_buffers {*}$surplus
  global_route -end_incremental -congestion_report_file $build_dir/reports/12_eco_congestion.rpt
  detailed_route -top_routing_layer $top_routing_layer -output_drc $build_dir/reports/12_eco_route_drc.rpt -verbose 1
  set left [mend_route_markers]
  if {$left > 0} { error "$left route markers left after the ECO's route" }
  read_extraction 12_eco_pass$pass
  write_summary 12_eco "pass $pass routed, FF alone"
}

drt::check_drc -output_file $build_dir/reports/12_eco_drc.rpt
save_stage 12_eco
