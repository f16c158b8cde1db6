# laypnr: setup slack at SS of a routed level with the timer's two readings of the inputs of a
# gate that carry one signal: switching together (set_joint_inputs 1, the layout tool's default)
# and one by one (set_joint_inputs 0), as OpenSTA and the sign-off command time them. It reads
# the final database, the mode's constraints (SIGNOFF_MODE) and the sign-off extraction
# (final_rcx.spef), as the routed report does, and writes JOINT_REPORT. Not judged: a diagnostic.
set corners {SS}
source flow/setup.tcl
set ::clock_tree_built 1
set report $::env(JOINT_REPORT)
read_db $build_dir/final.odb
worst_slack -max
read_sdc $sdc_file
source $platform_dir/setRC.tcl
read_spef $build_dir/final_rcx.spef
read_sdc $sdc_file

set out [open $report w]
puts $out "# $design, mode $::env(SIGNOFF_MODE), SS, sign-off extraction; slack in ps"
foreach joint {1 0} {
  set_joint_inputs $joint
  puts $out [format "joint_inputs %d: worst %.1f total %.1f" $joint [worst_slack -max] [total_negative_slack -max]]
  report_checks -path_delay max -digits 1 -fields {slew cap input_pins fanout} > [file rootname $report]_paths_$joint.rpt
}
close $out
puts [read [open $report]]
