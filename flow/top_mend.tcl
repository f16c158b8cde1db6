set corners {SS FF}
source [file dirname [info script]]/setup.tcl
source $::env(FLOW_HOOKS)
source $flow_dir/summary.tcl
set ::clock_tree_built 1
open_stage 9_route
set block [ord::get_db_block]

# markers that the router left, mended in place
puts "route markers left: [mend_route_markers]"
puts "route markers left: [mend_route_markers]"

# shorted nets
# The extraction of run 09 found these six nets touching others after the mending above. Their
# wires are taken off and routed again on their own guides.
set shorted {_16934_ net3776 net8347 clknet_leaf_1__15778_ net17169 net25914}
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

# the router's report of this stage comes before the mending, so the database is checked again
drt::check_drc -output_file $build_dir/reports/10_mend_drc.rpt

save_stage 10_mend
