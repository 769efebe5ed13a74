# Feedthrough wire length

set_net_routing -layers $feed_layers -max_length $feed_max_length [get_nets $feed_nets]
