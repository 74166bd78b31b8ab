# Detailed routing preparation

# Hold the plane bus crossings to M7 again, since the layer rule lives in the session
source $::env(PLANE_BUS_ROUTING_TCL)
