# Delays each clock leaf whose flops all miss setup by less than capture_floor and launch with
# more than launch_floor of slack, by a buffer ahead of the leaf buffer. Leaves that drive a flop
# whose name matches one of the patterns in skip, or anything but flops, are left alone. Returns how many were delayed.
proc delay_late_leaves {master capture_floor launch_floor skip} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    dict lappend leaves [[$clock_pin getNet] getName] [$inst getName]
  }
  set count 0
  dict for {net_name names} $leaves {
    set driver NULL
    set others 0
    foreach iterm [[$block findNet $net_name] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {![string match SDF* [[$inst getMaster] getName]]} {
        incr others
      } else {
        foreach pattern $skip {
          if {[string match $pattern [$inst getName]]} { incr others }
        }
      }
    }
    if {$driver eq "NULL" || $others || ![string match BUF* [[$driver getMaster] getName]]} continue
    set capture 1e9
    set launch 1e9
    foreach name $names {
      set capture [expr {min($capture, [get_property [get_pins $name/D] slack_max])}]
      set launch [expr {min($launch, [get_property [get_pins $name/QN] slack_max])}]
    }
    if {$capture >= $capture_floor || $launch <= $launch_floor} continue
    set input [$driver findITerm A]
    set parent [$input getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_late_$count"]
    set net [odb::dbNet_create $block "clknet_late_$count"]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}

# Moves each flop whose name matches one of the patterns, and whose launch misses setup, from
# its leaf net to the net ahead of that many buffers, so that it is clocked earlier, where its
# capture path keeps more than capture_floor of slack. Returns the names of the flops moved.
proc advance_registers {patterns capture_floor levels} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set match 1 }
    }
    if {!$match || ![string match SDF* [[$inst getMaster] getName]]} continue
    if {[get_property [get_pins $name/QN] slack_max] >= 0.0} continue
    if {[get_property [get_pins $name/D] slack_max] <= $capture_floor} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    for {set level 0} {$level < $levels} {incr level} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq [$clock_pin getNet]} continue
    $clock_pin disconnect
    $clock_pin connect $net
    lappend moved $name
  }
  return $moved
}
