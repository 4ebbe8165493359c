# SIGNAL AND TRUNK ROUTING
# The detailed router reads one layer range for the whole session, and the trunk needs met5, so
# every net routes with met5 open. With met4 as the top layer for the signals the router did not
# converge at the macro gaps (run 06), and a trunk routed first in a pass of its own came out of the
# router's later passes with pieces of 43 trunk nets missing (run 07).
set_routing_layers -signal met1-met5 -clock met4-met5
