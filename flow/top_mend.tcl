set corners {SS FF}
source [file dirname [info script]]/setup.tcl
source $::env(FLOW_HOOKS)
source $flow_dir/summary.tcl
set ::clock_tree_built 1
open_stage 9_route
set block [ord::get_db_block]

# Nets that the extraction finds touching others after the mending below have their wires taken
# off and routed again on their own guides. Run 09 needed six; the routing of run 12 has none,
# and run 09's names are gone from the netlist, so the list is empty. A name that is missing
# or has no wire stops the stage.
set shorted {}

# markers that the router left, mended in place
puts "route markers left: [mend_route_markers]"
set left [mend_route_markers]
puts "route markers left: $left"
if {$left > 0 && ![llength $shorted]} { error "$left route markers left after mending" }

# shorted nets
if {[llength $shorted]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  foreach name $shorted {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "net $name has no wire to take off" }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -top_routing_layer $top_routing_layer \
    -output_drc $build_dir/reports/10_mend_drc.rpt -verbose 1
  set left [mend_route_markers]
  puts "route markers left: $left"
  if {$left > 0} { error "$left route markers left after mending" }
}

# the router's report of this stage comes before the mending, so the database is checked again
drt::check_drc -output_file $build_dir/reports/10_mend_drc.rpt

save_stage 10_mend

# A short stops the extraction, so a trial extraction, after the database is written since it
# drops the router's patches, names any before the later stages.
if {[catch {extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules} message]} {
  file delete $build_dir/10_mend.odb
  error "the mended routing does not extract: $message"
}
