# place-and-route commands of laypnr's own, behind names that the flow scripts call

# mend the markers left on a routed design; returns how many remain
proc mend_route_markers {} {
  return [finish_route]
}

# let setup repair spend more area on timing than its default price, and close the ends
# within reach where some cannot meet
proc favour_timing_in_repair {area_percent} {
  set_opt_config -area_per_period $area_percent -close_reachable 1
}

# time each input of a gate alone, as the sign-off timer does, where the timer's default takes the
# inputs that carry one signal as switching together
proc time_inputs_alone {} {
  set_joint_inputs 0
}
