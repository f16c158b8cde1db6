# place-and-route commands of laypnr's own, behind names that the flow scripts call

# mend the markers left on a routed design; returns how many remain
proc mend_route_markers {} {
  return [finish_route]
}
