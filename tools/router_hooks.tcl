# Options of the router's own, read by the layout stages through ROUTER_HOOKS

# Clock tree: the skew bound of settings.tcl
set clock_tree_options [list -max_skew $clock_max_skew]
