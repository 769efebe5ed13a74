# Feedthrough wire layers

set_net_routing -layers $feed_layers [get_nets $feed_nets]
