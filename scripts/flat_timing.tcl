source [file dirname [info script]]/timing_session.tcl
set name $::timing::run-$::timing::mode-$::timing::corner
set figures [open $::timing::work/$name.tsv w]
set worst_count 2000

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# level of a pin: port, top, or the slice that holds it
proc level {pin} {
  if {[$pin is_top_level_port]} { return port }
  set instance [$pin instance]
  if {[[$instance cell] name] eq "kdpd_slice"} { return [get_full_name $instance] }
  set parent [$instance parent]
  if {$parent eq [sta::top_instance]} { return top }
  return [get_full_name $parent]
}

proc path_class {end} {
  set from [level [sta::get_property $end startpoint]]
  set to [level [$end pin]]
  if {$::timing::run eq "slice"} {
    return [expr {"port" in [list $from $to] ? "ports" : "inside"}]
  }
  if {$from eq "port"} { set from top }
  if {$to eq "port"} { set to top }
  if {$from eq $to} { return [expr {$from eq "top" ? "top" : "inside"}] }
  return across
}

# boundary of the slices: ports for the slice alone, the slices' pins otherwise
if {$::timing::run eq "slice"} {
  set into [list -from [lsearch -all -inline -not [all_inputs] [get_ports clk]]]
  set out_of [list -to [all_outputs]]
} else {
  set slice_inputs {}
  set slice_outputs {}
  foreach slice $::timing::slices {
    foreach pin [get_pins $slice/*] {
      if {[$pin port_name] eq "clk"} continue
      if {[get_property $pin direction] eq "input"} { lappend slice_inputs $pin } else { lappend slice_outputs $pin }
    }
  }
  if {$::timing::run eq "flat"} {
    set into [list -through $slice_inputs]
    set out_of [list -through $slice_outputs]
  } else {
    set into [list -to $slice_inputs]
    set out_of [list -from $slice_outputs]
  }
}

# whole design
foreach {check side} {setup max hold min} {
  puts $figures "$check\_wns\t[ps [sta::worst_slack_cmd $side]]"
  puts $figures "$check\_tns\t[ps [sta::total_negative_slack_cmd $side]]"
  puts $figures "$check\_failing\t[sta::endpoint_violation_count $side]"
}
::timing::note "whole design"

# by class among the worst endpoints
foreach {check side} {setup max hold min} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count $worst_count -endpoint_path_count 1 -sort_by_slack]
  set worst {}
  set failing {}
  foreach end $ends {
    set class [path_class $end]
    set slack [$end slack]
    if {![dict exists $worst $class]} { dict set worst $class $slack }
    if {$slack < 0} { dict incr failing $class }
  }
  puts $figures "$check\_listed\t[llength $ends]"
  if {[llength $ends]} { puts $figures "$check\_listed_slack\t[ps [$end slack]]" }
  dict for {class slack} $worst {
    puts $figures "$check\_$class\_wns\t[ps $slack]"
    puts $figures "$check\_$class\_failing\t[expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]"
  }
}
::timing::note "classes"

# across the boundary, both ways
set reports $::timing::work/$name
foreach {way through} [list into $into out_of $out_of] {
  foreach {check side} {setup max hold min} {
    set ends [sta::find_timing_paths -path_delay $side {*}$through -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set failing 0
    foreach end $ends {
      if {[$end slack] < 0} { incr failing }
    }
    puts $figures "$check\_$way\_failing\t$failing"
    if {[llength $ends]} {
      set end [lindex $ends 0]
      puts $figures "$check\_$way\_wns\t[ps [$end slack]]"
      puts $figures "$check\_$way\_path\t[get_full_name [sta::get_property $end startpoint]] to [get_full_name [$end pin]]"
    }
    report_checks -path_delay $side {*}$through -group_path_count 50 -format end -digits 1 > $reports-$check-$way-ends.rpt
    report_checks -path_delay $side {*}$through -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports-$check-$way.rpt
  }
}
::timing::note "across the boundary"

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports-setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports-hold.rpt
close $figures
puts "figures in $::timing::work/$name.tsv"
