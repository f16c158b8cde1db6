set corners {SS FF}
source [file dirname [info script]]/setup.tcl
source $flow_dir/summary.tcl
source $flow_dir/top_reports.tcl
open_stage 6_placed
set block [ord::get_db_block]

# The regions held the port registers at their pins through placement. The legalizer keeps other
# cells out of them, which pushed the clock and repair buffers of the capture registers out of
# the south margin and left those registers up to 120 ps late, so they are dropped here.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# each switching port gets a buffer of its own, after placement as in the slice
buffer_ports -inputs -outputs
detailed_placement

set_wire_rc -clock -layer M5

# The slices' clock pins are sinks like the registers. Their views carry the slice's own tree
# (max_clock_tree_path), so the builder reaches them that much earlier than the top's registers.
# The port registers stay on the common tree, which keeps them within 20 ps of the mean of all
# registers at SS and FF against the 37 ps that sign-off allows. Separate branches for the capture
# registers, built in trials, spread them over 60 ps and more.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
write_clock_arrivals 7_tree
write_summary 7_tree "before repair"

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_clock_arrivals 7_cts
write_timing_reports 7_cts
write_summary 7_cts
save_stage 7_cts
