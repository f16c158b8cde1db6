# The sign-off extraction of the design in hand, from a DEF written for it, read with the
# constraints again, since the port budgets' reference register is chosen once the
# parasitics are in.
proc read_signoff_extraction {name} {
  write_def $::build_dir/$name.def
  set lefs [list $::platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs $::slice_lef
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) $::build_dir/$name.def
  set ::env(EXTRACT_SPEF) $::build_dir/${name}_rcx.spef
  exec openroad -no_splash -no_init -threads 8 -exit $::flow_dir/extract.tcl > $::build_dir/logs/${name}_rcx.log 2>@1
  read_spef $::build_dir/${name}_rcx.spef
  read_sdc $::sdc_file
}
