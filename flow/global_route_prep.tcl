# Global routing preparation

# Ease the adjustments below M7. The first run overflowed the adjusted M6 capacity on 174 gcell edges
# where the cost store buses cross the gap between the macro rows, and with M6 at 0.10 seven M2 to M4
# edges in those gaps stayed one track over, all while real tracks stayed free.
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M6 0.10

# Route the plane bus crossings on M7
source $::env(PLANE_BUS_ROUTING_TCL)
