# SIGNAL ROUTING
# The trunk was routed in a session of its own and arrives routed, so the router adds the signals
# and moves trunk wires only where they meet a marker. With met4 as the top layer for the signals
# the router did not converge at the macro gaps and ends (1,235 markers after 16 passes, run 06),
# so met5 stays open here.
set fixed 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk" && [$net getWire] ne "NULL"} {
        incr fixed
    }
}
if {!$fixed} {
    utl::error FLW 738 "The clock trunk is not routed: run its pass (flow/route_trunk.tcl) first."
}
utl::info FLW 739 "$fixed trunk nets arrive routed."
set_routing_layers -signal met1-met5 -clock met4-met5
