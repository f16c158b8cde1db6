# clock arrival at a register or block clock pin: the mean of early and late at the rising edge
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

# count, mean, least and greatest arrival over some pins
proc arrival_stats {pins scene} {
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $scene]
    if {$arrival ne ""} { lappend values $arrival }
  }
  if {![llength $values]} { return {0 0 0 0} }
  list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc arrival_line {scene label stats mean} {
  lassign $stats count own low high
  format "%-3s %-17s %5d  mean %6.1f  min %6.1f  max %6.1f  off the mean %6.1f" \
    $scene $label $count $own $low $high [expr {max(abs($low - $mean), abs($high - $mean))}]
}

proc register_clock_pins {pins} {
  get_pins -quiet -of_objects [get_cells -quiet $pins] -filter "is_register_clock"
}

# The registers of each clock, those on the port paths and the slices' clock pins. The slices'
# pins should lead the registers by the slice's own insertion delay.
proc write_clock_arrivals {stage} {
  set registers {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} { lappend registers $pin }
  }
  set capture [concat \
    [get_fanout -from [get_ports {cap_valid cap_data* cap_last}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports cap_ready] -startpoints_only -only_cells]]
  set coefficient [concat \
    [get_fanout -from [get_ports coef_ready] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {coef_valid coef_data* coef_last}] -startpoints_only -only_cells]]
  set apb [all_registers -rise_clock pclk -edge_triggered -clock_pins]

  file mkdir $::build_dir/reports
  set out [open $::build_dir/reports/${stage}_latency.rpt w]
  foreach scene $::corners {
    set stats [arrival_stats $registers $scene]
    set mean [lindex $stats 1]
    puts $out [arrival_line $scene "clk registers" $stats $mean]
    puts $out [arrival_line $scene "capture port" [arrival_stats [register_clock_pins $capture] $scene] $mean]
    puts $out [arrival_line $scene "coefficient port" [arrival_stats [register_clock_pins $coefficient] $scene] $mean]
    set slices [arrival_stats [get_pins u_slice_*/clk] $scene]
    puts $out [arrival_line $scene "slice clock pins" $slices [lindex $slices 1]]
    puts $out [format "%-3s registers lead the slice clock pins by %.1f" $scene [expr {$mean - [lindex $slices 1]}]]
    set stats [arrival_stats $apb $scene]
    puts $out [arrival_line $scene "pclk registers" $stats [lindex $stats 1]]
  }
  close $out
  puts [read [open $::build_dir/reports/${stage}_latency.rpt]]
}

# overflowed gcells of a congestion report by region: the central channel, its slice pin edges,
# the vertical channels, the margins and the slices, where only M7 is free
proc write_congestion_regions {stage} {
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend slices [$inst getBBox] }
  }
  set south_edge [tcl::mathfunc::min {*}[lmap box $slices { $box yMax }]]
  set north_edge [tcl::mathfunc::max {*}[lmap box $slices { $box yMin }]]
  set left [tcl::mathfunc::min {*}[lmap box $slices { $box xMin }]]
  set right [tcl::mathfunc::max {*}[lmap box $slices { $box xMax }]]
  set bottom [tcl::mathfunc::min {*}[lmap box $slices { $box yMin }]]
  set top [tcl::mathfunc::max {*}[lmap box $slices { $box yMax }]]
  set edge_band [ord::microns_to_dbu 2.0]

  set counts [dict create]
  set file $::build_dir/reports/${stage}_congestion.rpt
  set text [expr {[file exists $file] ? [read [open $file]] : ""}]
  set pattern {violation type: (\w+) congestion\n[^\n]*\n\s*comment: capacity:\d+ usage:(\d+) congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)}
  foreach {-> direction usage overflow x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
    set x [ord::microns_to_dbu [expr {($x0 + $x1) / 2.0}]]
    set y [ord::microns_to_dbu [expr {($y0 + $y1) / 2.0}]]
    if {$y > $south_edge && $y < $north_edge} {
      set region "central channel"
      if {$y < $south_edge + $edge_band || $y > $north_edge - $edge_band} { set region "slice pin edges" }
    } elseif {$x < $left || $x > $right || $y < $bottom || $y > $top} {
      set region margin
    } else {
      set region "vertical channels"
      foreach box $slices {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set region "over the slices" }
      }
    }
    dict incr counts "$region,$direction,gcells"
    dict incr counts "$region,$direction,overflow" $overflow
  }

  set out [open $::build_dir/reports/${stage}_congestion_regions.rpt w]
  puts $out [format "%-18s %-10s %8s %9s" region direction gcells overflow]
  foreach region {"central channel" "slice pin edges" "vertical channels" margin "over the slices"} {
    foreach direction {Horizontal Vertical} {
      set gcells [expr {[dict exists $counts "$region,$direction,gcells"] ? [dict get $counts "$region,$direction,gcells"] : 0}]
      set overflow [expr {[dict exists $counts "$region,$direction,overflow"] ? [dict get $counts "$region,$direction,overflow"] : 0}]
      puts $out [format "%-18s %-10s %8d %9d" $region $direction $gcells $overflow]
    }
  }
  close $out
  puts [read [open $::build_dir/reports/${stage}_congestion_regions.rpt]]
}
