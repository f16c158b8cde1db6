source [file dirname [info script]]/setup.tcl

read_lef $slice_lef
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# outline from the slice abstract: two rows of columns, channels and margins alike
set block [ord::get_db_block]
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set die_width [expr {$slice_columns * $slice_width + ($slice_columns + 1) * $channel}]
set die_height [expr {2 * $slice_height + 2 * $channel + $central_channel}]
puts [format "slice %.3f x %.3f um, top %.3f x %.3f um" $slice_width $slice_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0.54 $die_width [expr {$die_height - 0.54}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# slices by instance number: the first row south in R0, the second north in MX, pin edges on the central channel
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} { lappend slices $inst }
}
if {[llength $slices] != 2 * $slice_columns} { error "[llength $slices] slices, expected [expr {2 * $slice_columns}]" }
foreach inst $slices {
  set name [$inst getName]
  if {![regexp {_(\d+)$} $name -> number]} { error "$name has no slice number" }
  set column [expr {$number % $slice_columns}]
  set x [expr {$channel + $column * ($slice_width + $channel)}]
  if {$number < $slice_columns} {
    set y $channel
    set orient R0
  } else {
    set y [expr {$channel + $central_channel + $slice_height}]
    set orient MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  if {[$box xMin] != [ord::microns_to_dbu $x] || [$box yMin] != [ord::microns_to_dbu $y]} {
    error "$name landed at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]], not $x $y"
  }
}

# clocks and resets at the centres of the south and north edges
set x_centre [expr {$die_width / 2.0}]
set y_centre [expr {$die_height / 2.0}]
set offset -1.0
foreach port $south_centre_pins {
  place_pin -pin_name $port -layer $pin_ver_layer -location [list [expr {$x_centre + $offset}] 0] -force_to_die_boundary
  set offset [expr {$offset + 2.0}]
}
set offset -1.0
foreach port $north_centre_pins {
  place_pin -pin_name $port -layer $pin_ver_layer -location [list [expr {$x_centre + $offset}] $die_height] -force_to_die_boundary
  set offset [expr {$offset + 2.0}]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

proc span {edge from to} {
  format "%s:%.3f-%.3f" $edge $from $to
}

# capture lanes n and n+4 under column n, the handshake beside the clock
set constrained [concat $south_centre_pins $north_centre_pins]
set lanes [expr {[llength [get_ports cap_data*]] / $capture_lane_bits}]
for {set column 0} {$column < $slice_columns} {incr column} {
  set names {}
  for {set lane $column} {$lane < $lanes} {incr lane $slice_columns} {
    for {set bit 0} {$bit < $capture_lane_bits} {incr bit} {
      lappend names "cap_data\[[expr {$lane * $capture_lane_bits + $bit}]\]"
    }
  }
  set x [expr {$channel + $column * ($slice_width + $channel)}]
  set_io_pin_constraint -pin_names $names -region [span bottom [expr {$x + $pin_edge_gap}] [expr {$x + $slice_width - $pin_edge_gap}]]
  set constrained [concat $constrained $names]
}
set names [port_names $capture_control_pins]
set_io_pin_constraint -pin_names $names -region [span bottom [expr {$x_centre - $channel / 2 + 1}] [expr {$x_centre + $channel / 2 - 1}]]
set constrained [concat $constrained $names]

# apb on the north edge around its clock
set names [port_names $apb_pins]
set_io_pin_constraint -pin_names $names -region [span top [expr {$x_centre - $apb_span / 2}] [expr {$x_centre + $apb_span / 2}]]
set constrained [concat $constrained $names]

# coefficients at the east end of the central channel, the interrupt near the apb block
set names [port_names $coef_pins]
set_io_pin_constraint -pin_names $names -region [span right [expr {$y_centre - $central_channel / 2 + 0.5}] [expr {$y_centre + $central_channel / 2 - 0.5}]]
set constrained [concat $constrained $names]
set names [port_names $irq_pins]
set_io_pin_constraint -pin_names $names -region [span right [expr {$die_height - $channel}] [expr {$die_height - $pin_edge_gap}]]
set constrained [concat $constrained $names]

# scan on the west edge, centred on the central channel
set names [port_names $scan_pins]
set_io_pin_constraint -pin_names $names -region [span left [expr {$y_centre - $scan_span / 2}] [expr {$y_centre + $scan_span / 2}]]
set constrained [concat $constrained $names]

set port_count [llength [get_ports *]]
if {[llength [lsort -unique $constrained]] != $port_count} {
  error "[llength [lsort -unique $constrained]] of $port_count ports have a place"
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo -halo_width_y $row_halo

save_stage 1_floorplan
