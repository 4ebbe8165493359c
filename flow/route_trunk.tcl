# TRUNK ROUTING
# The detailed router takes one layer range for the whole session, so the clock trunk is routed
# here on its own with met5 open, before the signals. Every other net is special and without
# guides for this pass, so the router leaves it alone; the guides are written out first and read
# back afterwards. Pin access is found for all nets beforehand, since the router fails to store it
# for special nets.
read_db $::env(GLOBAL_ROUTES)
set block [ord::get_db_block]

set_routing_layers -signal met1-met5 -clock met4-met5
pin_access
set guide_file [file rootname $::env(TRUNK_ROUTES)]_held.guide
write_guides $guide_file

set trunk_nets {}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_nets $net
    } else {
        lappend held_nets $net
        $net clearGuides
        $net setSpecial
    }
}
if {![llength $trunk_nets]} {
    utl::error FLW 736 "No net carries the clock_trunk rule."
}
utl::info FLW 734 "Trunk pass routes [llength $trunk_nets] nets and holds [llength $held_nets]."

detailed_route -output_drc $::env(REPORTS_DIR)/5_1_trunk_drc.rpt \
    -droute_end_iter 20 -no_pin_access -verbose 1
foreach net $held_nets {
    $net clearSpecial
}
read_guides $guide_file

# The trunk's wiring stays ROUTED, so that the flow's detailed routing can still move a trunk wire
# that blocks a signal pin. Held as FIXED wiring, the trunk's pin-access wires on met1 left about
# 500 shorts and spacing markers that no pass removed (run 07).
set routed 0
foreach net $trunk_nets {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed != [llength $trunk_nets]} {
    utl::error FLW 737 "Only $routed of [llength $trunk_nets] trunk nets were routed."
}
utl::info FLW 735 "$routed trunk nets arrive routed."
write_db $::env(TRUNK_ROUTES)
