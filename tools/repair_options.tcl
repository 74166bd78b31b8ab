# Setup repair options of the layout tool

# Go on repairing the ends within reach when the worst end stays missed, which the tool gives up on by default
set_opt_config -close_reachable 1
