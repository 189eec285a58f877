# Layer range of chosen nets for the router: laypnr's own command
proc route_nets_on {layers nets} {
  set_net_routing -layers $layers $nets
}
