# gatesyn tools/synth.tcl THREADS TOP SDC OUT_DIR RTL_FILE...
lassign $argv threads top sdc out_dir
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

# libraries at SS, the first one sets the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# flops stay RVT with QN only, so the scan swap finds a twin for every one
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the one-lane build sets the sizing parameter through the environment
set lane_define {}
if {[info exists ::env(KDPD_LANES)]} {
  set lane_define [list -define KDPD_LANES=$::env(KDPD_LANES)]
}
read_rtl -top $top {*}$lane_define {*}$rtl_files
link_design

# always-on gates would otherwise be folded away
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $sdc

# SLVT cells priced at 30% over their RVT twins: at the default 4% the slice used a third SLVT
set_layout_estimate -figures {leak_price 0.3}

# the stages guide equivalence and leave the netlist as it is. With the balanced goal alone the
# slice of the fixed 8-bit accumulation rounding was aimed short of the clock (estimate -109 ps,
# 5% SLVT, routed -53 ps); the speed goal also builds the balanced one and keeps the faster
synthesize -goal speed -stages $out_dir/stages
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_estimate > $out_dir/synth_estimate.txt
report_cell_usage > $out_dir/synth_stat.txt

# threshold mix by area, watched against the 28% SLVT limit
array set vt_area {R 0.0 L 0.0 SL 0.0}
set total 0.0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $ref -> vt]} continue
  set area [get_property [get_lib_cells */$ref] area]
  set vt_area($vt) [expr {$vt_area($vt) + $area}]
  set total [expr {$total + $area}]
}
set report [open $out_dir/synth_vt.txt w]
foreach vt {R L SL} {
  puts $report [format "%-3s %10.2f um2 %6.2f %%" $vt $vt_area($vt) [expr {100.0 * $vt_area($vt) / $total}]]
}
puts $report [format "all %10.2f um2" $total]
close $report
set slvt_share [expr {100.0 * $vt_area(SL) / $total}]
if {$slvt_share > 28.0} {
  puts "SLVT share [format %.1f $slvt_share]% is over the 28% limit"
  exit 1
}
