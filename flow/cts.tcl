set corners {SS FF}
source [file dirname [info script]]/setup.tcl
source $flow_dir/summary.tcl
open_stage 6_placed

set block [ord::get_db_block]
set db [ord::get_db]

# Each switching port gets a buffer of its own. They are added after placement, because adding
# them before it reshuffled the placement and cost about 15 ps of setup.
buffer_ports -inputs -outputs
detailed_placement

# clock wires are estimated on M5, where they are routed, not at the platform's mean
set_wire_rc -clock -layer M5

# The macros' clock pins are taken off the tree builder, which would balance them on a tree of
# their own far ahead of the registers. Each gets a buffer on a register branch afterwards.
# Each pin remembers the clock it came from: the port, or the output of the clock gate that
# drives it when the slice runs at half rate.
set macro_clock_pins {}
set macro_clock_source [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set source_net [$iterm getNet]
      set source root
      foreach other [$source_net getITerms] {
        if {[$other isOutputSignal]} {
          set source [list [[$other getInst] getName] [[$other getMTerm] getName]]
        }
      }
      lappend macro_clock_pins $iterm
      dict set macro_clock_source $iterm $source
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size

# leaf nets of the ungated tree, whose buffers lead back to the clock port through buffers alone
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}
set clock_root [$block findNet clk]
# leaf nets below a clock net: nets that clock scan flops and lead back to it through buffers alone
proc leaves_below {block top_net} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $top_net} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set has_register 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { set has_register 1; break }
    }
    if {!$has_register} continue
    set up $net
    set hops 0
    while {$up ne $top_net && $hops < 20} {
      set up_driver [driver_of $up]
      if {$up_driver eq "NULL" || ![string match BUF* [[[$up_driver getInst] getMaster] getName]]} { set up NULL; break }
      set up [[[$up_driver getInst] findITerm A] getNet]
      incr hops
    }
    if {$up eq $top_net} { lappend leaves $net }
  }
  return $leaves
}
set leaves_of [dict create root [leaves_below $block $clock_root]]
set leaves [dict get $leaves_of root]
puts "ungated leaf nets: [llength $leaves]"

# each macro's buffer hangs on the parent net of the nearest leaf, level with the registers
set macro_buffer_master [$db findMaster $macro_clock_buffer]
set count 0
foreach inst [lsort -unique [lmap iterm $macro_clock_pins { $iterm getInst }]] {
  set pins [lmap iterm $macro_clock_pins { if {[$iterm getInst] ne $inst} continue; set iterm }]
  set box [[lindex $pins 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set source [dict get $macro_clock_source [lindex $pins 0]]
  if {![dict exists $leaves_of $source]} {
    lassign $source gate_name gate_pin
    set gate_net [[[$block findInst $gate_name] findITerm $gate_pin] getNet]
    dict set leaves_of $source [leaves_below $block $gate_net]
    puts "leaf nets below $gate_name/$gate_pin: [llength [dict get $leaves_of $source]]"
  }
  set best NULL
  set best_distance 1e18
  foreach net [dict get $leaves_of $source] {
    set driver_inst [[driver_of $net] getInst]
    lassign [$driver_inst getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  set parent [[[[driver_of $best] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer_master "clkbuf_macro_$count"]
  set net [odb::dbNet_create $block "clknet_macro_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins { $iterm connect $net }
  # in front of the pin edge, within the halo kept for hold buffers
  set macro_box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set bx [expr {[$macro_box xMax] + [ord::microns_to_dbu 1.5]}]
  } else {
    set bx [expr {[$macro_box xMin] - [ord::microns_to_dbu 2.5]}]
  }
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  incr count
}
puts "macro clock buffers: $count"

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
write_summary 7_tree "before repair"

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_timing_reports 7_cts
write_summary 7_cts
save_stage 7_cts
