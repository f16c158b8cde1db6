set corners {SS FF}
source [file dirname [info script]]/setup.tcl
source $flow_dir/summary.tcl
source $flow_dir/top_reports.tcl
set ::clock_tree_built 1
open_stage 7_cts
set_wire_rc -clock -layer M5

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# an overflow stops the stage, after the congestion by region is written
set failed [catch {global_route -congestion_report_file $build_dir/reports/8_grt_congestion.rpt} message]
write_congestion_regions 8_grt
if {$failed} { error $message }

estimate_parasitics -global_routing
write_summary 8_grt "before repair"

# repair on the global routes, which are updated for the cells that move
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
# At one lane the reference register of the port budgets, chosen here for both corners at
# once, sat 49 ps before the one that sign-off chooses at FF alone, so this repair padded the
# capture and coefficient inputs for misses that sign-off does not see (run 20). There their
# hold is left to the routed stages, which judge it at FF alone.
set held_inputs [get_ports {cap_data* cap_valid cap_last coef_ready}]
if {!$early_input_hold} { set_false_path -hold -from $held_inputs }
# cap_ready's hold is left to the routed stages, as in the tree stage (run 23)
set_false_path -hold -to [get_ports cap_ready]
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -to [get_ports cap_ready]
if {!$early_input_hold} { unset_path_exceptions -hold -from $held_inputs }
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/8_grt_congestion_repaired.rpt

# the kit's LEF carries no antenna rules, so this is expected to find nothing
repair_antennas -ratio_margin 30
check_antennas

estimate_parasitics -global_routing
write_clock_arrivals 8_grt
write_timing_reports 8_grt
write_summary 8_grt
save_stage 8_grt
