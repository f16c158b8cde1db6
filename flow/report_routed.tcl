# One corner a session, as sign-off times them: with several corners loaded a clock's latency
# can mix them. The SS session writes the summary with the layout checks, and the FF session
# adds its slack to it.
set corners [list $::env(FLOW_CORNER)]
set corner $::env(FLOW_CORNER)
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
set mode $::env(SIGNOFF_MODE)
set report_dir $build_dir/reports
set prefix $report_dir/routed_$mode
file mkdir $report_dir

read_db $build_dir/final.odb

# A pattern in the SDC that matches nothing is only a warning, so the SDC's messages are kept
# apart. A first timing query links the libraries, whose own notes would otherwise land there too.
worst_slack -max
set sdc_log ${prefix}_sdc.log
if {$corner ne "SS"} { set sdc_log ${prefix}_${corner}_sdc.log }
tee -file $sdc_log "read_sdc $sdc_file"
source $platform_dir/setRC.tcl
read_spef $build_dir/$::env(FLOW_SPEF)
# the port budgets' reference register is chosen once the parasitics are in, as sign-off
# reads the constraints after them
read_sdc $sdc_file
set block [ord::get_db_block]

# the slack of this corner: setup is reported at SS and hold at FF
proc write_slack {summary} {
  puts $summary [format "setup/%s %.1f %.1f" $::corner [worst_slack -max] [total_negative_slack -max]]
  puts $summary [format "hold/%s %.1f %.1f" $::corner [worst_slack -min] [total_negative_slack -min]]
}
if {$corner eq "FF"} {
  report_checks -path_delay min -group_path_count 5 -digits 1 > ${prefix}_hold.rpt
  set summary [open ${prefix}.txt a]
  write_slack $summary
  close $summary
  puts [read [open ${prefix}.txt]]
  exit
}

# endpoints without a check, unclocked registers, loops and lost generated clocks
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > ${prefix}_check_setup.rpt

# placement
# check_placement stops the script when it finds a fault, so its verdict is caught
set placement_faults 0
file delete -force ${prefix}_placement.rpt
if {[catch {check_placement -verbose -report_file_name ${prefix}_placement.rpt} message]} {
  puts "check_placement: $message"
  set placement_faults 1
}

# macros inside the die and apart from one another
set die [$block getDieArea]
set macro_faults {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend macro_faults "[$inst getName] is not placed"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend macro_faults "[$inst getName] lies outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supply pins without a net
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend open_supply [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}

# signal nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

# a driver whose loads the extraction reaches only in part sits on an open net
report_parasitic_annotation -report_unannotated > ${prefix}_parasitics.rpt

# slack at this corner
report_checks -path_delay max -group_path_count 5 -digits 1 > ${prefix}_setup.rpt

set summary [open ${prefix}.txt w]
puts $summary "placement_faults $placement_faults"
puts $summary "macro_faults [llength $macro_faults]"
foreach fault $macro_faults { puts $summary "# $fault" }
puts $summary "unconnected_supply_pins [llength $open_supply]"
foreach pin [lrange $open_supply 0 19] { puts $summary "# $pin" }
puts $summary "unrouted_nets [llength $unrouted]"
foreach name [lrange $unrouted 0 19] { puts $summary "# $name" }
write_slack $summary
close $summary
puts [read [open ${prefix}.txt]]
