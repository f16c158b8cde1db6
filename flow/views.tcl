# one corner a session: with several loaded, the fast view takes the slow clock-to-output
set corners [list $::env(FLOW_CORNER)]
source [file dirname [info script]]/setup.tcl
set view_dir $build_dir/views
file mkdir $view_dir

# The driving cell of the ports names the slow library and would be counted into every arc
# of the model, so the views are written from a copy of the SDC without it.
set sdc_in [open $sdc_file]
set text [read $sdc_in]
close $sdc_in
set sdc_file $view_dir/kdpd_slice_views.sdc
set sdc_out [open $sdc_file w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $sdc_out $line }
}
close $sdc_out

set ::clock_tree_built 1
read_db $build_dir/final.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
read_spef $build_dir/final_rcx.spef

# the sign-off timer, which judges the slice and reads these views at the top, times each input
# of a gate alone
source $::env(FLOW_HOOKS)
time_inputs_alone

set corner $::env(FLOW_CORNER)
write_timing_model -library_name kdpd_slice_$corner -cell_name kdpd_slice $view_dir/kdpd_slice_$corner.lib
