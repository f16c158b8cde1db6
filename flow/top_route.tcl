set corners {SS FF}
source [file dirname [info script]]/setup.tcl
source $flow_dir/summary.tcl
set ::clock_tree_built 1
open_stage 8_grt

# The router leaves a few shorts at the slices' pin edges in the central channel, which stop the
# extraction, so this stage only routes; the next one mends them and the finish extracts.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -top_routing_layer $top_routing_layer \
  -output_drc $build_dir/reports/9_route_drc.rpt -verbose 1

save_stage 9_route
