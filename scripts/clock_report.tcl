source [file dirname [info script]]/timing_session.tcl
set name $::timing::run-$::timing::corner
set out [open $::timing::work/$name.txt w]

# arrival of the rising edge, midway between early and late, in ps
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path ne "NULL"} { lappend times [$path arrival] }
  }
  if {[llength $times] != 2} { return "" }
  expr {([lindex $times 0] + [lindex $times 1]) / 2 * 1e12}
}

proc level {instance} {
  set parent [$instance parent]
  expr {$parent eq [sta::top_instance] ? "top" : [get_full_name $parent]}
}

# register clock pins by instance, and each register's clock
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set registers {}
set clock_of {}
set macros {}
set arrivals {}
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [$pin instance]
    set master [[$instance cell] name]
    if {$master in $macro_masters} {
      if {$master ne "kdpd_slice"} { lappend macros $pin }
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} continue
    dict set registers [get_full_name $instance] $pin
    dict set clock_of $pin [get_name $clock]
    dict set arrivals $pin $time
  }
}
foreach pin $macros {
  set time [arrival $pin]
  if {$time ne ""} { dict set arrivals $pin $time }
}
::timing::note "arrivals at [dict size $registers] registers"

# the registers of a set of timing points, by instance
proc registers_of {pins} {
  set found {}
  foreach pin $pins {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $::registers $instance]} { dict set found $instance [dict get $::registers $instance] }
  }
  dict values $found
}

proc on_level {wanted pins} {
  lmap pin $pins {
    set top [expr {[level [$pin instance]] eq "top"}]
    if {$top != ($wanted eq "top")} continue
    set pin
  }
}

proc capturing {pins} { registers_of [get_fanout -from $pins -endpoints_only -flat] }
proc launching {pins} { registers_of [get_fanin -to $pins -startpoints_only -flat] }

# groups of clock pins, in report order
set groups {}
set all_pins [dict values $registers]
if {$::timing::run eq "slice"} {
  set interfaces {capture {cap_*} merge {bin_* spec_*} tap {tap_*} control {cfg_* sts_*}}
} else {
  set interfaces {capture {cap_*} coefficient {coef_*} APB {apb_* irq}}
}
set port_pins {}
foreach {interface patterns} $interfaces {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
  }
  if {[llength $inputs]} {
    set pins [capturing $inputs]
    lappend groups "$interface inputs, capturing" $pins
    lappend port_pins {*}$pins
  }
  if {[llength $outputs]} {
    set pins [launching $outputs]
    lappend groups "$interface outputs, launching" $pins
    lappend port_pins {*}$pins
  }
}
lappend groups "port registers" [lsort -unique $port_pins]

if {$::timing::run ne "slice"} {
  set slice_inputs {}
  set slice_outputs {}
  foreach slice $::timing::slices {
    foreach pin [get_pins $slice/*] {
      if {[$pin port_name] eq "clk"} continue
      if {[get_property $pin direction] eq "input"} { lappend slice_inputs $pin } else { lappend slice_outputs $pin }
    }
  }
  set to_slices [launching $slice_inputs]
  set from_slices [capturing $slice_outputs]
  lappend groups "top, launching to slice pins" [on_level top $to_slices]
  lappend groups "top, capturing from slice pins" [on_level top $from_slices]
}
if {$::timing::run eq "flat"} {
  lappend groups "slices, capturing from their pins" [on_level slices [capturing $slice_inputs]]
  lappend groups "slices, launching to their pins" [on_level slices [launching $slice_outputs]]
  set by_level {}
  foreach pin $all_pins { dict lappend by_level [level [$pin instance]] $pin }
  lappend groups "top's own registers" [dict get $by_level top]
  foreach slice $::timing::slices {
    lappend groups "$slice registers" [dict get $by_level $slice]
  }
}
lappend groups "all registers" $all_pins
if {$::timing::run eq "top"} {
  lappend groups "slice clock pins" [get_pins [lmap slice $::timing::slices { string cat $slice/clk }]]
  foreach pin [dict get $groups "slice clock pins"] { dict set arrivals $pin [arrival $pin] }
}
lappend groups "macro clock pins" $macros
::timing::note "groups"

proc statistics {times} {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

set titles {slice "kdpd_slice alone" top "kdpd_top with the slice's timing views" flat "kdpd_top with the slices' netlists and parasitics"}
puts $out "[dict get $titles $::timing::run], $::timing::corner, mode $::timing::mode"
puts $out "arrival of the rising clock edge at each clock pin, midway between early and late, in ps"
puts $out ""
puts $out [format "%-6s %-38s %8s %8s %8s %8s %8s" clock group pins min mean max skew]
foreach clock [all_clocks] {
  set clock [get_name $clock]
  dict for {group pins} $groups {
    set times {}
    foreach pin $pins {
      if {[dict exists $clock_of $pin] && [dict get $clock_of $pin] ne $clock} continue
      if {![dict exists $clock_of $pin] && $clock ne "clk"} continue
      if {[dict exists $arrivals $pin]} { lappend times [dict get $arrivals $pin] }
    }
    if {![llength $times]} continue
    lassign [statistics $times] low mean high spread
    puts $out [format "%-6s %-38s %8d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $times] $low $mean $high $spread]
  }
}

# capture minus launch on the worst path to each endpoint across the boundary
if {$::timing::run eq "flat"} {
  puts $out ""
  puts $out "clock skew on the worst setup path to each endpoint across a slice boundary, capture minus launch, in ps"
  puts $out ""
  puts $out [format "%-38s %8s %8s %8s %8s" direction paths min mean max]
  foreach {direction through} [list "top into slices" $slice_inputs "slices into top" $slice_outputs] {
    set skews {}
    foreach end [sta::find_timing_paths -path_delay max -through $through -group_path_count 100000 -endpoint_path_count 1] {
      set launch [registers_of [list [sta::get_property $end startpoint]]]
      set capture [registers_of [list [$end pin]]]
      if {[llength $launch] != 1 || [llength $capture] != 1} continue
      lappend skews [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
    }
    if {[llength $skews]} {
      lassign [statistics $skews] low mean high
      puts $out [format "%-38s %8d %8.1f %8.1f %8.1f" $direction [llength $skews] $low $mean $high]
    }
  }
  ::timing::note "pairs"
}
close $out
puts "clock report in $::timing::work/$name.txt"
