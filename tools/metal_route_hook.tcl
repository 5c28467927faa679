# The layer adjustment of the global route alone left the router free to take M5 to M7 for a
# 66 um net. set_net_routing keeps each touched net's new wiring to the ECO's layers, and a net
# whose old wiring lies above them keeps that wiring (DRT-9860 then names it).
foreach name $touched {
  set_net_routing -layers $::env(METAL_LAYERS) [get_nets [string map {[ \\[ ] \\]} $name]]
}
