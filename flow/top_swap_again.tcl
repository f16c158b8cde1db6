# The setup ECO sizes launching registers and logic, which takes hold slack at FF. The swap
# runs again on its routing: the buffers that it took back where hold gave out return a step.
set swap_stages {13_setup 14_swap 13_setup_rcx.spef 13_setup_swaps.txt}
set swap_registers {u_capture.pin_*/D}
source [file dirname [info script]]/hold_swap.tcl

# A register that the setup ECO sized up hands its scan neighbour the data sooner, and a scan
# link with no buffer on it leaves the swap nothing to take back: one such link missed hold by
# 2 ps at FF (run 14). Each scan input still under the margin gets an RVT buffer ahead of it,
# placed beside it; only the new cells are legalised and only the nets that changed are routed.
# A data input under the margin, where the setup ECO made its launching register faster, gets
# them too if it has ample setup slack: one merge input so missed hold by 14.5 ps at FF with
# 460 ps of setup to spare at SS (run 16). Each buffer gives some 12 ps at FF.
source $::env(FLOW_HOOKS)
source $flow_dir/top_extract.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set mend_setup_floor 200.0
set mend_buffer_delay 12.0
set mend_ends {}
set other_ends 0
foreach end [find_timing_paths -path_delay min -slack_max $swap_hold_margin -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  set count [expr {max(1, int(ceil(($swap_hold_margin - [get_property $end slack]) / $mend_buffer_delay)))}]
  if {[get_property $pin lib_pin_name] eq "SI" || [get_property $pin slack_max] >= $mend_setup_floor} {
    lappend mend_ends [list $pin $count]
  } else {
    incr other_ends
  }
}
puts "mend: [llength $mend_ends] ends under the margin, $other_ends other ends left as they are"
if {[llength $mend_ends]} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  set touched {}
  set index 0
  foreach entry $mend_ends {
    lassign $entry pin count
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    set box [$db_inst getBBox]
    set x [expr {[ord::dbu_to_microns [$box xMin]]}]
    set y [expr {[ord::dbu_to_microns [$box yMin]]}]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    lappend touched $net
    for {set step 0} {$step < $count} {incr step} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list $x $y] \
        -buffer_name hold_mend_$index -net_name hold_mend_net_$index]
      # the tool appends a number to the name, so the new buffer is found as the pin's driver
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set pin [get_pins [get_full_name [$driver instance]]/A]
      incr index
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
      }
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $build_dir/reports/14_swap_congestion.rpt
  detailed_route -top_routing_layer $top_routing_layer \
    -output_drc $build_dir/reports/14_swap_route_drc.rpt -verbose 1
  set left [mend_route_markers]
  if {$left > 0} { error "$left route markers left after the mend's route" }
  read_signoff_extraction 14_swap
  set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "mend: %d buffers, worst hold at FF %.2f ps" $index $worst]
  write_summary 14_swap "ends mended, FF alone"
}
drt::check_drc -output_file $build_dir/reports/14_swap_drc.rpt
save_stage 14_swap
