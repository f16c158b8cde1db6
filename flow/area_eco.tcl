set corners {SS FF}
source [file dirname [info script]]/setup.tcl
source $flow_dir/summary.tcl
set ::clock_tree_built 1
open_stage 10_eco
set block [ord::get_db_block]

foreach corner $corners {
  read_spef -corner $corner $build_dir/10_eco.spef
}
write_summary 11_area "before"

# cells in the ports' cones keep their size, so that the timing views keep their arcs
set kept [dict create]
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
  dict set kept [get_full_name $cell] 1
}
puts "area: [dict size $kept] cells in the ports' cones"

# The timing ECO left the routed slice at 59.01% utilization, above the 59.0% that the plan
# allows the base so that the final revision stays within 64%. Buffers with ample setup slack
# are taken down a size within their own footprint, so that no other cell moves.
set area_from_master BUFx4_ASAP7_75t_R
set area_to_master BUFx2_ASAP7_75t_R
set area_setup_floor 100.0
# a smaller buffer can be the faster one at a light load, so hold keeps a margin too
set area_hold_floor 25.0
set area_max_loads 3
set candidates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $area_from_master} continue
  set name [$inst getName]
  if {[dict exists $kept $name]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  if {[llength [$net getITerms]] - 1 > $area_max_loads} continue
  set pin [get_pins $name/Y]
  set setup [get_property $pin slack_max]
  if {$setup eq "INF" || $setup < $area_setup_floor} continue
  if {[get_property $pin slack_min] < $area_hold_floor} continue
  lappend candidates [list $name $setup]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
set chosen [lrange $candidates 0 [expr {$area_cells - 1}]]
puts "area: [llength $candidates] candidates, [llength $chosen] taken down to $area_to_master"
if {[llength $chosen] < $area_cells} { error "only [llength $chosen] buffers qualify, $area_cells wanted" }

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental

set touched [dict create]
foreach entry $chosen {
  set name [lindex $entry 0]
  replace_cell [get_cells $name] $area_to_master
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
check_placement -verbose
write_summary 11_area "sized down"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the nets of the changed cells are routed again
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr destroyed
}
puts "area: $destroyed wires destroyed"
global_route -end_incremental -congestion_report_file $build_dir/reports/11_area_congestion.rpt

detailed_route -top_routing_layer $top_routing_layer \
  -output_drc $build_dir/reports/11_area_drc.rpt -verbose 1

save_stage 11_area

annotate_extraction 11_area
write_timing_reports 11_area
write_summary 11_area "extracted"
