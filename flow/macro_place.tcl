set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]

# SRAMS BY ROW
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        dict set macros [$inst getName] $inst
    }
}
set master [[dict get $macros u_tmpl_0/u_macro] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# CHANNELS
# South to north: south channel, template row 0, matcher channel, template row 1, lane channel,
# state row, north channel. Where the core is lower than the planned stack, the matcher and lane
# channels give up the difference in proportion, since their logic fills under a third of them.
set south_channel 120.0
set matcher_channel 250.0
set lane_channel 260.0
set north_channel 140.0
set end_channel 60.0
set short [expr {$south_channel + $matcher_channel + $lane_channel + $north_channel
    + 3 * $macro_height - $core_height}]
if {$short > 0} {
    set trimmed [expr {$matcher_channel + $lane_channel}]
    set matcher_channel [expr {$matcher_channel - $short * $matcher_channel / $trimmed}]
    set lane_channel [expr {$lane_channel - $short * $lane_channel / $trimmed}]
    puts [format "Core is %.1f um lower than the stack: matcher channel %.1f um, lane channel %.1f um" \
        $short $matcher_channel $lane_channel]
}

# Top edges sit 0.8 um above a multiple of the global router's 6.9 um tile, where SRAM pins were
# reached without overflow.
# The hook is sourced inside a procedure, so the tile is a global.
set ::macro_tile 6.9
proc row_bottom {nominal_top height} {
    set top [expr {floor(($nominal_top - 0.8) / $::macro_tile) * $::macro_tile + 0.8}]
    return [expr {$top - $height}]
}
set template_0_y [row_bottom [expr {$core_y + $south_channel + $macro_height}] $macro_height]
set template_1_y [row_bottom [expr {$template_0_y + 2 * $macro_height + $matcher_channel}] $macro_height]
set state_y [row_bottom [expr {$template_1_y + 2 * $macro_height + $lane_channel}] $macro_height]

# PLACEMENT
# Read edges face the channel that uses the read data: template row 0 faces north, template
# row 1 and the state row face south. Columns start one end channel in from the west edge.
set rows [list \
    {u_tmpl_0 u_tmpl_1 u_tmpl_2} $template_0_y R0 \
    {u_tmpl_3 u_tmpl_4 u_tmpl_5} $template_1_y MX \
    {u_state_a u_state_b} $state_y MX]
set pitch [expr {$macro_width + $end_channel}]
set site_width 0.46
foreach {names y orient} $rows {
    set column 0
    foreach name $names {
        set x [expr {round(($core_x + $end_channel + $column * $pitch) / $site_width) * $site_width}]
        place_macro -macro_name $name/u_macro -location [list $x $y] -orientation $orient -exact
        incr column
    }
}

# CHANNEL BLOCKAGES
# Soft blockages keep global placement out of the gaps between SRAMs of a row and out of the west
# end channel, so that their mouths stay free for the SRAM pins. The rows that tapcell cuts around
# each macro keep cells off its edges.
foreach {names y orient} $rows {
    set previous_x $core_x
    foreach name $names {
        set box [[dict get $macros $name/u_macro] getBBox]
        set blockage [odb::dbBlockage_create $block \
            [ord::microns_to_dbu $previous_x] [$box yMin] [$box xMin] [$box yMax]]
        $blockage setSoft
        set previous_x [ord::dbu_to_microns [$box xMax]]
    }
}

# TILE STRIPS
# The global router takes a tile that a macro covers in part as blocked for the vertical layers up
# to the tile's north edge, and for the horizontal layers up to its east edge. So the cell row
# between each SRAM's top edge and the tile boundary 6.1 um above it could be left only along the
# macro on met1 and met3 or on met4: in run 14's guides no met2 route crossed that boundary over
# any SRAM, against 98 and 154 over them at the next two, and 23 of the 402 nets with a pin in
# those strips went far round their span (routed over twice their bounding box and 60 um), against
# 11 of 1,552 one tile higher. One was the leaf clock net of u_matcher/data_12[44], 255 um for a
# 14 um span, which failed the register clock pin slew. The rows are cut out of the strips above
# each SRAM and east of it, up to the next tile boundary, before tapcell, so that neither cells nor
# taps stand there (a placement blockage over the rows left the taps in it, which failed the
# detailed placement check).
set tile_dbu [ord::microns_to_dbu $::macro_tile]
set strips {}
foreach name [dict keys $macros] {
    set box [[dict get $macros $name] getBBox]
    set north [expr {(([$box yMax] + $tile_dbu - 1) / $tile_dbu) * $tile_dbu}]
    set east [expr {(([$box xMax] + $tile_dbu - 1) / $tile_dbu) * $tile_dbu}]
    if {$north > [$box yMax]} {
        lappend strips [list [$box xMin] [$box yMax] [$box xMax] $north]
    }
    if {$east > [$box xMax]} {
        lappend strips [list [$box xMax] [$box yMin] $east [$box yMax]]
    }
    puts [format "Tile strips of %s: %.2f um north, %.2f um east" $name \
        [ord::dbu_to_microns [expr {$north - [$box yMax]}]] [ord::dbu_to_microns [expr {$east - [$box xMax]}]]]
}
set cut_rows 0
foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
            continue
        }
        set site [$row getSite]
        set width [$site getWidth]
        set name [$row getName]
        lassign [$row getOrigin] origin_x origin_y
        set orient [$row getOrient]
        set row_x0 [$box xMin]
        set row_x1 [$box xMax]
        odb::dbRow_destroy $row
        incr cut_rows
        # The piece west of the strip ends on a whole site before it, the piece east of it starts on
        # the first whole site after it.
        set west_sites [expr {($x0 - $row_x0) / $width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_sites $width
        }
        set east_x [expr {$row_x0 + (($x1 - $row_x0 + $width - 1) / $width) * $width}]
        set east_sites [expr {($row_x1 - $east_x) / $width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_x $origin_y $orient HORIZONTAL $east_sites $width
        }
    }
}
puts "Tile strips: $cut_rows row pieces cut"
