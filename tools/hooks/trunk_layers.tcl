# Clock trunk layers

set_net_routing -layers $clock_trunk_layers [get_nets [lmap net $trunk_nets { $net getName }]]
