set design $::env(FLOW_DESIGN)
set build_dir $::env(FLOW_BUILD)
set sdc_file $::env(FLOW_SDC)
set flow_dir [file dirname [info script]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/$design.cfg.tcl

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# timing views at SS, and at FF too in the stages that set corners to {SS FF}
if {![info exists corners]} { set corners {SS} }
if {![info exists block_views]} { set block_views {} }
set corner_option {}
if {[llength $corners] > 1} { define_corners {*}$corners }
set lib_dir $platform_dir/lib/NLDM
foreach corner $corners {
  if {[llength $corners] > 1} { set corner_option [list -corner $corner] }
  read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  # the macros have a typical view only, which serves every corner
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
  # hardened blocks have a view of their own at each corner
  foreach view $block_views {
    read_liberty {*}$corner_option [string map [list CORNER $corner] $view]
  }
}

proc open_stage {name} {
  read_db $::build_dir/$name.odb
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}
