# Layers of the nets that a metal-only ECO routes again (laypnr's own command).
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER) [get_nets $::eco_route_nets]
