# ANTENNA REPAIR AFTER DETAILED ROUTING
# The flow's own rounds stopped in the global router's reroute of the nets that took diodes
# (GRT-0183, heap underflow, after it had dropped the trunk rule from two trunk nets, run 07). The
# rounds are made here instead, with the trunk rule taken off every trunk net while the diodes go
# in and put back before the nets are routed again in detail.
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $trunk_rule} {
        lappend trunk_nets $net
    }
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log {*}$::env(DETAILED_ROUTE_ARGS)]

# Run 08 went from 540 violations to 99 and then 32 in two rounds, each about seven minutes with
# its detailed routing, so four rounds are made.
set instances [llength [$block getInsts]]
set violations [check_antennas]
utl::info FLW 770 "$violations antenna violations after detailed routing."
for {set round 1} {$round <= 4 && $violations} {incr round} {
    foreach net $trunk_nets {
        $net setNonDefaultRule NULL
    }
    repair_antennas
    foreach net $trunk_nets {
        $net setNonDefaultRule $trunk_rule
    }
    detailed_route {*}$route_args
    set violations [check_antennas]
    utl::info FLW 771 "Antenna round $round: $violations violations,\
        [expr {[llength [$block getInsts]] - $instances}] cells added so far."
}

# DIODES PER NET
set diodes {}
foreach inst [$block getInsts] {
    if {[string match *diode* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                dict incr diodes [[$iterm getNet] getName]
            }
        }
    }
}
set most [lindex [lsort -stride 2 -index 1 -integer -decreasing $diodes] 1]
utl::info FLW 772 "[dict size $diodes] nets take antenna diodes, at most\
    [expr {$most eq {} ? 0 : $most}] on one net."
