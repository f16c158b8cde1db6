source [file dirname [info script]]/setup.tcl
open_stage 2_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps in the channels and margins, M7 over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via array sets its V6 cuts closer than the deck allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

# slices, joined from the M7 straps onto their own M6 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo [list $row_halo $row_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m7_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# placement regions, set here because the scan swap makes the flops anew
set block [ord::get_db_block]
set die [$block getDieArea]
set band [ord::microns_to_dbu $channel]
set x_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set y_centre [expr {([$die yMin] + [$die yMax]) / 2}]
foreach {name patterns edge place width} $placement_regions {
  set bottom [dict get [list \
    south [$die yMin] \
    north [expr {[$die yMax] - $band}] \
    channel [expr {$y_centre - [ord::microns_to_dbu $central_channel] / 2}]] $edge]
  set half [expr {[ord::microns_to_dbu $width] / 2}]
  lassign [dict get [list \
    full [list [$die xMin] [$die xMax]] \
    centre [list [expr {$x_centre - $half}] [expr {$x_centre + $half}]] \
    east [list [expr {[$die xMax] - 2 * $half}] [$die xMax]]] $place] left right
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right [expr {$bottom + $band}]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} { error "region $name has no members" }
  puts "region $name: $members cells"
}

save_stage 3_power
