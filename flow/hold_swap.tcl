# the stage to start from and the stage to write, and the parasitics of the first
lassign $swap_stages swap_from swap_to swap_parasitics
set corners {FF}
source [file dirname [info script]]/setup.tcl
source $flow_dir/summary.tcl
set ::clock_tree_built 1

# Hold at FF is judged here as sign-off judges it: FF alone, in mission mode, on the
# parasitics of the sign-off extraction of the last routing.
set ::env(SIGNOFF_MODE) func
open_stage $swap_from
set block [ord::get_db_block]
read_spef $build_dir/$swap_parasitics
read_sdc $sdc_file
write_summary $swap_to "before the swap, FF alone"

# Hold repair pads with RVT and LVT buffers. From FF to SS these slow by 2.2 to 2.5 times
# with the derates, SLVT ones by about 1.8, so a chain that holds the same time at FF is
# some 30% shorter at SS: on the capture inputs, whose hold chains are most of their path,
# that is up to 85 ps (run 13). Each hold buffer takes SLVT, and then, path by path, those
# ends that keep less than the margin at FF take their buffers back a step (SLVT to LVT,
# LVT to RVT), from the end of the path, until they keep it.
# Cells of one function have the same outline and pins at every threshold, so no wire moves.
set vt_steps {R L SL}
proc vt_of {master} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} { return [list $base $vt] }
  return {}
}

# The scan ports' paths have hold only in scan_shift, which this session does not time, so
# the hold buffers on them stay as they are.
set scan_held [dict create]
set scan_paths [concat \
  [find_timing_paths -path_delay max -from [get_ports {scan_in* scan_en test_mode}] -group_path_count 1000000 -endpoint_path_count 1] \
  [find_timing_paths -path_delay max -to [get_ports scan_out*] -group_path_count 1000000 -endpoint_path_count 1]]
foreach path $scan_paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    dict set scan_held [get_full_name [$pin instance]] 1
  }
}
puts "swap: [dict size $scan_held] cells on the scan ports' paths left as they are"

# Only the hold buffers on the paths into the registers of swap_registers take SLVT. Swapped
# everywhere, they took the top's SLVT share to 36.5% once the capture branch left the capture
# inputs without hold chains, and gained little setup (run 16).
set swap_paths [find_timing_paths -path_delay min -to [get_pins $swap_registers] -group_path_count 1000000 -endpoint_path_count 1]
set swap_cells [dict create]
foreach path $swap_paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    dict set swap_cells [get_full_name [$pin instance]] 1
  }
}

set original [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} continue
  if {![dict exists $swap_cells $name]} continue
  if {[dict exists $scan_held $name]} continue
  set parts [vt_of [[$inst getMaster] getName]]
  if {![llength $parts]} continue
  lassign $parts base vt
  # every hold buffer may go back as far as RVT, whatever the repair gave it
  dict set original $name [list $base R]
  if {$vt ne "SL"} { replace_cell [get_cells $name] ${base}_ASAP7_75t_SL }
}
puts "swap: [dict size $original] hold buffers to SLVT"
write_summary $swap_to "all hold buffers SLVT"

# Cells of logic that the setup ECO before took to SLVT may go back a step too, where no
# hold buffer on the path is left to take back.
set logic_swaps [dict create]
if {[llength $swap_stages] > 3} {
  set record [open $build_dir/[lindex $swap_stages 3]]
  foreach line [split [read $record] \n] {
    if {[llength $line] != 2} continue
    lassign $line name vt
    set parts [vt_of [get_property [get_cells $name] ref_name]]
    dict set logic_swaps $name [list [lindex $parts 0] $vt]
  }
  close $record
  puts "swap: [dict size $logic_swaps] cells of logic that the setup ECO took to SLVT"
}

# the cell one step back on a path, or {}: the last hold buffer that can go back, else the
# last cell of logic
proc step_back {end} {
  set points [get_property $end points]
  foreach candidates [list $::original $::logic_swaps] {
    for {set i [expr {[llength $points] - 1}]} {$i >= 0} {incr i -1} {
      set pin [get_property [lindex $points $i] pin]
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {![dict exists $candidates $name]} continue
      lassign [vt_of [get_property [get_cells $name] ref_name]] base vt
      lassign [dict get $candidates $name] base first
      if {$vt eq $first} continue
      return [list $name ${base}_ASAP7_75t_[lindex $::vt_steps [expr {[lsearch $::vt_steps $vt] - 1}]]]
    }
  }
  return {}
}

# one step back for the last swapped cell on each path that keeps less than the margin
set rounds 0
while {1} {
  incr rounds
  set ends [find_timing_paths -path_delay min -slack_max $swap_hold_margin -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $ends]} break
  set back [dict create]
  foreach end $ends {
    set step [step_back $end]
    if {[llength $step]} { dict set back {*}$step }
  }
  if {![dict size $back]} break
  dict for {name master} $back {
    replace_cell [get_cells $name] $master
  }
  puts "swap round $rounds: [llength $ends] ends under the margin, [dict size $back] cells a step back"
}

set kept {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set parts [vt_of [[$inst getMaster] getName]]
  if {![llength $parts]} continue
  dict incr kept [lindex $parts 1]
}
puts "swap: hold buffers now RVT [dict get $kept R], LVT [dict get $kept L], SLVT [dict get $kept SL]"
set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "swap: worst hold at FF %.2f ps, margin %.1f ps" $worst $swap_hold_margin]
write_summary $swap_to "swapped, FF alone"
save_stage $swap_to
