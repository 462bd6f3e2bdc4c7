# Routing layers of rid

# Keep signals on M2 to M7, and the clock trunks and upper tree levels on M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7
