# READY ACROSS THE SPINE
# Each partition's ready runs unregistered to the west edge, the top's longest
# path, so it is kept on M6 and M7, which have a third of the lower layers'
# resistance.
set_net_routing -layers M6-M7 [get_nets -of_objects [get_pins -of_objects [get_cells u_port*] -filter "name == req_ready"]]
