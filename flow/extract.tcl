# Extraction of a routed level from its DEF, as the sign-off command extracts it: the same
# rules file, via resistances from the platform's RC settings (the technology LEF carries
# none), one corner for all. The layout's own extraction read the capture inputs' hold
# up to 9 ps better than the sign-off parasitics on the same routing (run 13), so the
# stages that spend the last picoseconds of hold read this file instead.
# Inputs from the environment: EXTRACT_LEFS, EXTRACT_DEF, EXTRACT_SPEF.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}

# cut resistances in ohms; the RC settings give them in kilohms
set rc [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $rc] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $rc
if {$cuts == 0} { error "no via resistance found in $platform_dir/setRC.tcl" }

read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
