set corners {SS FF}
source [file dirname [info script]]/setup.tcl
source $flow_dir/summary.tcl
set ::clock_tree_built 1
open_stage 11_area

filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_abstract_lef $build_dir/kdpd_slice.lef

annotate_extraction final
write_timing_reports final
write_summary final "extracted, with fill"
