# METAL-ONLY ECO
# The base layers and the upper metals with their vias stay as delivered. Changed nets are
# routed on M2 to M4 first, and on M5 only if they do not fit.
set eco_held_layers {M6 V5 V6 M7 V7 M8 V8 M9}
set eco_route_bottom M2
set eco_route_top M4
