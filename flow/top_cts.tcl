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

# Sign-off wants a buffer at each port that switches. Setup repair takes out buffers where that
# gains time, and without hold chains the capture inputs lost theirs (run 14), so the nets
# between the ports and their buffers are kept as they are; the buffers may still be sized.
set kept_port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in {clk pclk}} continue
  $net setDoNotTouch 1
  incr kept_port_nets
}
puts "port nets kept: $kept_port_nets"

set_wire_rc -clock -layer M5
set master_db [ord::get_db]

# The capture input registers get a branch of their own (the plan, port budgets). The capture
# inputs may change from the mean clock arrival of the registers up to 480 ps after it, so the
# data stand still only in the last 260 ps of the period. A register at the mean samples at the
# very start of the next change and needs a chain of hold buffers, which the slow corner then
# pays about two times over (run 13). Sampled some 80 ps before the mean at SS on the placement's
# estimate, the registers take the data with only their input buffer. The 5% derates on both
# clock paths then bind hold at SS as much as setup: on the routed top the capture inputs kept
# about 12 ps of setup and 9 ps of hold at SS, and 12 ps of hold at FF, where one delay buffer
# more or less moves some 24 ps at SS (run 14). Their clock pins leave the clock net before the
# main tree is built, so that the builder does not balance them with the other registers.
set capture_net [odb::dbNet_create $block clk_capture]
$capture_net setSigType CLOCK
set capture_registers {}
# The branch starts where the registers' clock comes from: the clock port, or at one lane the
# output of their own clock gate, which they must stay behind.
set capture_sources [dict create]
set capture_cells [get_fanout -from [get_ports {cap_valid cap_data* cap_last}] -endpoints_only -only_cells]
foreach inst $capture_cells {
  set db_inst [sta::sta_to_db_inst $inst]
  foreach iterm [$db_inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set source port
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set source [list [[$other getInst] getName] [[$other getMTerm] getName]] }
      }
      dict set capture_sources $source 1
      $iterm disconnect
      $iterm connect $capture_net
      lappend capture_registers $db_inst
    }
  }
}
puts "capture branch: [llength $capture_registers] registers"
if {[dict size $capture_sources] != 1} { error "capture registers on [dict size $capture_sources] clocks" }
set capture_source [lindex [dict keys $capture_sources] 0]

# The slices' clock pins are sinks like the registers. Their views carry the slice's own tree
# (max_clock_tree_path), so the builder reaches them that much earlier than the top's registers.
if {!$register_trunk} {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size
} else {
  # The builder delays the registers for the slices' own tree with a chain of buffers in each
  # branch of its H-tree, which the two ends of a path between registers do not share, so the
  # derates charged about 50 ps of that chain to every such path in the one-lane top (run 20).
  # Here the slices' pins leave the clock net while the registers' tree is built, and that
  # tree then hangs below a trunk of delay buffers that all the registers share.
  set slice_clock_net [odb::dbNet_create $block clk_slices]
  $slice_clock_net setSigType CLOCK
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    $iterm disconnect
    $iterm connect $slice_clock_net
  }
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size

  set port_net [[$block findBTerm clk] getNet]
  set trunk_root {}
  foreach iterm [$port_net getITerms] { lappend trunk_root [$iterm getInst] }
  if {[llength $trunk_root] != 1} { error "register trunk: the clock port drives [llength $trunk_root] cells" }
  set trunk_root [lindex $trunk_root 0]
  set trunk_x [lindex [$trunk_root getLocation] 0]
  set trunk_y [lindex [$trunk_root getLocation] 1]
  puts "register trunk: the registers' tree starts at [$trunk_root getName]"

  # the slices' pins get a tree of their own from a root buffer beside the clock pin
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set slice_root [odb::dbInst_create $block [$master_db findMaster $clock_root_buffer] clkbuf_slices_root]
  $slice_root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + [ord::microns_to_dbu 8.0]}]
  $slice_root setPlacementStatus PLACED
  [$slice_root findITerm A] connect $port_net
  [$slice_root findITerm Y] connect $slice_clock_net
  detailed_placement
  clock_tree_synthesis -clk_nets clk_slices -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size

  # delay buffers between the clock port and the registers' tree, until the registers lead
  # the slices' pins by the slices' own insertion delay at SS on the placement's estimate
  set slice_clock_pins [get_pins u_slice_*/clk]
  set sample_pins {}
  set index 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    if {[incr index] % 10 == 0} { lappend sample_pins $pin }
  }
  set trunk_count 0
  set trunk_head $trunk_root
  while {1} {
    estimate_parasitics -placement
    set registers [lindex [arrival_stats $sample_pins [lindex $corners 0]] 1]
    set slices [lindex [arrival_stats $slice_clock_pins [lindex $corners 0]] 1]
    puts [format "register trunk: %d delay buffers, registers %.1f, slices' pins %.1f, lead %.1f" \
      $trunk_count $registers $slices [expr {$registers - $slices}]]
    if {$registers - $slices >= $trunk_lead || $trunk_count >= 40} break
    set net [odb::dbNet_create $block clk_trunk_$trunk_count]
    $net setSigType CLOCK
    set head_input [$trunk_head findITerm A]
    $head_input disconnect
    $head_input connect $net
    set buffer [odb::dbInst_create $block [$master_db findMaster $trunk_buffer] clkbuf_trunk_$trunk_count]
    $buffer setLocation $trunk_x $trunk_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set trunk_head $buffer
    incr trunk_count
  }
  detailed_placement
}

# the branch: a root buffer on the clock port's net beside the pin, and a tree of its own
set clock_net [[$block findBTerm clk] getNet]
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]
set pin_y [expr {[$clock_pin_box yMax] + [ord::microns_to_dbu 4.0]}]
proc capture_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [$::master_db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}
set branch_net [odb::dbNet_create $block clk_capture_root]
$branch_net setSigType CLOCK
if {$capture_source eq "port"} {
  capture_buffer capture_clkbuf_root $clock_root_buffer $pin_x $pin_y $branch_net $capture_net
} else {
  # the gate leaves the main tree and stands in the branch, beside the pin
  set capture_gate [$block findInst [lindex $capture_source 0]]
  set gate_output [[$capture_gate findITerm [lindex $capture_source 1]] getNet]
  set gate_clock [$capture_gate findITerm CLK]
  $gate_clock disconnect
  $gate_clock connect $branch_net
  $capture_gate setLocation $pin_x $pin_y
  $capture_gate setPlacementStatus PLACED
  capture_buffer capture_clkbuf_root $clock_root_buffer $pin_x $pin_y $gate_output $capture_net
  puts "capture branch: [$capture_gate getName] moved beside the clock pin"
}
set delay_head [capture_buffer capture_clkbuf_delay_0 BUFx4_ASAP7_75t_L $pin_x $pin_y $clock_net $branch_net]
detailed_placement
clock_tree_synthesis -clk_nets clk_capture -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size

# Delay buffers ahead of the branch's root until its registers sit no more than the offset
# before the mean of the other registers at SS, on the placement's estimate. Each buffer adds
# about 24 ps at SS and 16 at FF.
set capture_offset 85.0
set capture_clock_pins [register_clock_pins $capture_cells]
set other_clock_pins {}
set index 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} continue
  if {[string match "u_capture.pin_*" [get_full_name [$pin instance]]]} continue
  if {[incr index] % 10 == 0} { lappend other_clock_pins $pin }
}
set delay_count 1
while {1} {
  estimate_parasitics -placement
  set main [lindex [arrival_stats $other_clock_pins [lindex $corners 0]] 1]
  set branch [lindex [arrival_stats $capture_clock_pins [lindex $corners 0]] 1]
  puts [format "capture branch: %d delay buffers, registers %.1f, branch %.1f, %.1f before" \
    $delay_count $main $branch [expr {$main - $branch}]]
  if {$main - $branch <= $capture_offset || $delay_count >= 40} break
  # one more buffer between the clock net and the chain's head
  set net [odb::dbNet_create $block clk_capture_delay_$delay_count]
  $net setSigType CLOCK
  [$delay_head findITerm A] disconnect
  [$delay_head findITerm A] connect $net
  set delay_head [capture_buffer capture_clkbuf_delay_$delay_count BUFx4_ASAP7_75t_L $pin_x $pin_y $clock_net $net]
  incr delay_count
}

# A whole buffer moves the branch some 24 ps. Where the last buffer left less than the target,
# it takes the threshold or size that leaves the branch nearest the target without passing
# the offset. Set at 58 ps on the estimate, the branch came 82 ps before the mean at SS on the
# routed top of run 14, but at 60 ps only 55 ps on a top placed again, and the capture inputs
# then missed hold by 6 ps at SS; the target is now the plan's 80 ps (run 16).
set capture_target 80.0
set before [expr {$main - $branch}]
if {$delay_count > 1 && $before < $capture_target} {
  set best [list [[$delay_head getMaster] getName] $before]
  foreach master {BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_R} {
    $delay_head swapMaster [$master_db findMaster $master]
    estimate_parasitics -placement
    set main [lindex [arrival_stats $other_clock_pins [lindex $corners 0]] 1]
    set branch [lindex [arrival_stats $capture_clock_pins [lindex $corners 0]] 1]
    set before [expr {$main - $branch}]
    puts [format "capture branch: last delay buffer %s, %.1f before" $master $before]
    if {$before <= $capture_offset && abs($before - $capture_target) < abs([lindex $best 1] - $capture_target)} {
      set best [list $master $before]
    }
  }
  $delay_head swapMaster [$master_db findMaster [lindex $best 0]]
  puts [format "capture branch: last delay buffer kept as %s, %.1f before" {*}$best]
}
detailed_placement

# The two registers that launch cap_ready stand a few microns from the clock pin. The builder
# reached them through the whole depth of its tree all the same, the last ten levels of them
# single small buffers over those few microns, and left them 45 ps after the mean clock arrival
# of the registers at SS, over the port skew limit of 37 ps (run 22). They leave that branch for
# one of their own from the clock port's net: a root buffer beside the pin, and delay buffers
# ahead of it until they sit near the mean of all registers at SS, read on the placement's
# estimate with the offset below. The buffers that the move leaves driving nothing go with it.
proc remove_unloaded_buffers {net} {
  set removed 0
  while {1} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"} break
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}
set ready_net [odb::dbNet_create $block clk_ready]
$ready_net setSigType CLOCK
set ready_cells {}
set left_nets {}
foreach inst [get_fanin -to [get_ports cap_ready] -startpoints_only -only_cells] {
  set db_inst [sta::sta_to_db_inst $inst]
  set iterm [$db_inst findITerm CLK]
  if {$iterm eq "NULL"} { error "cap_ready starts at [$db_inst getName], which has no clock pin" }
  set net [$iterm getNet]
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "cap_ready register [$db_inst getName] is not clocked from a buffer of the tree"
  }
  $iterm disconnect
  $iterm connect $ready_net
  lappend ready_cells $inst
  lappend left_nets $net
}
set ready_removed 0
foreach net [lsort -unique $left_nets] {
  incr ready_removed [remove_unloaded_buffers $net]
}
puts "ready branch: [llength $ready_cells] registers, $ready_removed buffers left driving nothing removed"

set ready_scene [lindex $corners 0]
set ready_clock_pins [register_clock_pins $ready_cells]
set ready_names [lmap pin $ready_clock_pins { get_full_name $pin }]
set all_clock_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} continue
  if {[get_full_name $pin] in $ready_names} continue
  lappend all_clock_pins $pin
}
# The estimate times the branch's buffers as they are, but the tree's wires some 26 ps slower
# at SS than the extraction: aimed 12.6 ps after the mean here, the branch came 33.9 ps after
# it at SS and 0.7 ps before it at FF once routed (run 23). It is aimed 10 ps before the mean.
set ready_target -10.0
set ready_head [capture_buffer ready_clkbuf_root BUFx4_ASAP7_75t_L $pin_x $pin_y $clock_net $ready_net]
detailed_placement
estimate_parasitics -placement
set all_mean [lindex [arrival_stats $all_clock_pins $ready_scene] 1]
set ready_count 0
while {1} {
  estimate_parasitics -placement
  set after [expr {[lindex [arrival_stats $ready_clock_pins $ready_scene] 1] - $all_mean}]
  puts [format "ready branch: %d delay buffers, %.1f after the mean of %d registers (%.1f)" \
    $ready_count $after [llength $all_clock_pins] $all_mean]
  # a buffer moves the branch some 24 ps: it stops within half a buffer of the target
  if {$after >= $ready_target - 12.0 || $ready_count >= 40} break
  set net [odb::dbNet_create $block clk_ready_delay_$ready_count]
  $net setSigType CLOCK
  [$ready_head findITerm A] disconnect
  [$ready_head findITerm A] connect $net
  set ready_head [capture_buffer ready_clkbuf_delay_$ready_count BUFx4_ASAP7_75t_L $pin_x $pin_y $clock_net $net]
  incr ready_count
  detailed_placement
}
# the last buffer takes the threshold or size that leaves the branch nearest the target
if {$ready_count > 0} {
  set best [list [[$ready_head getMaster] getName] $after]
  foreach master {BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L} {
    $ready_head swapMaster [$master_db findMaster $master]
    estimate_parasitics -placement
    set after [expr {[lindex [arrival_stats $ready_clock_pins $ready_scene] 1] - $all_mean}]
    puts [format "ready branch: last delay buffer %s, %.1f after" $master $after]
    if {abs($after - $ready_target) < abs([lindex $best 1] - $ready_target)} { set best [list $master $after] }
  }
  $ready_head swapMaster [$master_db findMaster [lindex $best 0]]
  puts [format "ready branch: last delay buffer kept as %s, %.1f after" {*}$best]
  if {abs([lindex $best 1]) > 30.0} { error "ready branch: [lindex $best 1] ps from the mean" }
}
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
write_clock_arrivals 7_tree
write_summary 7_tree "before repair"

repair_design
repair_timing -setup -setup_margin $setup_margin
# At one lane the reference register of the port budgets, chosen here for both corners at
# once, sat 49 ps before the one that sign-off chooses at FF alone, so this repair padded the
# capture and coefficient inputs for misses that sign-off does not see (run 20). There their
# hold is left to the routed stages, which judge it at FF alone.
set held_inputs [get_ports {cap_data* cap_valid cap_last coef_ready}]
if {!$early_input_hold} { set_false_path -hold -from $held_inputs }
# cap_ready's hold is left to the routed stages as well: the estimate times the ready branch's
# buffers as they are and the tree's wires slower than the extraction, so it reads cap_ready's
# hold some 40 ps short, and the hold buffers put in for that cost its setup at SS (run 23).
set_false_path -hold -to [get_ports cap_ready]
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -to [get_ports cap_ready]
if {!$early_input_hold} { unset_path_exceptions -hold -from $held_inputs }
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_clock_arrivals 7_cts
write_timing_reports 7_cts
write_summary 7_cts
save_stage 7_cts
