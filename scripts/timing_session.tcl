namespace eval ::timing {}
set ::timing::run $::env(TIMING_RUN)
set ::timing::corner $::env(TIMING_CORNER)
set ::timing::mode $::env(SIGNOFF_MODE)
set ::timing::work $::env(TIMING_WORK)
set ::timing::root [file dirname [file dirname [file normalize [info script]]]]
set slice_build $::env(SLICE_BUILD)
set top_build $::env(TOP_BUILD)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set macro_masters {fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64}
file mkdir $::timing::work

set ::timing::start [clock seconds]
proc ::timing::note {text} {
  puts "[expr {[clock seconds] - $::timing::start}] s: $text"
}

proc ::timing::fail {text} {
  puts stderr "Error: $text"
  exit 1
}

# files of each run
set slice_netlist $slice_build/final.v
# each level's parasitics are the sign-off extraction that its routed check reads (runs 14
# and 22): on the slice of run 22 the router's own read 6 ps worse
set slice_spef $slice_build/final_rcx.spef
set top_netlist $top_build/final.v
set top_spef $top_build/final_rcx.spef
set slice_view $slice_build/views/kdpd_slice_$::timing::corner.lib
switch $::timing::run {
  slice {
    set design kdpd_slice
    set netlists [list $slice_netlist]
    set sdc $::timing::root/constraints/kdpd_slice.sdc
    set inputs [list $slice_netlist $slice_spef]
  }
  top {
    set design kdpd_top
    set netlists [list $top_netlist]
    set sdc $::timing::root/constraints/kdpd_top.sdc
    set inputs [list $top_netlist $top_spef $slice_view]
  }
  flat {
    set design kdpd_top
    set netlists [list $slice_netlist $top_netlist]
    set sdc $::timing::root/constraints/kdpd_top.sdc
    set inputs [list $top_netlist $top_spef $slice_netlist $slice_spef]
  }
  default { ::timing::fail "TIMING_RUN is slice, top or flat, not $::timing::run" }
}
if {$::timing::corner ni {SS FF TT}} { ::timing::fail "no corner $::timing::corner" }
foreach file $inputs {
  if {![file readable $file]} { ::timing::fail "$file is missing" }
}

# Liberty
# The kit's clock gate carries a when condition on its clock arcs, and with SE held at 1 by
# case analysis OpenSTA passes no rising edge through it, which leaves the registers behind
# every gate untimed in the scan modes. The copy drops the condition.
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_$::timing::corner\_nldm_220123.lib
set seq_copy $::timing::work/[file tail $seq_lib]
set in [open $seq_lib]
set text [read $in]
close $in
set out [open $seq_copy w]
puts -nonewline $out [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
close $out
unset text

sta::suppress_msg 1212
read_liberty $seq_copy
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_$::timing::corner\_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_$::timing::corner\_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_$::timing::corner\_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_$::timing::corner\_nldm_211120.lib.gz
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
if {$::timing::run eq "top"} {
  read_liberty $slice_view
  lappend macro_masters kdpd_slice
}

# netlists
# fill and taps have no Liberty and link as black boxes; any other black box stops the run
sta::suppress_msg 198
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design
set boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
    set master [[$instance cell] name]
    if {![regexp {^(FILLER|TAPCELL|DECAP)} $master]} { dict lappend boxes $master [get_full_name $instance] }
  }
}
dict for {master instances} $boxes {
  puts stderr "Error: no Liberty for $master ([llength $instances] instances, such as [lindex $instances 0])"
}
if {[dict size $boxes]} { exit 1 }
::timing::note "linked $design"

set ::timing::slices {}
if {$::timing::run ne "slice"} {
  foreach instance [get_cells *] {
    if {[[$instance cell] name] eq "kdpd_slice"} { lappend ::timing::slices [get_full_name $instance] }
  }
  if {![llength $::timing::slices]} { ::timing::fail "$top_netlist holds no kdpd_slice" }
}

# parasitics, one SPEF for each level and one more for each slice
if {$::timing::run eq "slice"} {
  read_spef $slice_spef
} else {
  read_spef $top_spef
}
if {$::timing::run eq "flat"} {
  foreach slice $::timing::slices {
    read_spef -path $slice $slice_spef
  }
}

::timing::note "parasitics read"

# An output that drives nothing, such as an unused macro bit or an adder's carry, is left
# out of the SPEF. Only a driver with a load counts as unannotated.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set missing {}
set unloaded 0
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [[sta::top_instance] find_pin $name] }
  if {$pin in {"" NULL}} { ::timing::fail "unannotated driver $name not found in the netlist" }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
puts "parasitics: $unloaded drivers without a load left out of the SPEF"
if {[llength $missing]} {
  ::timing::fail "nets with loads but no parasitics: [llength $missing], such as [lrange $missing 0 4]"
}

# constraints
# The SDC's port budgets stand against the register nearest the mean clock arrival, which the
# helper that it sources finds among all registers. In OpenSTA that list holds the macros'
# clock pins too, and in the flat run the slices' registers, which would move the mean. While
# the SDC is read, the list is narrowed to the level's own registers, so that the reference pin
# is the one of the level's own timing.
proc ::timing::own_register {instance} {
  expr {[[$instance cell] name] ni $::macro_masters && [$instance parent] eq [sta::top_instance]}
}

rename ::sta::all_registers ::sta::every_register
proc ::sta::all_registers {args} {
  set cells [expr {"-cells" in $args}]
  lmap object [::sta::every_register {*}$args] {
    if {![::timing::own_register [expr {$cells ? $object : [$object instance]}]]} continue
    set object
  }
}

set ::clock_tree_built 1
read_sdc $sdc
rename ::sta::all_registers {}
rename ::sta::every_register ::sta::all_registers
::timing::note "constraints read, mode $::timing::mode"
