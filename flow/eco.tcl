set corners {SS FF}
source [file dirname [info script]]/setup.tcl
source $flow_dir/summary.tcl
set ::clock_tree_built 1
open_stage 9_route
set block [ord::get_db_block]

# At one lane the repair stopped a few tenths of a picosecond short of sign-off's bar, where
# its price of area per period judged further steps too dear (run 19). There it may spend more.
if {$eco_area_per_period ne ""} {
  source $::env(FLOW_HOOKS)
  favour_timing_in_repair $eco_area_per_period
}

# timing on the route stage's extraction
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_route.spef
}
write_summary 10_eco "before repair"

# cells and connections before the edits
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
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

remove_fillers
set cells_before [cell_states $block]
set pins_before [net_pins $block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental

# useful skew on the inverse transform's products
# The twiddle registers hang on BUFx4 leaves and launch about 57 ps after the product registers
# capture. Their leaf buffers are raised to the root buffer's size, which launches them some
# 30 ps earlier; paths into them have 15 ps to spare and are left to the repair below.
set early_registers {u_inverse_transform.g_rom*.u_twiddle.*}
set early_leaves {}
foreach inst [$block getInsts] {
  if {![string match $early_registers [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { dict set early_leaves [[$iterm getInst] getName] 1 }
  }
}
foreach name [dict keys $early_leaves] {
  replace_cell [get_cells $name] $clock_root_buffer
}
puts "eco: [dict size $early_leaves] leaf clock buffers raised to $clock_root_buffer"
write_summary 10_eco "early leaves"

# late leaves
# At one lane the products hang on a clock gate whose branch reaches them about 55 ps before the
# twiddle registers that launch into them, and a few other leaves miss by a little too. A leaf
# whose flops all miss setup by a little and launch with ample slack gets a delay buffer ahead of
# its own. Lowering the leaf buffer itself served timing as well but broke the clock slew limit
# at TT on 1,532 flops.
if {$eco_late_registers ne ""} {
  set late_master BUFx2_ASAP7_75t_R
  set late_launch_floor 40.0
  set late_capture_floor 5.0
  set late_nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match $eco_late_registers [$inst getName]]} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    dict lappend late_nets [[$clock_pin getNet] getName] [$inst getName]
  }
  set late_count 0
  dict for {net_name names} $late_nets {
    set driver NULL
    set others 0
    foreach iterm [[$block findNet $net_name] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {![string match $eco_late_registers [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
        incr others
      }
    }
    if {$driver eq "NULL" || $others || ![string match BUF* [[$driver getMaster] getName]]} continue
    set capture 1e9
    set launch 1e9
    foreach name $names {
      set capture [expr {min($capture, [get_property [get_pins $name/D] slack_max])}]
      set launch [expr {min($launch, [get_property [get_pins $name/QN] slack_max])}]
    }
    if {$capture >= $late_capture_floor || $launch <= $late_launch_floor} continue
    set input [$driver findITerm A]
    set parent [$input getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $late_master] "clkbuf_late_$late_count"]
    set net [odb::dbNet_create $block "clknet_late_$late_count"]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    incr late_count
  }
  puts "eco: $late_count leaf clock buffers delayed by a $late_master ahead"
  write_summary 10_eco "late leaves"
}

# repair on the extracted wires, sizes and thresholds first
# The placed flow leaves SLVT at about 25% of cells under its leakage bound. Here the bound is
# looser, because only the few hundred failing paths are swapped, which adds about one point.
set eco_leakage_limit [expr {max($sizing_leakage_limit, 10)}]
set_opt_config -limit_sizing_leakage $eco_leakage_limit

# Here the scan flops may be sized (SDFHx1 to x4, same pins). A twiddle register at x1 drives
# its leaf buffer with some 85 ps from clock to output at SS. Sizing them only in this stage
# keeps the routed base inside its utilization window, which sizing from placement on left
# by 0.8 points.
unset_dont_use [get_lib_cells {SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R SDFHx4_ASAP7_75t_R}]

repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap}
write_summary 10_eco "sized"
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin
  write_summary 10_eco "repaired"
}
# Hold met on the routed database, so repair runs only where the edits broke it; a call with
# nothing to mend would still pad every narrow end with delay cells.
if {[sta::worst_slack_cmd min] < $hold_margin * 1e-12} {
  repair_timing -hold -hold_margin $hold_margin
}

# only new and resized cells are legalised
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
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
set new_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr new_cells
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized_cells
  }
}
set removed_cells [expr {[dict size $cells_before] + $new_cells - [llength [$block getInsts]]}]
puts "eco: $resized_cells resized, $new_cells added, $removed_cells removed, $destroyed wires destroyed"

global_route -end_incremental -congestion_report_file $build_dir/reports/10_eco_congestion.rpt

detailed_route -top_routing_layer $top_routing_layer \
  -output_drc $build_dir/reports/10_eco_drc.rpt -verbose 1

save_stage 10_eco

annotate_extraction 10_eco
write_timing_reports 10_eco
write_summary 10_eco "extracted"
