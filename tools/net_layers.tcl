# Routing layers of the change's nets

# Keep the nets that a metal-only change routes on the layers it names, so
# that the masks above stay as they are. This command is the layout tool's
# own, so the change's script sources this file only where make points it
# here.
set_net_routing -layers $eco_layers $eco_nets
