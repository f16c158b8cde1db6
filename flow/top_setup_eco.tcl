set corners {SS}
source [file dirname [info script]]/setup.tcl
source $flow_dir/summary.tcl
source $::env(FLOW_HOOKS)
set ::clock_tree_built 1

# Setup at SS is repaired here as sign-off judges it: SS alone, in mission mode, on the
# parasitics of the sign-off extraction of the hold ECO's routing.
set ::env(SIGNOFF_MODE) func
open_stage 12_eco
set block [ord::get_db_block]
read_spef $build_dir/12_eco_rcx.spef
# the port budgets' reference register is chosen once the parasitics are in
read_sdc $sdc_file
write_summary 13_setup "before repair, SS alone"

# cells and connections before the edits
# A cell's function and size without its threshold: a change of threshold alone keeps the
# outline and the pins, so its wires stay.
proc cell_kind {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} kind
  return $kind
}

proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] \
      [list [cell_kind [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set cells_before [cell_states $block]
set pins_before [net_pins $block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental

# The hold buffers stay as the swap and the hold ECO before this stage left them: they are
# judged at FF, which this repair can't see at SS alone.
set hold_buffers [get_cells -quiet hold*]
puts "eco: [llength $hold_buffers] hold buffers kept as they are"
set_dont_touch $hold_buffers
# The capture registers keep their size too: a larger one has less setup and more hold time,
# and their inputs' hold at SS and FF is set by their clock branch, which this stage can't see.
set port_registers [get_cells -quiet {u_capture.pin_*}]
set_dont_touch $port_registers

# At one lane a few merge and tap sum stages still missed by up to 23 ps, where their capture
# branch of the tree came about 40 ps before the one that launches into them (run 20). A leaf
# whose flops all miss by a little and launch with ample slack gets a delay buffer ahead. The
# port registers stay at their branch: a later coefficient register took hold buffers on its
# coef_ready paths that cost them 57 ps of setup (run 20).
if {$eco_late_leaves} {
  source $flow_dir/late_leaves.tcl
  set late_count [delay_late_leaves BUFx2_ASAP7_75t_R $eco_setup_margin 40.0 {u_capture.* u_coef_output.*}]
  puts "eco: $late_count leaf clock buffers delayed by a buffer ahead"
  write_summary 13_setup "late leaves"
}

# The registers that send tap_hold and cap_frame to all eight slices sit on leaves some 330 ps
# later than the slices' clock pins, and the slices' views ask for 100 to 135 ps of setup on
# those pins; in run 22 the far slices missed by up to 29 ps on paths of the largest buffers.
# Such a register is clocked some buffers earlier where its own input has the slack to spare.
if {[llength $eco_early_registers]} {
  source $flow_dir/late_leaves.tcl
  set early [advance_registers $eco_early_registers 100.0 $eco_early_levels]
  puts "eco: [llength $early] registers clocked earlier: $early"
  write_summary 13_setup "early registers"
}

# Sizes and thresholds only, as in the slice's ECO; the scan flops may be sized here (SDFHx1
# to x4, same pins). The tap sum's registers launch into four loads with some 130 ps from
# clock to output at SS.
set_opt_config -limit_sizing_leakage $sizing_leakage_limit
# The capture inputs miss by more than sizing can mend, so the repair goes on past them and
# closes what it can reach, the tap sum and the merge stages.
set_opt_config -close_reachable 1
# Area is free here (the top's rows are mostly empty), and at the default price the repair
# stopped after 25 cells with the tap sum still 30 ps short (run 13).
set_opt_config -area_per_period 20
unset_dont_use [get_lib_cells {SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R SDFHx4_ASAP7_75t_R}]
repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap}
write_summary 13_setup "sized"
# then every kind of move, new buffers and rebuilt logic too, which the legalizer and the
# router take in below
repair_timing -setup -setup_margin $eco_setup_margin
write_summary 13_setup "repaired"

# The repair above sizes little here. Each cell of logic on a path that keeps less than the
# margin then takes SLVT, which has the same outline and pins: on the tap sum and the merge
# stages that closed every path (run 13). Registers and clock gates keep their threshold,
# since a faster register takes hold from the scan path behind it, which this session can't
# see; the hold buffers are left to the swap at FF.
proc vt_of {master} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} { return [list $base $vt] }
  return {}
}
set path_swaps [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set swapped 0
  foreach end [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 1000000 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[string match hold* $name]} continue
      set parts [vt_of [get_property $inst ref_name]]
      if {![llength $parts]} continue
      lassign $parts base vt
      if {$vt eq "SL" || [regexp {^(SDF|DFF|ASYNC|ICG|DHL|DLL)} $base]} continue
      if {![dict exists $path_swaps $name]} { dict set path_swaps $name $vt }
      replace_cell $inst ${base}_ASAP7_75t_SL
      incr swapped
    }
  }
  puts "eco: round $round, $swapped cells of logic to SLVT"
  if {$swapped == 0} break
}
# the cells and their thresholds before, for the swap at FF, which may take them back
set record [open $build_dir/13_setup_swaps.txt w]
dict for {name vt} $path_swaps {
  puts $record "$name $vt"
}
close $record
write_summary 13_setup "logic on late paths SLVT"

unset_dont_touch $hold_buffers
unset_dont_touch $port_registers
# The capture registers keep their size too: a larger one has less setup and more hold time,
# and their inputs' hold at SS and FF is set by their clock branch, which this stage can't see.
set port_registers [get_cells -quiet {u_capture.pin_*}]
set_dont_touch $port_registers

# only new and resized cells are legalised
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [cell_kind [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved lose their wires
set touched [dict create]
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [cell_kind [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    incr resized_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set touched [$net getName] 1 }
  }
}
dict for {name names} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr destroyed
}
puts "eco: $resized_cells cells resized, [dict size $path_swaps] to SLVT, $destroyed wires destroyed"

global_route -end_incremental -congestion_report_file $build_dir/reports/13_setup_congestion.rpt
detailed_route -top_routing_layer $top_routing_layer \
  -output_drc $build_dir/reports/13_setup_route_drc.rpt -verbose 1
set left [mend_route_markers]
if {$left > 0} { error "$left route markers left after the setup ECO's route" }
drt::check_drc -output_file $build_dir/reports/13_setup_drc.rpt
save_stage 13_setup
