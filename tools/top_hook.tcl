# READY ACROSS THE SPINE
# Each partition's ready runs unregistered to the west edge, the top's longest
# path, so it is kept on M6 and M7, which have a third of the lower layers'
# resistance.
set_net_routing -layers M6-M7 [get_nets -of_objects [get_pins -of_objects [get_cells u_port*] -filter "name == req_ready"]]

# SETUP REPAIR
# Cell area is cheap at the top, whose core is mostly empty, so the repairs
# may spend more of it on each picosecond. The enables of the merge logic's
# clock gates stay out of reach before the tree is built, and without
# -close_reachable they stop the repair of the paths that can close, the
# partition readys among them.
set_opt_config -area_per_period 10 -close_reachable 1

# ESTIMATES
# Where a stage names the extraction rules, the wire estimates foretell the
# extraction from them in place of the platform's values for each layer.
if {[info exists ::env(ESTIMATE_RULES)]} {
    set_extraction_rules_file -flow $::env(ESTIMATE_RULES)
}
